# ============================================================================
# eco_swap.tcl : threshold swaps on the routed ECO database, timed on its
# own extraction
# ============================================================================

# The ECO stage (flow/eco.tcl) repairs on the extraction of the detailed
# route before it, and then routes the whole block again: its own timing
# read -75.6 ps after its swaps, and the sign-off of the routed result
# -128.2 ps (runs H4, V8). A threshold swap keeps the cell's footprint and
# every pin shape, so it needs no new route, and timing it on the routed
# database's own extraction gives the figure that sign-off reads. This stage
# makes only such swaps, in three passes:
#
#   1. the drivers of clock pins over the clock-path slew limit, LVT to
#      SLVT, kept only if hold is no worse than before or still met;
#   2. the drivers of data pins over their slew limit, LVT to SLVT;
#   3. every LVT or RVT cell on the worst path of each endpoint under the
#      setup margin, a round at a time;
#   4. slower thresholds on the fastest path of each endpoint under the
#      hold margin, where the setup margin allows.
#
# Then every swapped cell on a failing hold path goes back to its old
# master, until hold is as good as before or met, and the SLVT share is held
# at its cap (flow/kit/slvt.tcl). Hold and slew are judged with scan_en
# free, so that both modes count. No cell is added, moved or resized within
# its threshold family, so the wires stand; a net that loses its wire all
# the same stops the stage.

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] lib names.tcl]
source [file join [file dirname [info script]] lib wires.tcl]

source [file join [file dirname [info script]] lib routed.tcl]

set from [setting SWAP_FROM]
load_routed_corners $from [file join [setting PNR_DIR] $from.spef]
set block [ord::get_db_block]

stage_figures 7_swap_start

# The nets that have a wire now; every one of them must still have it at
# the end, or the stage fails (flow/lib/wires.tcl).
set routed_before [routed_net_names $block]

proc worst_slack {min_max} {
  set worst 1e30
  foreach name [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $name] $min_max])}]
  }
  return $worst
}

# Runs a script with scan_en free, as sign-off's shift mode frees it.
proc scan_free {script} {
  unset_case_analysis [get_ports scan_en]
  set status [catch {uplevel 1 $script} result options]
  set_case_analysis 0 [get_ports scan_en]
  return -options $options $result
}

proc hold_worst {} {
  return [scan_free {worst_slack min}]
}

proc status {label} {
  set setup [worst_slack max]
  set tns 0.0
  foreach name [sta::scenes] {
    set tns [expr {min($tns, [sta::total_negative_slack_scene_cmd [sta::find_scene $name] max])}]
  }
  set hold [hold_worst]
  set slew [scan_free {sta::max_slew_violation_count}]
  puts [format "swap: %-22s worst setup %7.1f ps, TNS %9.1f ps, worst hold %6.1f ps, %d pins over their slew limit" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] $slew]
  return [list $setup $hold $slew]
}

