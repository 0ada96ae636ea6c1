# ============================================================================
# drt.tcl : detailed route and antenna check
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

read_db [need_file [stage_path 5_grt]]
set reports [file join [setting PNR_DIR] reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TREE_LAYERS]
set route_options [list \
  -droute_end_iter      [setting DRT_ITERATIONS] \
  -output_drc           [file join $reports 6_route_drc.rpt] \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_options

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7 states no antenna rule. A violation on another kit gets jumpers and
# a fresh route, three times at most.
for {set round 0} {$round < 3} {incr round} {
  set antenna_nets [check_antennas -report_file [file join $reports 6_route_antenna.rpt]]
  if {$antenna_nets == 0} break
  repair_antennas -jumper_only
  detailed_route {*}$route_options
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

set markers [drt::detailed_route_num_drvs]
puts [format "figure %-20s %s" drc_markers $markers]
puts [format "figure %-20s %s" antenna_nets $antenna_nets]

if {$markers > 0 || $antenna_nets > 0} {
  if {[setting DRT_ALLOW_MARKERS] ne "1"} {
    save_stage 6_route_failed
    fail "$markers routing markers and $antenna_nets antenna nets left"
  }
  puts "drt: $markers routing markers and $antenna_nets antenna nets left for sign-off's DRC to list"
}
if {![design_is_routed]} {
  save_stage 6_route_failed
  fail "some nets are not routed"
}
save_stage 6_route
