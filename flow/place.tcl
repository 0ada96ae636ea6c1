# ============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] lib pnr.tcl]

load_stage 2_pdn
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# Placement starts only from a legal macro row, a fully connected grid and
# constraints that cover every endpoint and match every name.
check_macros
global_connect
check_supplies
check_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]
save_stage 3_1_global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
save_stage 3_2_scan

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
save_stage 3_3_repair

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
save_stage 3_4_detail
save_stage 3_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
