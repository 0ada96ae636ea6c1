# ============================================================================
# backend.tcl : corners, stage figures and endpoint slack
# ============================================================================

source [file join [file dirname [info script]] lib pnr.tcl]
set flow_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repair and hold fixing see the slow and the fast corner in one session. The
# register files have only a typical view, so both corners read that file.
proc read_corner_libs {} {
  global kit_libs_slow kit_libs_fast kit_macro_libs_slow kit_macro_libs_fast
  uplevel #0 [list source [need_file [file join [setting KIT_DIR] libs.tcl]]]
  suppress_message STA 1212
  define_corners ss ff
  foreach lib [concat $kit_libs_slow $kit_macro_libs_slow] {
    read_liberty -corner ss [need_file $lib]
  }
  foreach lib [concat $kit_libs_fast $kit_macro_libs_fast] {
    read_liberty -corner ff [need_file $lib]
  }
}

# Timing reports, views and the endpoint table are made at one corner alone,
# as sign-off makes them.
proc read_corner_lib {corner} {
  uplevel #0 [list source [need_file [file join [setting KIT_DIR] libs.tcl]]]
  suppress_message STA 1212
  foreach lib [concat [set ::kit_libs_$corner] [set ::kit_macro_libs_$corner]] {
    read_liberty [need_file $lib]
  }
}

proc read_slow_libs {} {
  read_corner_lib slow
}

# The kit's cell list, and the SLVT cap that goes with it.
proc apply_cell_list {} {
  uplevel #0 [list source [need_file [file join [setting KIT_DIR] cells.tcl]]]
  uplevel #0 [list source [need_file [file join $::flow_dir kit slvt.tcl]]]
  apply_dont_use
}

proc load_corners {stage} {
  read_db [need_file [stage_path $stage]]
  read_corner_libs
  apply_cell_list
  read_constraints [setting SDC_FUNC]
  set_kit_rc
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup repair takes the worst path alone for a fixed number of passes, or
# is left out with 0 passes. With thousands of endpoints hundreds of ps short
# until the RTL is pipelined again, a full repair after the tree made no
# progress in 47 minutes (run C2). Hold repair runs to the end at both corners
# and never costs setup: allowed to, it put hold buffers of 100 to 140 ps on
# the shared ends of setup-critical paths and took the tree from -213 to
# -335 ps (run C4). It runs with scan_en free, so that the shift paths,
# which sign-off times in the shift mode, are repaired too, unless
# HOLD_SHIFT_PATHS is 0, which leaves them to a later stage.
proc repair_stage {setup_margin setup_passes hold_margin {hold_iterations 0}} {
  if {$setup_passes > 0} {
    without_delay_cells {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 0 \
        -max_passes $setup_passes -skip_last_gasp -verbose
    }
    kit_hold_slvt_cap
  }
  set limit {}
  if {$hold_iterations > 0} {
    set limit [list -max_iterations $hold_iterations]
  }
  set shift_paths [setting HOLD_SHIFT_PATHS]
  if {$shift_paths} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_timing -hold -hold_margin $hold_margin {*}$limit -verbose
  if {$shift_paths} {
    set_case_analysis 0 [get_ports scan_en]
  }
  kit_hold_slvt_cap
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# Verilog gives nets and instances one name space, and buffers inserted by
# the flow can share the name of the net they drive (the scan-enable tree of
# placement does). Such a net takes a suffix, so that the written netlist
# can be simulated.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    set count 0
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      set new ${name}_net[incr count]
    }
    $net rename $new
    incr renamed
  }
  puts "net names: $renamed nets renamed apart from instances of the same name"
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

# One line of figures for the runs table: setup at SS, hold at each corner,
# in ps, and the standard-cell area.
proc stage_figures {stage} {
  set figures [list stage $stage]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold  [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend figures wns_$name [format %.1f [expr {min($setup, 0.0)}]] \
      worst_setup_$name [format %.1f $setup] tns_$name [format %.1f $tns] \
      worst_hold_$name [format %.1f $hold]
  }
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lappend figures cell_area_um2 [format %.1f $area] \
    instances [llength [$block getInsts]]

  set dir [file join [setting PNR_DIR] reports]
  file mkdir $dir
  set channel [open [file join $dir $stage.figures] w]
  foreach {key value} $figures {
    puts $channel [format "%-20s %s" $key $value]
    puts [format "figure %-20s %s" $key $value]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------

# Setup slack of every timed endpoint at the loaded corner, in ps, for the
# stage-to-sign-off table.
proc write_endpoint_slack {path} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "# endpoint setup_slack_ps"
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    puts $channel "[get_full_name $pin] [format %.2f $slack]"
    incr count
  }
  close $channel
  puts "endpoint slack of $count endpoints written to $path"
  if {$count == 0} {
    fail "no timed endpoint for $path"
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock pins of the registers on paths from and to the ports, macros among
# them, by full name.
proc port_register_clock_pins {} {
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] $pin
  }
  set ends {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_property $path startpoint]
  }
  set clock_pins {}
  foreach pin $ends {
    # Ports among the ends have no cell.
    if {[catch {get_cells -of_objects $pin} cell]} continue
    foreach other [get_pins -of_objects $cell] {
      if {[dict exists $register_pins [get_full_name $other]]} {
        dict set clock_pins [get_full_name $other] $other
      }
    }
  }
  return $clock_pins
}

# Clock arrival at the port registers against their mean, for each clock.
# Sign-off allows 30 ps at every corner. Needs a session with one corner.
proc report_port_registers {stage} {
  set clock_pins [port_register_clock_pins]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [dict values $clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e6 && $name in [get_name [get_property $pin clocks]]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} continue
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set arrivals [lsort -real $arrivals]
    set spread [expr {max($mean - [lindex $arrivals 0], [lindex $arrivals end] - $mean)}]
    puts [format "figure %-20s %d registers, %.1f to %.1f ps, mean %.1f, farthest %.1f ps from it" \
      port_registers_$name [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean $spread]
  }
}
