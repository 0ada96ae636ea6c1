# ============================================================================
# holdpad.tcl : hold repair by delay cells at the failing endpoints
# ============================================================================

# The resizer's hold repair puts its delay cell where the failing path's
# driver has room by its own reckoning, which may be ahead of a branch that
# also feeds a long path. On run H4 it put hold60851 (HB4xp67, 180 ps at SS)
# between the port lmw1_ready and a NAND2 whose output feeds both the short
# path to lmw1_valid and the long paths to u_pipe1.u_wq.free: 137 of the
# 258 endpoints that fail setup in sign-off V10 run through it or through
# hold60073, and the worst path (-123.0 ps) is one of them
# (runs/2026-12-25-hold-pads.rst). A delay cell placed at the failing
# endpoint's own pin delays no other endpoint, and its setup cost is bounded
# by that endpoint's own setup slack. This pass pads each endpoint that
# fails hold by less than the margin, with scan_en free so that both modes
# count, with the delay cell whose fast delay covers the deficit and whose
# slow delay fits the endpoint's setup slack less the setup margin; failing
# that, with the largest cell that fits. The resizer then repairs only what
# is left.

# Delay cells of the cell list, from least to most delay: {master fast slow}
# in ps, the mean arc delay of each master measured in place of 300 delay
# cells of the V10 database at the FF and SS corners (their loads, their
# extraction). The pass counts the slow delay 25% high and the fast delay
# 15% low.
set ::hold_pad_cells {
  {HB1xp67_ASAP7_75t_R 16.3 35.4}
  {HB2xp67_ASAP7_75t_L 21.3 42.8}
  {HB3xp67_ASAP7_75t_L 29.6 59.5}
  {HB4xp67_ASAP7_75t_L 38.7 77.9}
  {HB4xp67_ASAP7_75t_R 47.2 104.9}
}

# The master of the cell list to pad a deficit of `need` ps with `room` ps of
# setup slack to spare, or "" when not even the smallest fits.
proc hold_pad_master {need room} {
  set fitting ""
  foreach cell $::hold_pad_cells {
    lassign $cell master fast slow
    if {1.25 * $slow > $room} break
    set fitting $master
    if {0.85 * $fast >= $need} {
      return $master
    }
  }
  return $fitting
}

# The endpoints that fail hold by less than the margin (ps), with scan_en
# free: a list of {pin_name slack_ps}.
proc hold_failing_endpoints {margin} {
  set ends {}
  unset_case_analysis [get_ports scan_en]
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path pin]
    lappend ends [list [get_full_name $pin] [expr {[$path slack] * 1e12}]]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $ends
}

# Worst setup slack at a pin in ps, with scan_en free, or 1e6 when the pin
# has no constrained setup path.
proc setup_slack_ps {pin_name} {
  set slack [get_property [get_pins $pin_name] slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
    return 1e6
  }
  # get_property gives the slack in the library's time unit, ps here.
  return $slack
}

proc pad_hold_endpoints {setup_margin hold_margin passes {prefix hold_pad}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  set count 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [hold_failing_endpoints $hold_margin]
    if {[llength $ends] == 0} break
    # The setup slack of every endpoint before any pad of this pass.
    unset_case_analysis [get_ports scan_en]
    set rooms {}
    foreach end $ends {
      lassign $end pin slack
      lappend rooms [expr {[setup_slack_ps $pin] - $setup_margin}]
    }
    set_case_analysis 0 [get_ports scan_en]
    set done 0
    set no_room 0
    set ports 0
    foreach end $ends room $rooms {
      lassign $end pin slack
      set cut [string last / $pin]
      if {$cut < 0} {
        incr ports
        continue
      }
      set master [hold_pad_master [expr {$hold_margin - $slack}] $room]
      if {$master eq ""} {
        incr no_room
        continue
      }
      # Database names keep the escapes of bus indices, so the pin is found
      # through the timer.
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      incr count
      insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] \
        -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
      incr done
    }
    incr padded $done
    puts "hold pads: pass $pass, [llength $ends] endpoints under the $hold_margin ps hold margin;\
      $done padded, $no_room without setup room for the least delay cell, $ports ports left to the resizer"
    if {$done == 0} break
  }
  set left [hold_failing_endpoints $hold_margin]
  puts "hold pads: $padded delay cells at endpoints; [llength $left] endpoints still under the margin"
  return $padded
}
