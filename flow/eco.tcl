# ============================================================================
# eco.tcl : timing repair on the routed database with extracted RC
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] lib names.tcl]

source [file join [file dirname [info script]] lib routed.tcl]
source [file join [file dirname [info script]] lib holdpad.tcl]
source [file join [file dirname [info script]] lib clock_sizes.tcl]

# The ECO starts from the detailed route and its extraction (ECO_FROM =
# 6_route), with the names that the SPEF was written with (flow/rcx.tcl), or
# from the global route and its estimate (5_grt), whose wires the whole
# route of the ECO replaces all the same; the constraints are read after
# the parasitics (flow/lib/routed.tcl).
set from [setting ECO_FROM]
if {$from eq "6_route"} {
  load_routed_corners 6_route [file join [setting PNR_DIR] 6_route.spef]
} elseif {$from eq "5_grt"} {
  load_estimated_corners 5_grt
} else {
  fail "ECO_FROM $from is neither 6_route nor 5_grt"
}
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
# (EST-0027) until they are routed. The repair keeps ECO_SLEW_MARGIN
# percent below each limit: on the global route's estimate H8's repair
# left 2 pins over, and its routed wires had 409 over at SS before the swap
# stage and 56 in sign-off V13, 49 of them within 15% of the limit
# (runs/2026-12-25-hold-swaps.rst).
unset_case_analysis [get_ports scan_en]
without_delay_cells {repair_design -slew_margin [setting ECO_SLEW_MARGIN]}
puts [format "eco: %d pins over their slew limit after repair_design" [sta::max_slew_violation_count]]
set_case_analysis 0 [get_ports scan_en]

# Clock buffers over the clock-path limit at SS take twice their drive
# (flow/lib/clock_sizes.tcl), before the hold pads, so that the new
# arrival of their registers is padded for.
upsize_clock_drivers [setting ECO_CLOCK_SLEW]

# Hold: delay cells at the failing endpoints first (flow/lib/holdpad.tcl),
# then the resizer's repair for what is left.
set pads [pad_hold_endpoints [setting ECO_SETUP_MARGIN] [setting ECO_HOLD_MARGIN] [setting ECO_HOLD_PAD_PASSES]]
repair_stage [setting ECO_SETUP_MARGIN] 0 [setting ECO_HOLD_MARGIN]

# The resizer's own delay cells, with the worst setup slack through each
# (scan_en free): one with little slack sits ahead of a long path, as
# hold60851 of run H4 did. They are listed, not removed, since removing one
# reopens its hold miss.
set resizer_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [string match hold_pad_* $name]} continue
  if {![string match HB* [[$inst getMaster] getName]]} continue
  lappend resizer_cells $name
}
unset_case_analysis [get_ports scan_en]
set tight {}
foreach name $resizer_cells {
  set slack [setup_slack_ps $name/Y]
  if {$slack < 3 * [setting ECO_SETUP_MARGIN]} {
    lappend tight [list $name $slack]
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: $pads delay cells at endpoints, [llength $resizer_cells] from the resizer;\
  [llength $tight] of the resizer's with under [expr {3 * [setting ECO_SETUP_MARGIN]}] ps of setup slack through them"
foreach item [lrange [lsort -real -index 1 $tight] 0 19] {
  puts [format "  %-24s %8.1f ps" {*}$item]
}

# Legalizes the cells that are new or have another master than in the dict
# kept (name to master and location), with every other placed cell locked
# where it stands; returns the new or changed cells.
proc legalize_changed {kept} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] && [lindex [dict get $kept $name] 0] eq [[$inst getMaster] getName]} {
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
  return $changed
}

set changed [legalize_changed $before]