# The pins over their slew limit, with scan_en free. A line of the report
# that looks like a violation but does not parse stops the stage.
proc slew_violators {} {
  set text [scan_free {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    sta::redirect_string_end
  }]
  set pins {}
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      fail "slew report line not understood: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# The SLVT twin of an LVT or RVT master that the cell list allows, or "".
# Delay cells keep their threshold: their delay is what hold repair chose.
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
    return ""
  }
  if {[string match HB* $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {$twin in $::kit_dont_use || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# The instance that drives a pin's net, or "" for a port.
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return [get_full_name [get_cells -of_objects $pin]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

# swapped: instance name -> the master it had before this stage.
set swapped [dict create]
proc swap_to_slvt {names} {
  global swapped
  set done {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    set twin [slvt_twin $master]
    if {$twin eq ""} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
    lappend done $name
  }
  return $done
}

proc swap_back {names} {
  global swapped
  foreach name $names {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
    dict unset swapped $name
  }
}

lassign [status before] setup0 hold0 slew0
# Hold may not end worse than it was, nor below zero if it was met.
set hold_floor [expr {min($hold0, 0.0)}]

# ----------------------------------------------------------------------------
# 1. Clock-path slew
# ----------------------------------------------------------------------------

set clock_drivers {}
set data_drivers {}
foreach pin [slew_violators] {
  set driver [driver_of $pin]
  if {$driver eq ""} continue
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  set is_clock [expr {[llength $net] > 0 && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
  if {$is_clock} {
    if {$driver ni $clock_drivers} { lappend clock_drivers $driver }
  } else {
    if {$driver ni $data_drivers} { lappend data_drivers $driver }
  }
}
# The register clock pins over the clock-path limit of the func SDC at SS.
# The slew report above leaves them out: u_pipe0.u_dec.head_hot[109]/CLK,
# 100.7 ps at SS here and 84.5 ps against 60 at TT in sign-off V8, is not
# in it (trial run X1).
set clock_limit [setting SWAP_CLOCK_SLEW]
set clock_pins 0
foreach pin [all_registers -clock_pins] {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  if {$slew > $clock_limit} {
    incr clock_pins
    set driver [driver_of [get_full_name $pin]]
    puts [format "swap: clock pin %s %.1f ps, over %s ps, driven by %s" [get_full_name $pin] $slew $clock_limit $driver]
    if {$driver ne "" && $driver ni $clock_drivers} {
      lappend clock_drivers $driver
    }
  }
}
puts "swap: [llength $clock_drivers] clock drivers ($clock_pins register clock pins over $clock_limit ps)\
  and [llength $data_drivers] data drivers of pins over their slew limit"

set clock_swaps [swap_to_slvt $clock_drivers]
foreach name $clock_swaps {
  puts "swap: clock driver $name [dict get $swapped $name] to [[[$block findInst $name] getMaster] getName]"
}
if {[llength $clock_swaps] > 0} {
  lassign [status "clock slew swaps"] setup hold slew
  if {$hold < $hold_floor} {
    puts [format "swap: hold %.1f ps after the clock swaps, below %.1f ps: they go back" \
      [expr {$hold * 1e12}] [expr {$hold_floor * 1e12}]]
    swap_back $clock_swaps
    set clock_swaps {}
  }
}

# ----------------------------------------------------------------------------
# 2. Data slew
# ----------------------------------------------------------------------------

set data_swaps [swap_to_slvt $data_drivers]
status "data slew swaps ([llength $data_swaps])"

# ----------------------------------------------------------------------------
# 3. Setup
# ----------------------------------------------------------------------------

# Every LVT or RVT cell on the worst path of each endpoint under the setup
# margin goes to its SLVT twin, a round at a time, until no such path has a
# cell left to swap or SWAP_PASSES rounds have run. repair_timing is not
# used: its threshold swaps on this database (run X2) left 1,920 nets on
# 751 of its 744 swapped cells and their neighbours without a wire, which
# the sign-off command's parasitics check found (V9), while replace_cell
# keeps every wire.
# A path's pins begin with its launch clock's tree, whose buffers keep
# their threshold here: a swap there moves the clock of every register
# below it.
proc drives_clock {name} {
  # Found through the timer: the database keeps the escapes of bus indices
  # in its names, so findInst missed every cell with an index in its name
  # (the scan flops among them) and counted it as a clock driver.
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$inst eq "NULL"} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set margin [setting ECO_SETUP_MARGIN]
set seen [dict create]
for {set round 1} {$round <= [setting SWAP_PASSES]} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set candidates {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} continue
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {![drives_clock $name]} {
        lappend candidates $name
      }
    }
  }
  set done [swap_to_slvt $candidates]
  status "setup round $round: [llength $paths] paths under $margin ps, [llength $done] cells swapped"
  if {[llength $done] == 0} break
}
# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Swapped cells on the failing hold paths go back, a round at a time, the
# clock drivers apart (pass 1 judged them).
for {set round 1} {$round <= 10} {incr round} {
  if {[hold_worst] >= $hold_floor} break
  # The cells are named with scan_free in force: the path objects do not
  # outlive the case analysis set again after them (a probe on F11 stopped
  # in the timer when a later pass read them).
  lassign [scan_free {
    set back {}
    set paths [find_timing_paths -path_delay min -slack_max [expr {$hold_floor * 1e12}] \
                 -group_path_count 2000 -endpoint_path_count 1]
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} continue
        set name [get_full_name $cell]
        if {[dict exists $swapped $name] && $name ni $clock_swaps && $name ni $back} {
          lappend back $name
        }
      }
    }
    list [llength $paths] $back
  }] path_count back
  puts "swap: hold round $round: $path_count paths below [format %.1f [expr {$hold_floor * 1e12}]] ps,\
    [llength $back] swapped cells on them go back"
  if {[llength $back] == 0} break
  swap_back $back
}

kit_hold_slvt_cap

# ----------------------------------------------------------------------------
# 4. Hold by slower thresholds
# ----------------------------------------------------------------------------

