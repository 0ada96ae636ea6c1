# ============================================================================
# cts.tcl : clock trunk, local trees and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

load_corners [setting PLACED_STAGE]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the register files on a macro tree of their own that
# is clocked well ahead of the flops around them. Their clock pins come off
# the net now and join the register tree once it is built.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend macro_clock_pins [list [$iterm getInst] [$iterm getMTerm]]
    $iterm disconnect
  } elseif {[$iterm getIoType] ne "INPUT"} {
    fail "clk is driven by [[$iterm getInst] getName], not by its port alone"
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs from the west pin along the band above the macro row to the
# middle of the strip, untapped. There it splits into two branches of equal
# length that end at the roots of the west and east trees.
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {$macro_top + round([setting TRUNK_OFFSET] * $dbu)}]
set x_mid   [expr {([$core xMin] + [$core xMax]) / 2}]
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]
set step    [expr {round([setting TRUNK_STEP] * $dbu)}]
set trunk_buffer [setting TRUNK_BUFFER]

set port_box [$clock_port getBBox]
set port_x   [expr {max([$port_box xMax], [$core xMin])}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Buffers at most one step apart on the way from (x0,y0) to (x1,y1), the
# first at the start; returns the net that the last one drives. The tool adds
# a number to each name.
proc buffer_chain {net name x0 y0 x1 y1 loads} {
  global dbu step trunk_buffer
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set options [list -buffer_cell $trunk_buffer -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name ${name}_$i -net_name ${name}_$i]
    if {$i == 0 && [llength $loads] > 0} {
      lappend options -load_pins $loads
    } else {
      lappend options -net $net
    }
    set buffer [sta::sta_to_db_inst [insert_buffer {*}$options]]
    set net [[$buffer getFirstOutput] getNet]
    set net [$net getName]
  }
  return $net
}

set trunk_end [buffer_chain clk clk_trunk $port_x $port_y $x_mid $trunk_y {}]

set west_loads {}
set east_loads {}
foreach iterm [[$block findNet $trunk_end] getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[lindex [$inst getLocation] 0] < $x_mid} {
    lappend west_loads [get_pins $pin]
  } else {
    lappend east_loads [get_pins $pin]
  }
}

set west_root [buffer_chain $trunk_end clk_west $x_mid $trunk_y \
  [expr {$x_mid - $quarter}] $trunk_y $west_loads]
set east_root [buffer_chain $trunk_end clk_east $x_mid $trunk_y \
  [expr {$x_mid + $quarter}] $trunk_y $east_loads]
puts "cts: trunk to $trunk_end, [llength $west_loads] sinks west, [llength $east_loads] east"

# The trunk is placed where it was drawn, then held.
set trunk_cells [get_cells {clk_trunk_* clk_west_* clk_east_*}]
detailed_placement
foreach cell $trunk_cells {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}
set_dont_touch $trunk_cells

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the upper tree runs, and not with
# the kit's mean of all layers.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf  [setting CTS_ROOT_BUFFER] \
  -buf_list  [setting CTS_BUFFERS] \
  -sink_clustering_enable \
  -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] \
  -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each register file clock pin joins the nearest leaf net that reaches the
# root through buffers alone, so that the macro is clocked with the free
# registers beside it and never behind a clock gate.
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential]} {
      return 0
    }
    set input [[$driver getInst] getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

set leaf_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set has_register 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [$master isSequential]} {
      set has_register 1
      break
    }
  }
  if {$has_register && [ungated $net]} {
    lappend leaf_drivers [list $net {*}[[$driver getInst] getLocation]]
  }
}
foreach pin $macro_clock_pins {
  lassign $pin inst mterm
  set box [[$inst findITerm [$mterm getName]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach candidate $leaf_drivers {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no register leaf net for [$inst getName]/[$mterm getName]"
  }
  [$inst findITerm [$mterm getName]] connect $best
}
puts "cts: [llength $macro_clock_pins] macro clock pins joined [llength $leaf_drivers] leaf nets"

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Port delays refer to the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_constraints [setting SDC_FUNC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_figures 4_cts_tree

repair_design
repair_timing -setup -hold \
  -setup_margin [setting CTS_SETUP_MARGIN] \
  -hold_margin  [setting HOLD_MARGIN] \
  -repair_tns 100 \
  -verbose
hold_slvt_cap
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -clocks clk
stage_figures 4_cts
report_stage 4_cts
save_stage 4_cts
