# ============================================================================
# eco_size.tcl : larger drivers for slew misses, their nets routed again
# ============================================================================

# The swap stage mends a slew miss by a faster threshold only. A driver that
# is already SLVT keeps its miss: sign-off V15 found _130255_/A2 at 173.6 ps
# at SS, on the net of _130253_, an SLVT NAND2xp5 with four loads. This
# stage gives such a driver a larger cell of its own kind and threshold,
# legalizes that cell alone with every other cell locked, and routes again
# only the nets on it, in an incremental global and detailed route. It is
# timed on the routed database's own extraction before and after, with
# scan_en free, at both corners.

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] lib names.tcl]
source [file join [file dirname [info script]] lib wires.tcl]
source [file join [file dirname [info script]] lib routed.tcl]

# A threshold swap changes no wire, so the swap stage's database is timed on
# the extraction of the ECO's route that it started from.
set from [setting SIZE_FROM]
load_routed_corners $from [file join [setting PNR_DIR] [setting SIZE_SPEF].spef]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join [setting PNR_DIR] reports]
file mkdir $reports

stage_figures 7_size_start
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

# The pins over their slew limit at the given scenes, with scan_en free:
# a dict of pin name to limit in ps. A line of the report that looks like a
# violation but does not parse stops the stage.
proc slew_violators {scenes} {
  set text [scan_free {
    sta::redirect_string_begin
    report_check_types -scenes $scenes -max_slew -violators
    sta::redirect_string_end
  }]
  set pins [dict create]
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
      fail "slew report line not understood: $line"
    }
    dict set pins $pin $limit
  }
  return $pins
}

# Worst setup at both corners, worst hold with scan_en free, and the pins
# over their slew limit at each corner, as the swap stage counts them.
proc status {label} {
  set setup [worst_slack max]
  set hold [scan_free {worst_slack min}]
  set total [scan_free {sta::max_slew_violation_count}]
  set counts {}
  foreach scene [sta::scenes] {
    lappend counts [dict size [slew_violators [list $scene]]]
  }
  puts [format "size: %-16s worst setup %7.1f ps, worst hold %6.1f ps, %d pins over their slew limit (%s)" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $total [join [lmap scene [sta::scenes] count $counts {list $scene $count}] ", "]]
  return [list $setup $hold $total]
}

# Router markers in a report of the detailed router's checker.
proc marker_count {path} {
  set count 0
  set channel [open [need_file $path]]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {![regexp {^\s*$|^\s+(srcs|bbox|congestion)} $line]} {
      close $channel
      fail "marker report line not understood: $line"
    }
  }
  close $channel
  return $count
}

lassign [status before] setup_before hold_before slew_before

# ----------------------------------------------------------------------------
# Drivers of the pins over their limit
# ----------------------------------------------------------------------------

# More than SIZE_MAX_CELLS drivers are left to the ECO's repair, which can
# buffer and move cells before its whole route.
set violators [slew_violators [sta::scenes]]
set drivers [dict create]
set unmendable {}
foreach pin [dict keys $violators] {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  set driver ""
  foreach out [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver [get_cells -of_objects $out]
  }
  if {$driver eq ""} {
    lappend unmendable "$pin (driven by a port)"
    continue
  }
  set inst [sta::sta_to_db_inst $driver]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    lappend unmendable "$pin (driven by [get_full_name $driver], [get_property $driver ref_name])"
    continue
  }
  set limit [dict get $violators $pin]
  set name [get_full_name $driver]
  if {![dict exists $drivers $name] || $limit < [dict get $drivers $name]} {
    dict set drivers $name $limit
  }
}
puts "size: [dict size $violators] pins over their slew limit, [dict size $drivers] drivers to upsize,\
  [llength $unmendable] pins on clock nets, ports or macros"
if {[dict size $drivers] > [setting SIZE_MAX_CELLS]} {
  fail "[dict size $drivers] drivers over SIZE_MAX_CELLS ([setting SIZE_MAX_CELLS]): too many for this stage"
}

