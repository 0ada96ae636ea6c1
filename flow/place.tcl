# ============================================================================
# place.tcl : global placement, scan chains, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] lib pnr.tcl]

load_stage 2_pdn
set_kit_layers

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

# The scan enable reaches every flop, and the resizer rebuilds its Steiner
# estimate so often that one pass outlasts the whole placement. Its loads
# therefore wait on a net of their own until the chains are stitched, and the
# enable then gets a tree by location.
set block   [ord::get_db_block]
set waiting [odb::dbNet_create $block scan_en_waiting]
foreach iterm [[$block findNet scan_en] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $waiting
  }
}

# Timing-driven passes rebuffer the critical nets from scratch, which takes
# longer than the rest of the stage while the worst paths are still
# nanoseconds long. Routability passes tripled the time and bought nothing at
# this density: a trial route of the placed block used 28% of the tracks with
# no overflow. PLACE_TIMING_DRIVEN and PLACE_ROUTABILITY_DRIVEN turn them on.
set modes {}
if {[setting PLACE_TIMING_DRIVEN]} {
  lappend modes -timing_driven
}
if {[setting PLACE_ROUTABILITY_DRIVEN]} {
  lappend modes -routability_driven
}
set pad [setting PLACE_PAD_SITES]
global_placement {*}$modes -density [setting PLACE_DENSITY] -pad_left $pad -pad_right $pad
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

# The kit's delay cells (HB*) stay out of the repair: as repeaters they cost
# 30 ps a stage, and they are kept for hold fixing after the clock tree.
bar_delay_cells 1

estimate_parasitics -placement
buffer_ports -buffer_cell [get_lib_cells */[setting PORT_BUFFER]]
repair_design_scan_free
source [file join [file dirname [info script]] kit slvt.tcl]
kit_hold_slvt_cap
save_stage 3_3_repair

# Setup repair keeps the stage's margin in hand for the clock tree and routing.
# With thousands of endpoints a nanosecond short, repairing every one of them
# costs more time than the rest of the stage, so the share of endpoints
# repaired is a setting (0 repairs the worst path alone).
repair_timing -setup -setup_margin [setting PLACE_SETUP_MARGIN] -skip_last_gasp \
  -repair_tns [setting PLACE_REPAIR_TNS] -max_passes [setting PLACE_REPAIR_PASSES]
kit_hold_slvt_cap
save_stage 3_3_timing

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies false
save_stage 3_4_detail

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place

# The encoder's one-cycle loop and the tail-table read into it.
set loop_registers [get_cells -quiet [setting LOOP_REGISTERS]]
set tail_data      [get_pins -quiet -of_objects [get_cells -quiet [setting TAIL_TABLES]] -filter "direction == output"]
set path_report    [file join [setting PNR_DIR] reports place_encoder.rpt]
if {[llength $loop_registers] == 0 || [llength $tail_data] == 0} {
  fail "no loop registers [setting LOOP_REGISTERS] or tail tables [setting TAIL_TABLES]"
}
report_checks -path_delay max -from $loop_registers -to $loop_registers -group_path_count 4 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $path_report
report_checks -path_delay max -through $tail_data -group_path_count 4 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $path_report
report_checks -path_delay max -from $loop_registers -to $loop_registers -format end
report_checks -path_delay max -through $tail_data -format end
save_stage 3_place

# A trial global route of the placed cells shows where the floorplan crowds.
# Its wires are not kept.
global_route -verbose -allow_congestion \
  -congestion_report_file [file join [setting PNR_DIR] reports place_congestion.rpt]

save_picture [file join [setting PNR_DIR] reports place.png]
