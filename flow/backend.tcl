# ============================================================================
# backend.tcl : corners, stage figures and endpoint slack
# ============================================================================

source [file join [file dirname [info script]] lib pnr.tcl]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repair and hold fixing see the slow and the fast corner in one session. The
# register files have only a typical view, so both corners read that file.
proc read_corner_libs {} {
  suppress_message STA 1212
  define_corners ss ff
  foreach lib [concat [setting LIB_SS] [setting MACRO_LIBS]] {
    read_liberty -corner ss [need_file $lib]
  }
  foreach lib [concat [setting LIB_FF] [setting MACRO_LIBS]] {
    read_liberty -corner ff [need_file $lib]
  }
}

# Timing reports and the endpoint table are made at one corner alone, as
# sign-off makes them.
proc read_slow_libs {} {
  suppress_message STA 1212
  foreach lib [concat [setting LIB_SS] [setting MACRO_LIBS]] {
    read_liberty [need_file $lib]
  }
}

proc load_corners {stage} {
  read_db [need_file [stage_path $stage]]
  read_corner_libs
  apply_dont_use
  read_constraints [setting SDC_FUNC]
  set_kit_rc
}

# SLVT is capped by instance count; the kit's procedure puts back the cells
# with most slack after each repair that may have swapped some in.
proc hold_slvt_cap {} {
  if {[llength [info commands kit_hold_slvt_cap]] == 0} {
    source [need_file [file join [file dirname [setting RC_TCL]] cells.tcl]]
    source [need_file flow/kit/slvt.tcl]
  }
  kit_hold_slvt_cap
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
