# ============================================================================
# eco.tcl : timing repair on the routed database with extracted RC
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_corners 6_route
set_propagated_clock [all_clocks]
set spef [need_file [file join [setting PNR_DIR] 6_route.spef]]
read_spef -corner ss $spef
read_spef -corner ff $spef
set block [ord::get_db_block]

stage_figures 7_eco_start

# Hold is judged with scan_en free, as repair_stage repairs it. With no setup
# passes a setup miss alone leaves the routed database as it is.
proc worst_slack {min_max} {
  set worst 1e30
  foreach name [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $name] $min_max])}]
  }
  return $worst
}
set setup_passes [setting ECO_SETUP_PASSES]
set setup [worst_slack max]
unset_case_analysis [get_ports scan_en]
set hold [worst_slack min]
set slew_pins [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d pins over their slew limit, with scan_en free" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew_pins]
if {$hold >= 0.0 && $slew_pins == 0 && ($setup >= 0.0 || $setup_passes == 0)} {
  puts "eco: nothing to repair, the routed database is kept"
  save_stage 7_eco_edit
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that repair leaves alone are locked, so legalization moves only the
# new and the resized ones and the rest of the routing stands.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
# Slew, capacitance and fan-out on the extracted wires: the earlier stages
# repair them on estimates only, and the release run's sign-off found 568
# pins over 160 ps at SS on the routed wires (run V5), worst at a repair
# buffer of placement. Nets that repair creates get estimated wires
# (EST-0027) until they are routed.
repair_design_scan_free
unset_case_analysis [get_ports scan_en]
puts [format "eco: %d pins over their slew limit after repair_design" [sta::max_slew_violation_count]]
set_case_analysis 0 [get_ports scan_en]
repair_stage [setting ECO_SETUP_MARGIN] $setup_passes [setting ECO_HOLD_MARGIN]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
# New and resized cells keep DETAIL_PAD_SITES free sites on both sides, so
# that a repair buffer does not close on the pins of a cell whose wires
# stand. Run H2 placed its 994 new buffers against any cell, and its route
# then stopped twice on a flop's scan-enable pin without an access point.
# The padding is the cells' own: the routed placement keeps no global
# padding (20,193 cells break it, run H3's first start), so the global
# setting would fail check_placement.
set pad [setting DETAIL_PAD_SITES 0]
foreach inst $changed {
  dpl::set_padding_inst $inst $pad $pad
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Every net on a new, resized or moved cell is routed again.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets to route again"
global_route -end_incremental
global_connect

# The detailed route runs in a session of its own (flow/eco_route.tcl): it
# needs no timing data, and can be started again without the repair.
save_stage 7_eco_edit
