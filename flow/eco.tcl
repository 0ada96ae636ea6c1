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
set route_options [list -droute_end_iter [setting DRT_ITERATIONS] \
  -output_drc [file join [setting PNR_DIR] reports 7_eco_drc.rpt] -verbose 1]
# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on nets that the ECO did not touch (run H2 stopped so on a
# scan-enable pin). The error returns only its code, and the log file is
# not yet written when it returns (H2's second start), so the router's
# messages are copied into a string as well; the stopped pins' nets lose
# their wires and the route runs again, three times at most.
proc access_stop_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc find_pin_net {block pin} {
  set cut [string last / $pin]
  set inst_name [string range $pin 0 [expr {$cut - 1}]]
  set pin_name  [string range $pin [expr {$cut + 1}] end]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set handled {}
for {set round 0} {1} {incr round} {
  utl::teeStringBegin
  set stopped [catch {detailed_route {*}$route_options} message]
  set route_text [utl::teeStringEnd]
  if {!$stopped} break
  if {![string match "*1231*" $message] || $round == 3} {
    save_stage 7_eco_failed
    fail "ECO route stopped: $message"
  }
  set cleared 0
  foreach pin [access_stop_pins "$route_text\n$message"] {
    if {$pin in $handled} continue
    lappend handled $pin
    set net [find_pin_net $block $pin]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr cleared
    puts "eco: route stopped at $pin without an access point; net [$net getName] is routed again"
  }
  if {$cleared == 0} {
    save_stage 7_eco_failed
    fail "ECO route stopped ($message) and the log names no new pin with a net"
  }
}
set markers [drt::detailed_route_num_drvs]
puts [format "figure %-20s %s" drc_markers $markers]
if {![design_is_routed]} {
  save_stage 7_eco_failed
  fail "some nets are not routed after the ECO route"
}
# As after the detailed route: markers stop the flow unless DRT_ALLOW_MARKERS
# hands them to sign-off's DRC, which lists them.
if {$markers > 0} {
  if {[setting DRT_ALLOW_MARKERS] ne "1"} {
    save_stage 7_eco_failed
    fail "$markers routing markers left after the ECO route"
  }
  puts "eco: $markers routing markers left for sign-off's DRC to list"
}
save_stage 7_eco
