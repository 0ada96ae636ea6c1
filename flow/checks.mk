# ============================================================================
# checks.mk : four-state reset check and scan shift rules
# ============================================================================

# Included by the top Makefile. The netlists are not prerequisites, so that
# a check never starts synthesis or layout; a missing netlist fails it.

CHECKS_DIR      ?= build/checks
XCHECK_NETLIST  ?= build/synth/pcp.v
SCAN_NETLIST    ?= build/pnr/final.v
XCHECK_BAD      ?= tests/cases/xcheck_axi_ready_no_reset.patch
SCAN_BAD        ?= tests/cases/scan_bad_netlist.py

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-fails scan-shift scan-shift-fails

# ============================================================================
# Four-state reset check
# ============================================================================

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	scripts/xcheck.sh rtl

xcheck-netlist:
	scripts/xcheck.sh netlist $(XCHECK_NETLIST)

# The bad case leaves the AXI write-ready flop without reset. The rule passes
# only when the check fails on it and names that output.
xcheck-fails:
	@rm -rf $(CHECKS_DIR)/xcheck_bad && mkdir -p $(CHECKS_DIR)/xcheck_bad
	@cp -r rtl $(CHECKS_DIR)/xcheck_bad/rtl
	@patch -s -p1 -d $(CHECKS_DIR)/xcheck_bad < $(XCHECK_BAD) \
	  || { echo "$(XCHECK_BAD) no longer applies to rtl/"; exit 1; }
	@if XCHECK_NAME=bad_ready XCHECK_OUT=$(CHECKS_DIR)/xcheck_bad/run \
	    scripts/xcheck.sh rtl $(CHECKS_DIR)/xcheck_bad/rtl > $(CHECKS_DIR)/xcheck_bad/check.log 2>&1; then \
	  cat $(CHECKS_DIR)/xcheck_bad/check.log; echo "xcheck passed a ready flop without reset"; exit 1; \
	fi
	@grep -m2 "^XCHECK MISS s_axi_\(aw\|w\)ready" $(CHECKS_DIR)/xcheck_bad/check.log \
	  || { cat $(CHECKS_DIR)/xcheck_bad/check.log; echo "xcheck failed for another reason"; exit 1; }
	@echo "xcheck refused the ready flop without reset, as it must"

# ============================================================================
# Scan shift
# ============================================================================

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST)

# Two faults made from the good netlist: a scan input tied low must stop the
# chain trace, and a chain flop without clock must fail the shift itself.
scan-shift-fails:
	@rm -rf $(CHECKS_DIR)/scan_bad && mkdir -p $(CHECKS_DIR)/scan_bad
	@python3 $(SCAN_BAD) si $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/si.v
	@if SCAN_NAME=bad_si SCAN_OUT=$(CHECKS_DIR)/scan_bad/si \
	    scripts/scan_shift.sh $(CHECKS_DIR)/scan_bad/si.v > $(CHECKS_DIR)/scan_bad/si.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_bad/si.log; echo "scan_shift passed a broken chain"; exit 1; \
	fi
	@grep "miss: chain [0-9]* broken" $(CHECKS_DIR)/scan_bad/si.log \
	  || { cat $(CHECKS_DIR)/scan_bad/si.log; echo "scan_shift failed for another reason"; exit 1; }
	@python3 $(SCAN_BAD) clock $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/clock.v
	@if SCAN_NAME=bad_clock SCAN_OUT=$(CHECKS_DIR)/scan_bad/clock \
	    scripts/scan_shift.sh $(CHECKS_DIR)/scan_bad/clock.v > $(CHECKS_DIR)/scan_bad/clock.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_bad/clock.log; echo "scan_shift passed a chain flop without clock"; exit 1; \
	fi
	@grep "^SCAN MISS" $(CHECKS_DIR)/scan_bad/clock.log \
	  || { cat $(CHECKS_DIR)/scan_bad/clock.log; echo "scan_shift failed for another reason"; exit 1; }
	@echo "scan_shift refused both broken netlists, as it must"