# ----------------------------------------------------------------------------
# Markers before
# ----------------------------------------------------------------------------

# The markers that the route of the input left, from its own report. The
# router's checker run on the whole block instead grew past 46 GB in ten
# minutes and was stopped.
set markers_before [marker_count [setting SIZE_MARKERS_FROM]]
puts [format "figure %-20s %d" drc_markers_before $markers_before]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# The drive of a size field of the kit's names: p5 0.5, 1p5 1.5, 12 12.
proc drive_of {size} {
  return [string map {p .} [regsub {^p} $size {0p}]]
}

# Larger cells of a master's kind and threshold that the cell list allows,
# by rising drive. A kind is the name ahead of the size field (NAND2 of
# NAND2xp5, BUF of BUFx12f), and a cell qualifies only with the same signal
# pins, so that replace_cell keeps every connection.
proc larger_sizes {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_(L|R|SL)$} $master -> kind size vt]} {
    return {}
  }
  set pins [lsort -unique [lmap port [get_lib_pins -quiet */$master/*] {get_name $port}]]
  set larger {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_} $name -> other other_size]} continue
    if {$other ne $kind || [drive_of $other_size] <= [drive_of $size] || $name in $::kit_dont_use} continue
    if {[lsort -unique [lmap port [get_lib_pins -quiet */$name/*] {get_name $port}]] ne $pins} continue
    if {[lsearch -index 0 $larger $name] >= 0} continue
    lappend larger [list $name [drive_of $other_size]]
  }
  return [lmap item [lsort -real -index 1 $larger] {lindex $item 0}]
}

# The worst slew in ps on every pin of every net of a cell, at both
# corners, with scan_en free.
proc cell_net_slew {name} {
  set worst 0.0
  scan_free {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach other [get_pins -quiet -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
          set value [get_property $other $property]
          if {[string is double -strict $value] && $value > $worst} {
            set worst $value
          }
        }
      }
    }
  }
  return $worst
}

# Each driver takes the smallest larger size that brings every pin on its
# nets SIZE_SLEW_MARGIN percent under the limit on the present wires, or
# the largest size where none does. The route moves the pins, and the
# extraction after it judges.
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TREE_LAYERS]
global_route -start_incremental
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set resized [dict create]
set margin [expr {1.0 - [setting SIZE_SLEW_MARGIN] / 100.0}]
dict for {name limit} $drivers {
  set master [get_property [get_cells $name] ref_name]
  set sizes [larger_sizes $master]
  if {[llength $sizes] == 0} {
    puts "size: $name ($master) has no larger size of its kind and threshold"
    lappend unmendable "net of $name ($master, no larger size)"
    continue
  }
  set before [cell_net_slew $name]
  foreach size $sizes {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
    set slew [cell_net_slew $name]
    if {$slew <= $margin * $limit} break
  }
  dict set resized $name $master
  puts [format "size: %s %s to %s, worst slew on its nets %.1f to %.1f ps (limit %s)" \
    $name $master $size $before $slew $limit]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Each larger cell is legalized alone, within SIZE_MAX_MOVE um, with every
# other cell locked, as the ECO legalizes its changes (flow/eco.tcl). A
# cell that does not fit there goes back to its old size and place.
# The larger cell alone keeps the free sites of load_stage beside it: the
# ECO legalizes without them, and X10's database has 18,542 padding misses,
# which a global padding would make check_placement refuse.
set max_move [setting SIZE_MAX_MOVE]
foreach name [dict keys $resized] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [$inst getMaster]
  set pins [llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set left [expr {$pins / $area > [setting PIN_PAD_DENSITY 0] ? [setting PIN_PAD_LEFT 0] : 0}]
  set_placement_padding -instances [get_cells $name] -left $left -right [setting DETAIL_PAD_SITES 0]
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  set failed [catch {detailed_placement -max_displacement $max_move} message]
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  lassign [dict get $kept [$inst getName]] old_master old_location
  if {$failed} {
    puts "size: $name does not fit within $max_move um ($message); it keeps $old_master"
    replace_cell [get_cells $name] [lindex [get_lib_cells */$old_master] 0]
    $inst setLocation {*}$old_location
    dict unset resized $name
    lappend unmendable "net of $name ($old_master, no room for a larger size)"
    continue
  }
  lassign $old_location x0 y0
  lassign [$inst getLocation] x1 y1
  puts [format "size: %s placed %.3f um from its old origin" $name [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
}
check_placement

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

# Every net on a larger cell loses its wire before the incremental global
# route ends, so that it gets new guides to the new pins.
set nets [dict create]
foreach name [dict keys $resized] {
  foreach iterm [[sta::sta_to_db_inst [get_cells $name]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "size: [dict size $resized] cells resized, [dict size $nets] nets on them to route again"
global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

proc clear_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# The router can stop with DRT-1231 ("Pin ... does not have access point")
# on a net that still has its old wire (flow/eco_route.tcl). Its pins'
# nets lose their wires and the route starts again, three times at most.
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

set route_options [list -droute_end_iter [setting SIZE_DRT_ITERATIONS] \
  -output_drc [file join $reports 7_size_drc.rpt] -verbose 1]
set handled {}
for {set round 0} {1} {incr round} {
  utl::teeStringBegin
  set stopped [catch {detailed_route {*}$route_options} message]
  set route_text [utl::teeStringEnd]
  if {!$stopped} break
  if {![string match "*1231*" $message] || $round == 3} {
    save_stage 7_size_failed
    fail "size route stopped: $message"
  }
  set count 0
  foreach pin [access_stop_pins "$route_text\n$message"] {
    if {$pin in $handled} continue
    lappend handled $pin
    set net [find_pin_net $block $pin]
    if {$net eq "NULL"} continue
    clear_net $net
    incr count
    puts "size: route stopped at $pin without an access point; net [$net getName] is routed again"
  }
  if {$count == 0} {
    save_stage 7_size_failed
    fail "size route stopped ($message) and the log names no new pin with a net"
  }
}
puts [format "figure %-20s %s" route_starts [expr {$round + 1}]]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set problems {}
if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}
check_wires_kept $block $routed_before
set markers_after [marker_count [file join $reports 7_size_drc.rpt]]
puts [format "figure %-20s %d (router: %d)" drc_markers_after $markers_after [drt::detailed_route_num_drvs]]
if {$markers_after > $markers_before} {
  lappend problems "router markers rose from $markers_before to $markers_after"
}

# The whole block is extracted again and read at both corners. The clock
# nets keep their wires, so the port delays' reference register, set when
# the constraints were read, stands (flow/lib/routed.tcl).
set spef [file join [setting PNR_DIR] 7_size.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need_file [setting RCX_RULES]]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

lassign [status after] setup_after hold_after slew_after
set tolerance [expr {[setting SIZE_TOLERANCE] * 1e-12}]
if {$setup_after < $setup_before - $tolerance} {
  lappend problems [format "worst setup fell from %.1f to %.1f ps" [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}]]
}
if {$hold_after < $hold_before - $tolerance} {
  lappend problems [format "worst hold fell from %.1f to %.1f ps" [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
}
set left [slew_violators [sta::scenes]]
if {[dict size $left] > 0 || $slew_after > 0} {
  lappend problems "[expr {max([dict size $left], $slew_after)}] pins stay over their slew limit: [lrange [dict keys $left] 0 9]"
  foreach item $unmendable {
    puts "size: left as it was: $item"
  }
}
puts [format "figure %-20s %d" resized_cells [dict size $resized]]
puts [format "figure %-20s %d" rerouted_nets [dict size $nets]]
stage_figures 7_size

if {[llength $problems] > 0} {
  save_stage 7_size_failed
  fail "size stage: [join $problems {; }]"
}
save_stage 7_size
