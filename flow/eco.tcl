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
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
if {$setup >= 0.0 && $hold >= 0.0} {
  puts "eco: no setup or hold miss at either corner, the routed database is kept"
  save_stage 7_eco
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
repair_timing -setup -hold \
  -setup_margin [setting ECO_SETUP_MARGIN] \
  -hold_margin  [setting ECO_HOLD_MARGIN] \
  -repair_tns 100
kit_hold_slvt_cap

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

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TREE_LAYERS]
detailed_route -droute_end_iter [setting DRT_ITERATIONS] \
  -output_drc [file join [setting PNR_DIR] reports 7_eco_drc.rpt] -verbose 1
set markers [drt::detailed_route_num_drvs]
puts [format "figure %-20s %s" drc_markers $markers]
if {$markers > 0 || ![design_is_routed]} {
  save_stage 7_eco_failed
  fail "$markers routing markers left after the ECO route"
}
save_stage 7_eco
