# ============================================================================
# cts_repair.tcl : timing repair after the clock tree
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

# Port delays refer to the mean clock arrival, so the constraints are read
# with the tree in place.
set ::clock_tree_built 1
load_corners 4_cts_tree
if {[setting SCAN_REORDER] eq "1"} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold before repair
# ----------------------------------------------------------------------------

# Failing hold endpoints at the fast corner by kind, with scan_en free as in
# the repair, so that the share of shift paths is on record.
unset_case_analysis [get_ports scan_en]
set kinds [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e6 || $slack >= 0} continue
  set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set port [get_property $pin lib_pin_name]
  set kind $port
  if {[[$cell getMaster] isBlock]} {
    set kind macro
  }
  dict incr kinds $kind
}
dict for {kind count} $kinds {
  puts [format "hold: %6d failing endpoints on %s pins" $count $kind]
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Macro branches
# ----------------------------------------------------------------------------

# A net that drives a macro pin and register logic gets its hold padding
# on the shared part, in the register paths too: lmw0_ready kept a 130 ps
# delay cell ahead of u_wq.free and the skid register, which then missed
# setup by 146 ps (the first tree of this placement). The macro input pins of
# every net with other loads move behind a buffer of their own, so that hold
# repair, which pads from the endpoint backwards, pads only that branch.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro_branches 0
set macro_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} continue
    dict lappend macro_nets [list [[$iterm getNet] getName] [$inst getName]] $iterm
  }
}
# One buffer for each net and macro, beside that macro. Constant nets are
# left to the tie-cell repair of global routing: one buffer for all the
# macro pins of a tie net drove 151 pins across the block, and OpenSTA,
# which propagates the constant, never saw its 7 ns slew (run V3).
dict for {key iterms} $macro_nets {
  set name [lindex $key 0]
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == [llength $iterms] && [llength [$net getBTerms]] == 0} continue
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $iterms]}]
  }
  insert_buffer -buffer_cell [setting PORT_BUFFER] -load_pins $pins \
    -location [list $x $y] -buffer_name macro_branch -net_name macro_branch
  incr macro_branches
}
puts "cts: macro pins of $macro_branches shared nets behind a buffer of their own"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design_scan_free
repair_stage [setting CTS_SETUP_MARGIN] [setting CTS_SETUP_PASSES] [setting HOLD_MARGIN] \
  [setting CTS_HOLD_ITERATIONS]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalizing the copied clock gates and the hold buffers moves cells in the
# dense bands by up to 25 um, which left weak gates on long wires (setup
# -136 ps before legalization, -437 ps after, run C8). Slew and setup are
# repaired once more on the legal placement, and hold after them.
repair_design_scan_free
repair_stage [setting CTS_SETUP_MARGIN] [setting CTS_SETUP_PASSES] [setting HOLD_MARGIN] \
  [setting CTS_HOLD_ITERATIONS]
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Double spacing on the trunk and the two branches alone, set after repair,
# which then never meets a rule on a net that it buffers.
set trunk_cells [get_cells {clk_trunk_* clk_west_* clk_east_*}]
create_ndr -name clock_trunk -spacing *2 -width *1
foreach net [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]] {
  assign_ndr -ndr clock_trunk -net [get_name $net]
}
puts "cts: [llength $trunk_cells] trunk and branch nets on the rule clock_trunk"

estimate_parasitics -placement
report_clock_latency -clocks clk
stage_figures 4_cts
report_stage 4_cts
save_stage 4_cts
