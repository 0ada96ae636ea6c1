# ============================================================================
# pnr.tcl : kit, checkpoint and gate procedures for layout
# ============================================================================

# ----------------------------------------------------------------------------
# Settings and failures
# ----------------------------------------------------------------------------

# Settings come from make (flow/pnr.mk) through the environment.
proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args] == 1} {
    return [lindex $args 0]
  }
  fail "setting $name is not given"
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

proc read_kit_lefs {} {
  read_lef [need_file [setting TECH_LEF]]
  foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] {
    read_lef [need_file $lef]
  }
}

proc read_kit_libs {} {
  # Timing arcs from output pins in the kit's SIMPLE Liberty are harmless.
  suppress_message STA 1212
  foreach lib [concat [setting LIB_SS] [setting MACRO_LIBS]] {
    read_liberty [need_file $lib]
  }
}

# Cells left out by the kit's cell list; needs a linked design.
proc apply_dont_use {} {
  foreach pattern [setting DONT_USE ""] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc set_kit_rc {} {
  source [need_file [setting RC_TCL]]
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc stage_path {name} {
  return [file join [setting PNR_DIR] $name.odb]
}

proc load_stage {name} {
  read_db [need_file [stage_path $name]]
  read_kit_libs
  apply_dont_use
  read_constraints [setting SDC_FUNC]
  set_kit_rc
}

proc save_stage {name} {
  file mkdir [setting PNR_DIR]
  write_db [stage_path $name]
  puts "checkpoint [stage_path $name]"
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# A constraint that names nothing only warns in OpenSTA, so the warnings of
# read_sdc are captured and any of them stops the flow.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set status [catch {read_sdc [need_file $sdc]} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail "read_sdc $sdc: $message"
  }
  set misses [regexp -all -inline -line {^.*(not found|matches no|no matching|Error|ERROR).*$} $log]
  if {[llength $misses] > 0} {
    fail "constraint that matches nothing in $sdc: [lindex $misses 0]"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {[regexp {unconstrained endpoint} $log] || [regexp {missing set_(in|out)put_delay} $log] \
        || [regexp {no clock} $log] || [regexp {combinational loop} $log]} {
    fail "check_setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {x y} [$inst getOrigin] {
      if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
      }
    }
    foreach other $boxes {
      lassign $other oname olx oly oux ouy
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        fail "macro $name overlaps $oname"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
  }
  if {[llength $boxes] != [setting MACRO_COUNT]} {
    fail "[llength $boxes] macros found, [setting MACRO_COUNT] expected"
  }
}

# Every supply pin of every instance must sit on VDD or VSS, and both nets
# must pass the grid check.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not on their net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {name} {
  set dir [file join [setting PNR_DIR] reports]
  file mkdir $dir
  set path [file join $dir $name.rpt]
  puts "report $path"
  report_tns > $path
  report_wns >> $path
  report_worst_slack -max >> $path
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $path
  report_design_area >> $path
  report_design_area
  report_wns
  report_tns
}
