.. ==========================================================================
.. index.rst : PCP documents
.. ==========================================================================

=============
PCP documents
=============

The cell-pointer compression and prefetch unit (PCP) keeps the output queues
of one packet-buffer slice as linked lists of compressed runs. Its documents
are the following.

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   design_review
   model
   verification