# An endpoint under the hold margin with scan_en free gets slower cells on
# its fastest path, from the endpoint back towards the launch: SLVT to
# LVT, LVT to RVT, one step a cell and a turn, since a swap keeps the
# footprint and every pin shape while a delay cell would need a new route.
# On F11, sign-off V12's two hold misses (lmw1_ready to the ren_in pins of
# pipe 1's write-queue register files, -10.7 and -6.3 ps at FF) each end
# in a BUFx2 that drives that pin alone, behind an inverter and a buffer
# that drive the pins only (runs/2026-12-25-thin-placement.rst). A swap
# stands only if every path through the cell's outputs keeps the setup
# margin, with scan_en free, so that no endpoint's setup falls under it;
# macros, latches, clock gates and clock drivers keep their threshold.
#
# A shift path from one scan flop's QN straight to the next one's SI has no
# cell between them: on F13 the five hold misses of sign-off V14 (-3.9 ps at
# FF, u_pipe0.u_dec.entries_of[67][10]/QN to entries_of[119][5]/SI) were such
# paths, and this pass slowed nothing on them. A scan flop may therefore take
# the slower threshold too, and its swap stands only if, besides the setup
# margin through its outputs, the setup slack at its own inputs keeps the
# margin (a slower flop needs more setup), the endpoint's hold improves, and
# the hold slack at its own inputs stays at least the lower of its old value
# and the hold margin.
proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
  if {$twin in $::kit_dont_use || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# The pass runs with scan_en free throughout: every change of the case
# analysis times the whole block again (about 20 s here), while a swap is
# timed incrementally. The first form of this pass freed scan_en for each
# query and took about a minute a swap on H8.

# The worst setup slack in ps of the paths through a cell's outputs, or
# 1e30 when none is constrained.
proc output_setup_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The worst setup (max) or hold (min) slack in ps at a scan flop's data
# inputs (D and SI), or 1e30 when none is constrained. The clock pin is no
# endpoint, and the scan enable SE, which each sign-off mode holds constant,
# reads about -130 ps of setup here with scan_en free (F13).
proc input_slack {name min_max} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {D SI}} continue
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A scan flop, whose threshold the hold pass may slow.
proc scan_flop {master} {
  return [string match SDFH* [$master getName]]
}

# The hold slack in ps at an endpoint pin or port, or 1e30 when no hold
# path ends there.
proc endpoint_hold_slack {name} {
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set ends [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e30
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set hold_margin [setting SWAP_HOLD_MARGIN]
set slowed [dict create]
set refused [dict create]
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= [setting SWAP_HOLD_PASSES]} {incr round} {
  # Names first: a swap invalidates the path objects.
  set work {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 2000 -endpoint_path_count 1] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] != 1} continue
      set name [get_full_name $cell]
      if {$name ni $cells} {
        lappend cells $name
      }
    }
    lappend work [list [get_full_name [$path_end pin]] $cells]
  }
  if {[llength $work] == 0} break
  set done 0
  foreach item $work {
    lassign $item end cells
    foreach name $cells {
      if {[endpoint_hold_slack $end] >= $hold_margin} break
      if {[dict exists $refused $name] || [drives_clock $name]} continue
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      set flop [scan_flop $master]
      if {[$master isBlock] || ([$master isSequential] && !$flop)} continue
      set twin [slower_twin [$master getName]]
      if {$twin eq ""} continue
      if {[output_setup_slack $name] < $margin} {
        dict set refused $name 1
        continue
      }
      if {$flop} {
        set end_before [endpoint_hold_slack $end]
        set in_hold_before [input_slack $name min]
      }
      set old [$master getName]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      set undo [expr {[output_setup_slack $name] < $margin}]
      if {!$undo && $flop} {
        set undo [expr {[input_slack $name max] < $margin
                        || [endpoint_hold_slack $end] <= $end_before
                        || [input_slack $name min] < min($in_hold_before, $hold_margin)}]
      }
      if {$undo} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
        dict set refused $name 1
        continue
      }
      if {![dict exists $slowed $name]} {
        dict set slowed $name $old
      }
      incr done
      puts [format "swap: hold %s, %s %s to %s" $end $name $old $twin]
    }
  }
  puts [format "swap: hold round %d: %d endpoints under %s ps, %d cells slowed, worst hold %.1f ps" \
    $round [llength $work] $hold_margin $done [expr {[worst_slack min] * 1e12}]]
  if {$done == 0} break
}
set_case_analysis 0 [get_ports scan_en]
puts [format "figure %-20s %d" slowed_cells [dict size $slowed]]

lassign [status after] setup hold slew
puts "swap: [dict size $swapped] cells keep a new threshold ([llength $clock_swaps] clock drivers)"
puts [format "figure %-20s %d" swapped_cells [dict size $swapped]]
if {$hold < $hold_floor} {
  puts [format "swap: hold %.1f ps stays below %.1f ps" [expr {$hold * 1e12}] [expr {$hold_floor * 1e12}]]
}

check_wires_kept $block $routed_before

stage_figures 7_swap
save_stage 7_swap
