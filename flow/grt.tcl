# ============================================================================
# grt.tcl : global route, repair on routed wires and antennas
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners 4_cts
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind, and the high one drives 1,219
# pins across the whole strip. Each load gets a tie cell of its own beside it.
foreach {master port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib_pin [lindex [get_lib_pins */$master/$port] 0]
  repair_tie_fanout -separation 0.5 $lib_pin
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TREE_LAYERS]
set adjustment [setting GRT_ADJUSTMENT]
if {[llength $adjustment] == 1} {
  set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] $adjustment
} else {
  foreach {layer share} $adjustment {
    set_global_routing_layer_adjustment $layer $share
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# global_route stops with an error while any overflow is left, so detailed
# routing never starts on a congested route.
set reports [file join [setting PNR_DIR] reports]
file mkdir $reports
# GRT_ALLOW_CONGESTION 1 lets a trial go on to detailed routing with the
# overflow that is left, which the report then lists.
pin_access
set congestion {}
if {[setting GRT_ALLOW_CONGESTION] eq "1"} {
  set congestion -allow_congestion
}
global_route -congestion_report_file [file join $reports 5_grt_congestion.rpt] -verbose {*}$congestion

estimate_parasitics -global_routing
stage_figures 5_grt_route

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design_scan_free
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 5_grt_design.rpt]

estimate_parasitics -global_routing
global_route -start_incremental

# Hold repair here only when asked for. Its -max_iterations does not bound
# it, and after the tree it went through every one of 14,477 endpoints.
if {[setting GRT_HOLD_REPAIR] eq "1"} {
  repair_stage [setting GRT_SETUP_MARGIN] [setting GRT_SETUP_PASSES] [setting HOLD_MARGIN]
} elseif {[setting GRT_SETUP_PASSES] > 0} {
  without_delay_cells {
    repair_timing -setup -setup_margin [setting GRT_SETUP_MARGIN] -repair_tns 0 \
      -max_passes [setting GRT_SETUP_PASSES] -skip_last_gasp -verbose
  }
  kit_hold_slvt_cap
}
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 5_grt_timing.rpt]
check_placement

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, so this finds nothing on
# ASAP7. It stays in the flow for a kit that does.
set antenna_nets [check_antennas -report_file [file join $reports 5_grt_antenna.rpt]]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only -iterations 3
  check_placement
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -global_routing
report_clock_latency -clocks clk
stage_figures 5_grt
report_stage 5_grt
save_stage 5_grt

