# ============================================================================
# synth_report.tcl : cell counts and wireless timing of the netlist
# ============================================================================

# Run by sta from the project's root, with KIT_DIR and SYNTH_DIR set.
source $::env(KIT_DIR)/libs.tcl
set out $::env(SYNTH_DIR)

foreach lib [concat $kit_libs_slow $kit_macro_libs_slow] {
  read_liberty $lib
}
read_verilog $out/pcp.v
link_design pcp
read_sdc constraints/pcp_func.sdc

# ============================================================================
# Cell counts
# ============================================================================

# Buffers and ties are left out of the logic count, as sign-off counts it.
set classes {total 0 macros 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0 lvt 0 rvt 0 slvt 0}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match fakeregfile_* $cell]} {
    dict incr classes macros
    continue
  }
  dict incr classes total
  switch -glob -- $cell {
    DFF*    { dict incr classes flops }
    ICG*    { dict incr classes clock_gates }
    BUF*    { dict incr classes buffers }
    INV*    { dict incr classes inverters }
    TIE*    { dict incr classes ties }
  }
  switch -glob -- $cell {
    *_ASAP7_75t_SL { dict incr classes slvt }
    *_ASAP7_75t_L  { dict incr classes lvt }
    *_ASAP7_75t_R  { dict incr classes rvt }
  }
}
dict set classes logic [expr {[dict get $classes total] - [dict get $classes buffers] - [dict get $classes ties]}]

set channel [open $out/cells.rpt w]
puts $channel "PREFETCH_DEPTH [expr {[info exists ::env(PREFETCH_DEPTH)] && $::env(PREFETCH_DEPTH) ne "" ? $::env(PREFETCH_DEPTH) : "default"}]"
dict for {class count} $classes {
  puts $channel [format "%-12s %8d" $class $count]
}
close $channel

# ============================================================================
# Timing
# ============================================================================

# No wires and ideal clocks: a floor on the slack that layout can reach.
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/timing.rpt
report_tns -digits 1 >> $out/timing.rpt
report_wns -digits 1 >> $out/timing.rpt
check_setup -verbose >> $out/timing.rpt

puts [format "synth: %d cells (%d logic, %d flops, %d clock gates, %d buffers), %d macros" \
  [dict get $classes total] [dict get $classes logic] [dict get $classes flops] \
  [dict get $classes clock_gates] [dict get $classes buffers] [dict get $classes macros]]
puts "synth: worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
