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

# Kit pieces built into KIT_DIR: Liberty lists, cell list, layers and RC.
proc source_kit {piece} {
  uplevel #0 [list source [need_file [file join [setting KIT_DIR] $piece]]]
}

proc read_kit_libs {} {
  # Timing arcs from output pins in the kit's SIMPLE Liberty are harmless.
  suppress_message STA 1212
  source_kit libs.tcl
  foreach lib [concat $::kit_libs_slow $::kit_macro_libs_slow] {
    read_liberty [need_file $lib]
  }
}

# Cells left out by the kit's cell list; needs a linked design.
proc apply_dont_use {} {
  source_kit cells.tcl
  set cells {}
  foreach name $::kit_dont_use {
    lappend cells {*}[get_lib_cells -quiet */$name]
  }
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}

proc set_kit_rc {} {
  source [need_file [setting RC_TCL]]
}

proc set_kit_layers {} {
  source_kit layers.tcl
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
  # Every legalization of every stage keeps the same free sites beside each cell.
  set_placement_padding -global -right [setting DETAIL_PAD_SITES 0]
  pad_pin_dense_masters
}

# The router's markers gathered where small gates of four and five inputs
# stood side by side (19 signal pins per um2 at half cover). Masters whose
# signal pins per um2 of their own area exceed PIN_PAD_DENSITY keep
# PIN_PAD_LEFT more free sites on their left at every legalization.
proc pad_pin_dense_masters {} {
  set limit [setting PIN_PAD_DENSITY 0]
  set left  [setting PIN_PAD_LEFT 0]
  if {$limit <= 0 || $left <= 0} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr pins
        }
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {$area > 0 && $pins / $area > $limit} {
        lappend names [$master getName]
      }
    }
  }
  if {[llength $names] == 0} {
    fail "no master has more than $limit signal pins per um2"
  }
  set_placement_padding -masters $names -left $left -right [setting DETAIL_PAD_SITES 0]
  puts "pin padding: [llength $names] masters over $limit signal pins per um2, $left site left"
}

set ::stage_start [clock seconds]

proc save_stage {name} {
  file mkdir [setting PNR_DIR]
  write_db [stage_path $name]
  puts [format "checkpoint %s after %d s" [stage_path $name] [expr {[clock seconds] - $::stage_start}]]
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
  set misses [regexp -all -inline -line {^.*(WARNING|Warning|ERROR|Error).*$} $log]
  if {[llength $misses] > 0} {
    fail "$sdc: [llength $misses] warnings, first: [lindex $misses 0]"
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
# must pass the grid check, which takes about a minute a net and is left out
# where the grid has not changed since it last passed.
proc check_supplies {{grid true}} {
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
  if {!$grid} {
    return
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

# ----------------------------------------------------------------------------
# Fan-out trees
# ----------------------------------------------------------------------------

# repair_design skips nets held constant, and both modes hold scan_en by
# case analysis, so its tree would never be repaired. The enable is set
# free for the repair alone.
# The kit's delay cells (HB*) serve hold repair alone. As repeaters or
# rebuffers they cost 30 to 45 ps a stage: after the tree, slew and setup
# repair had put them on long wires of the worst paths (wire59004 and
# wire53749 on the global route of run G11). Every slew and setup repair
# therefore runs with them barred, and a stage that bars them for good
# (placement) keeps them so.
set ::delay_cells_barred 0

proc bar_delay_cells {on} {
  set cells [get_lib_cells [setting PLACE_DONT_USE]]
  if {[llength $cells] == 0} {
    fail "no delay cells match [setting PLACE_DONT_USE]"
  }
  if {$on} {
    set_dont_use $cells
  } else {
    unset_dont_use $cells
  }
  set ::delay_cells_barred $on
}

# Runs a repair with the delay cells barred and restores their state.
proc without_delay_cells {script} {
  set was $::delay_cells_barred
  bar_delay_cells 1
  set status [catch {uplevel 1 $script} result options]
  if {!$was} {
    bar_delay_cells 0
  }
  return -options $options $result
}

proc repair_design_scan_free {} {
  set enable [get_ports -quiet scan_en]
  if {[llength $enable] > 0} {
    unset_case_analysis $enable
  }
  without_delay_cells repair_design
  if {[llength $enable] > 0} {
    set_case_analysis 0 $enable
  }
}

# Buffers a placed net of many loads as a tree of clusters by location, a
# level at a time, so that the resizer never has to estimate the whole net.
# The loads may wait on a net of their own, which the tree then replaces.
proc buffer_tree {net_name master_name group_size {load_net_name ""}} {
  set block  [ord::get_db_block]
  set net    [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$net eq "NULL" || $master eq "NULL"} {
    fail "buffer_tree: no net $net_name or no cell $master_name"
  }
  set load_net $net
  if {$load_net_name ne ""} {
    set load_net [$block findNet $load_net_name]
    if {$load_net eq "NULL"} {
      fail "buffer_tree: no net $load_net_name"
    }
  }

  set loads {}
  foreach iterm [$load_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }

  set level   0
  set buffers 0
  while {[llength $loads] > $group_size} {
    set count   [llength $loads]
    set groups  [expr {($count + $group_size - 1) / $group_size}]
    set columns [expr {max(1, int(ceil(sqrt($groups * [setting CORE_ASPECT]))))}]
    set per_column [expr {($count + $columns - 1) / $columns}]
    set per_column [expr {(($per_column + $group_size - 1) / $group_size) * $group_size}]

    set next {}
    set by_x [lsort -integer -index 1 $loads]
    for {set start 0} {$start < $count} {incr start $per_column} {
      set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $group_size} {
        set members [lrange $column $first [expr {$first + $group_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
          incr sum_x [lindex $member 1]
          incr sum_y [lindex $member 2]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]

        set name   "${net_name}_tree_${level}_$buffers"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $output
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $output
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
      }
    }
    set loads $next
    incr level
  }

  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if {$load_net ne $net} {
    odb::dbNet_destroy $load_net
  }
  puts "buffer tree: $net_name through $buffers buffers in $level levels"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The grid's wires and pins would hide the cells, so they are dropped first. Call this
# last: the session's database is no longer whole afterwards.
proc save_picture {path} {
  set ::env(QT_QPA_PLATFORM) offscreen
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  file mkdir [file dirname $path]
  save_image -width 2400 $path
  puts "picture $path"
}