# Every net on a new, resized or moved cell is routed again.
set nets {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend touched $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
set own_nets [dict size $nets]

# So is every net on a pin of an unchanged cell that faces a touched cell in
# its row across at most ECO_EDGE_GAP um, the pin within ECO_EDGE_REACH um
# of that edge, since a new neighbour can close on a pin whose old wire
# stands. This is a guard, not the cure of DRT-1231 ("Pin ... does not have
# access point"): the pin at which runs H2 and H3 first stopped,
# u_pipe0.u_dec.entries_of[75][11]/SE, has no new, resized or moved cell
# within 3 um, and its net's M1 and M2 wires come within 0.108 um of none
# (H3 diagnostic). Pin access leaves no pin without a preferred access
# point on the changed database either (H3), so the stopped pins cannot be
# named before the route; flow/eco_route.tcl routes their nets afresh and
# starts again.
set dbu [$block getDbUnitsPerMicron]
set gap   [expr {round([setting ECO_EDGE_GAP] * $dbu)}]
set reach [expr {round([setting ECO_EDGE_REACH] * $dbu)}]
set bin 5000
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bin}]} {$b <= [$box xMax] / $bin} {incr b} {
    dict lappend rows [list [$box yMin] $b] $inst
  }
}
set faced 0
set neighbours {}
foreach inst $touched {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set seen {}
  for {set b [expr {($x0 - $gap) / $bin}]} {$b <= ($x1 + $gap) / $bin} {incr b} {
    if {![dict exists $rows [list [$box yMin] $b]]} continue
    foreach other [dict get $rows [list [$box yMin] $b]] {
      if {$other eq $inst || $other in $seen} continue
      lappend seen $other
      set name [$other getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [[$other getMaster] getName] [$other getLocation]]} continue
      set obox [$other getBBox]
      # The neighbour's facing edge, and the side from which the touched cell lies.
      if {[$obox xMax] <= $x0 && $x0 - [$obox xMax] <= $gap} {
        set edge [$obox xMax]
      } elseif {[$obox xMin] >= $x1 && [$obox xMin] - $x1 <= $gap} {
        set edge [$obox xMin]
      } else {
        continue
      }
      dict set neighbours $name 1
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pbox [$iterm getBBox]
        if {abs([$pbox xMax] - $edge) <= $reach || abs([$pbox xMin] - $edge) <= $reach} {
          if {![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr faced
          }
        }
      }
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or resized, [llength $touched] new, resized or moved;\
  $own_nets nets on them and $faced more on pins that face them\
  ([dict size $neighbours] neighbouring cells): [dict size $nets] nets to route again"
set clock_nets 0
dict for {name net} $nets {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
puts "eco: $clock_nets of them are clock nets"
foreach pin {{u_pipe0.u_dec.entries_of\[75\]\[11\]/SE} {u_pipe1.u_qst.g_newest\[82\].base\[11\]/SE}} {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst ne "NULL"} {
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    puts "eco: [expr {[dict exists $nets [$net getName]] ? {} : {not }}]rerouted: $pin ([$net getName])"
  } else {
    puts "eco: no instance for $pin"
  }
}
global_route -end_incremental
global_connect

# Setup repair by threshold swaps alone, once the global route of the edits
# has ended: a swap keeps the cell's footprint and every pin, so neither the
# placement nor a global route changes. With the whole move list inside the
# incremental global route, the repair of run H4's first start resized
# 1,752 cells (-129.0 to -68.7 ps in its own timing, 1,737 of them threshold
# swaps); that start was stopped after 45 minutes in the incremental global
# route, whose cause was the destroyed wires (next), not the swaps. Swaps
# before the incremental global route started stopped OpenROAD with a
# segmentation fault in the global router's callback
# (GRouteDbCbk::instItermsDirty). Hold is judged again after the swaps, and
# a loss is reported, not repaired.
if {$setup_passes > 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  without_delay_cells {
    repair_timing -setup -sequence vt_swap -setup_margin [setting ECO_SETUP_MARGIN] \
      -repair_tns 0 -max_passes $setup_passes -skip_last_gasp -verbose
  }
  kit_hold_slvt_cap
  set swapped 0
  foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  unset_case_analysis [get_ports scan_en]
  set hold [worst_slack min]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: %d cells swapped; worst setup %.1f ps, worst hold %.1f ps with scan_en free, after the swaps" \
    $swapped [expr {[worst_slack max] * 1e12}] [expr {$hold * 1e12}]]

  # The swaps speed up short paths too: in run H7 they left the ren_in pins
  # of pipe 1's write-queue register files at +1.2 and +5.9 ps after the
  # pads had passed them, and its route moved those two by -12 ps (sign-off
  # V12: -10.5 ps at FF). A last round of pads (ECO_HOLD_LATE_PASSES) takes
  # the endpoints under the hold margin after the swaps, in an incremental
  # global route of its own, so that the new nets have guides.
  set late_passes [setting ECO_HOLD_LATE_PASSES]
  if {$late_passes > 0 && $hold * 1e12 < [setting ECO_HOLD_MARGIN]} {
    set kept [dict create]
    foreach inst [$block getInsts] {
      dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    set late [pad_hold_endpoints [setting ECO_SETUP_MARGIN] [setting ECO_HOLD_MARGIN] $late_passes hold_pad_late]
    legalize_changed $kept
    global_route -end_incremental
    global_connect
    unset_case_analysis [get_ports scan_en]
    set hold [worst_slack min]
    set_case_analysis 0 [get_ports scan_en]
    puts [format "eco: %d delay cells at endpoints after the swaps; worst setup %.1f ps, worst hold %.1f ps with scan_en free" \
      $late [expr {[worst_slack max] * 1e12}] [expr {$hold * 1e12}]]
  }
}

# With ECO_ROUTE_ALL every signal and clock net loses its wire and the
# route starts from the guides, as a whole detailed route does: the
# incremental route of run H3 left 14,027 markers on its tile seams, where
# R6, a whole route, ended at 2,012 (runs/2026-12-24-eco-route.rst). The
# other nets lose their wires only after the incremental global route has
# ended: destroyed before, they all went to the global router again, which
# had not ended after 45 minutes in H4's first start and 25 in its second
# (both stopped). Their guides stay those of the global route.
if {[setting ECO_ROUTE_ALL 0] eq "1"} {
  set all 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all
    }
  }
  puts "eco: $all more nets lose their wires, so that the whole block is routed from its guides"
}

# The detailed route runs in a session of its own (flow/eco_route.tcl): it
# needs no timing data, and can be started again without the repair.
save_stage 7_eco_edit
