# ============================================================================
# cts.tcl : clock trunk, local trees and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

load_corners [setting PLACED_STAGE]
rename_clashing_nets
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

# The trunk rises from the west pin to the band above the macro row and runs
# along it to the middle of the strip, untapped. There it splits into two
# branches of equal length that end at the roots of the west and east trees,
# a quarter of the strip from either end.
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

# Buffers evenly spaced along a path of points, at most one step apart, with
# the last at its end. A buffer sits at the start only where the path starts
# at a pin. The first drives the given loads, and each later one all loads of
# the net before it. Returns the net that the last buffer drives. The tool
# adds a number to each name.
proc buffer_chain {net name points loads with_start} {
  global dbu step trunk_buffer
  set length 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set i [expr {$with_start ? 0 : 1}]} {$i <= $count} {incr i} {
    set distance [expr {double($length) * $i / $count}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $segment} break
      set distance [expr {$distance - $segment}]
    }
    set share [expr {$segment > 0 ? $distance / $segment : 0.0}]
    set x [expr {($x0 + ($x1 - $x0) * $share) / double($dbu)}]
    set y [expr {($y0 + ($y1 - $y0) * $share) / double($dbu)}]
    set options [list -buffer_cell $trunk_buffer -location [list $x $y] \
      -buffer_name ${name}_$i -net_name ${name}_$i]
    if {$loads ne "all"} {
      lappend options -load_pins $loads
      set loads all
    } else {
      lappend options -net $net
    }
    set buffer [sta::sta_to_db_inst [insert_buffer {*}$options]]
    set net [[[$buffer getFirstOutput] getNet] getName]
  }
  return $net
}

set trunk_end [buffer_chain clk clk_trunk \
  [list $port_x $port_y $port_x $trunk_y $x_mid $trunk_y] all 1]

set west_loads {}
set east_loads {}
foreach iterm [[$block findNet $trunk_end] getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  set pin  [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[lindex [$inst getLocation] 0] < $x_mid} {
    lappend west_loads $pin
  } else {
    lappend east_loads $pin
  }
}
if {[llength $west_loads] == 0 || [llength $east_loads] == 0} {
  fail "a half of the strip has no clock sink"
}

set west_root [buffer_chain $trunk_end clk_west \
  [list $x_mid $trunk_y [expr {$x_mid - $quarter}] $trunk_y] $west_loads 0]
set east_root [buffer_chain $trunk_end clk_east \
  [list $x_mid $trunk_y [expr {$x_mid + $quarter}] $trunk_y] $east_loads 0]
puts "cts: trunk to $trunk_end, roots $west_root with [llength $west_loads] sinks and $east_root with [llength $east_loads]"

# axi_clk follows a copy of the west branch's path: the same buffers at the
# same spacing over the same length, a track band above the trunk. Its tree
# then starts at the core clock's root arrival at every corner, where a chain
# of small delay cells tracked it only at the slow corner (the lock-up latch
# of chain 1 missed hold at FF by 56 ps in run V2).
set axi_root ""
set axi_port [$block findBTerm axi_clk]
if {$axi_port ne "NULL" && [setting AXI_TRUNK 0]} {
  set axi_box [$axi_port getBBox]
  set axi_x   [expr {max([$axi_box xMax], [$core xMin])}]
  set axi_y   [expr {([$axi_box yMin] + [$axi_box yMax]) / 2}]
  set axi_trunk_y [expr {$trunk_y + round([setting AXI_TRUNK_OFFSET] * $dbu)}]
  set axi_root [buffer_chain [[$axi_port getNet] getName] clk_axi_trunk \
    [list $axi_x $axi_y $axi_x $axi_trunk_y $x_mid $axi_trunk_y [expr {$x_mid - $quarter}] $axi_trunk_y] all 1]
  puts "cts: axi_clk trunk to $axi_root"
}

# The trunk is placed where it was drawn, then held.
set trunk_cells [get_cells {clk_trunk_* clk_west_* clk_east_* clk_axi_trunk_*}]
detailed_placement
foreach cell $trunk_cells {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the upper tree runs. The builder
# chooses its own clusters: fixed ones of 20 sinks within 30 um spread the
# arrivals over 66 ps on the full-size trial, against 45 ps. Dummy loads are
# off because the builder finds no master for them with two corners loaded
# (CTS-0118). The builder's own non-default rules are off: every clock gate
# roots a tree of its own, so they landed on 685 gated leaf nets in the dense
# southern band, and global route never freed its overflow (run G1). The
# trunk gets a rule of its own below.
set_wire_rc -clock -layer M5

# Clock gates
# The builder put three buffers below every gate and then balanced the
# ungated registers against those subtrees with chains of delay buffers
# (650 ps insertion, 6,680 tree buffers in run C6), while a gate driving its
# registers itself broke the clock slew limit wherever they spread (up to
# 100 um for one queue entry's 16 flops). Each gate's registers are therefore
# split into groups of at most CTS_GATE_DIRECT within tiles of CTS_GATE_SPAN
# um, and every group after the first gets a copy of the gate beside it, on
# the same clock, enable and test enable. All gates then drive their
# registers themselves, one cell below a leaf buffer, and no gated branch
# needs balancing.
set gate_direct [setting CTS_GATE_DIRECT 0]
set gate_span   [expr {round([setting CTS_GATE_SPAN 15] * $dbu)}]
set gate_reach  [setting CTS_GATE_REACH 0]
set clock_nets  [list $west_root $east_root]
if {$axi_root ne ""} {
  lappend clock_nets $axi_root
} elseif {[$block findBTerm axi_clk] ne "NULL"} {
  lappend clock_nets [[[$block findBTerm axi_clk] getNet] getName]
}
if {$gate_direct > 0} {
  set gate_master [[ord::get_db] findMaster [setting CTS_GATE_CELL]]
  if {$gate_master eq "NULL"} {
    fail "no clock gate cell [setting CTS_GATE_CELL]"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue

    # Groups by tile, each cut to at most gate_direct registers. Registers
    # that lie within CTS_GATE_REACH um of each other stay on one gate.
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set box [$gated getTermBBox]
    set reach [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
    set tiles [dict create]
    foreach sink $sinks {
      lassign $sink iterm x y
      if {$reach <= $gate_reach} {
        dict lappend tiles all $sink
      } else {
        dict lappend tiles "[expr {$x / $gate_span}],[expr {$y / $gate_span}]" $sink
      }
    }
    set groups {}
    dict for {tile members} $tiles {
      set members [lsort -integer -index 1 $members]
      for {set first 0} {$first < [llength $members]} {incr first $gate_direct} {
        lappend groups [lrange $members $first [expr {$first + $gate_direct - 1}]]
      }
    }

    # The gate moves to its first group, and a copy serves each other one
    $gate swapMaster $gate_master
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach member $group {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$index == 0} {
        $gate setLocation $x $y
        incr index
        continue
      }
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
      incr copies
    }
  }
  global_connect
  detailed_placement
  puts "cts: [llength $gates] clock gates and $copies copies drive their registers directly"
  set tree_nets [list -clk_nets [join $clock_nets " "]]
} else {
  set tree_nets {}
}

clock_tree_synthesis \
  -root_buf  [setting CTS_ROOT_BUFFER] \
  -buf_list  [setting CTS_BUFFERS] \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none \
  {*}$tree_nets \
  {*}[setting CTS_OPTIONS {}]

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

# Ungated registers
# A register behind a clock gate is clocked one gate delay after a leaf
# buffer, and an ungated one on the same leaf at once (45 ps apart at SS in
# the trial). The ungated registers of each leaf net get one buffer of
# CTS_UNGATED_BUFFER in front of them, so that both kinds hang one cell
# below the leaf.
set ungated_buffer [setting CTS_UNGATED_BUFFER {}]
set ungated_nets 0
if {$ungated_buffer ne ""} {
  set leaf_loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isSequential] || ![string match BUF* [$driver_master getName]]} continue
    if {[string match clk_trunk_* [[$driver getInst] getName]] || [string match clk_axi_trunk_* [[$driver getInst] getName]]} continue
    if {![ungated $net]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend pins [$iterm getInst]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $pins] > 0} {
      lappend leaf_loads [list [$net getName] $pins]
    }
  }
  foreach entry $leaf_loads {
    lassign $entry net_name names
    set pins {}
    set x 0.0
    set y 0.0
    foreach name $names {
      lassign [split $name /] inst pin
      lappend pins [get_pins "[$inst getName]/$pin"]
      lassign [$inst getLocation] px py
      set x [expr {$x + $px / double($dbu) / [llength $names]}]
      set y [expr {$y + $py / double($dbu) / [llength $names]}]
    }
    insert_buffer -buffer_cell $ungated_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name clk_ungated -net_name clk_ungated
    incr ungated_nets
  }
  puts "cts: ungated registers of $ungated_nets leaf nets behind a buffer of their own"
  detailed_placement
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Each register file gets a buffer of its own beside its clock pins, because
# a clock pin of 25 fF on a leaf net would slow its registers. The buffer
# hangs on the tree above the nearest free leaf buffer, one that reaches the
# root through buffers alone, so that the macro is never behind a clock
# gate. It starts on the net that feeds that leaf buffer.

set trunk_names {}
foreach cell $trunk_cells {
  lappend trunk_names [get_name $cell]
}
set leaf_buffers {}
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
  if {!$has_register || ![ungated $net]} continue
  set leaf [$driver getInst]
  if {[[$leaf getMaster] isSequential] || [$leaf getFirstInput] eq "NULL"} continue

  # The nets above the leaf, up to the branch root.
  set ancestors {}
  set parent [[$leaf getFirstInput] getNet]
  while {1} {
    lappend ancestors $parent
    set upper [$parent getFirstOutput]
    if {$upper eq "NULL" || [[[$upper getInst] getMaster] isSequential]} break
    if {[[$upper getInst] getName] in $trunk_names} break
    set parent [[[$upper getInst] getFirstInput] getNet]
  }
  lappend leaf_buffers [list $ancestors {*}[$leaf getLocation]]
}

set macro_buffer [setting CTS_MACRO_BUFFER]
set macros {}
foreach pin $macro_clock_pins {
  lassign $pin inst mterm
  dict lappend macros $inst [$mterm getName]
}
set macro_buffers {}
dict for {inst pins} $macros {
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ancestors ""
  set best_distance 0
  foreach candidate $leaf_buffers {
    lassign $candidate nets cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$ancestors eq "" || $distance < $best_distance} {
      set ancestors $nets
      set best_distance $distance
    }
  }
  if {$ancestors eq ""} {
    fail "no free leaf buffer for [$inst getName]"
  }
  set net [odb::dbNet_create $block clk_macro_[$inst getId]]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_buffer] clk_macro_buffer_[$inst getId]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer getFirstInput] connect [lindex $ancestors 0]
  [$buffer getFirstOutput] connect $net
  foreach name $pins {
    [$inst findITerm $name] connect $net
  }
  lappend macro_buffers [list $buffer $ancestors "[$inst getName]/[lindex $pins 0]"]
}
global_connect
set_dont_touch $trunk_cells
puts "cts: [dict size $macros] register files clocked beside [llength $leaf_buffers] free leaf buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Clock arrival at the register files
# ----------------------------------------------------------------------------

# Port delays refer to the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_constraints [setting SDC_FUNC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners loaded the arrival read is the slow corner's, the larger
# of the two.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

# Each macro buffer moves up to the level of the tree whose arrival, plus
# the buffer's own delay, comes nearest to its target, and delay buffers go
# in front of it while it is still early. Deep trees with many clock gates
# carry delay buffers below their upper levels, so a fixed level can clock a
# macro 150 ps early. The target is CTS_MACRO_LEAD ps ahead of the mean
# register arrival, which helps the read paths and the 50 ps hold at the
# macro inputs. A macro that a port reaches without a register, such as a
# write queue whose enables follow lmwP_ready, is a port register and takes
# the port registers' mean, within which sign-off allows 30 ps.
set port_pins [port_register_clock_pins]
set sum 0.0
set count 0
dict for {name pin} $port_pins {
  if {"clk" in [get_name [get_property $pin clocks]] \
        && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set port_target [expr {$count > 0 ? $sum / $count : [mean_arrival clk]}]
set core_target [expr {[mean_arrival clk] - [setting CTS_MACRO_LEAD]}]
set tolerance   [setting CTS_TOLERANCE]
set targets {}
foreach entry $macro_buffers {
  set pin [lindex $entry 2]
  set macro [file dirname [get_full_name [get_pins $pin]]]
  set target $core_target
  foreach name {rclk wclk} {
    if {[dict exists $port_pins $macro/$name]} {
      set target $port_target
    }
  }
  dict set targets $pin $target
}

set moved 0
foreach entry $macro_buffers {
  lassign $entry buffer ancestors pin
  set target [dict get $targets $pin]
  set own [expr {[get_property [get_pins $pin] arrival_max_rise] - [net_arrival [lindex $ancestors 0]]}]
  set best 0
  set best_error 1e9
  for {set level 0} {$level < [llength $ancestors]} {incr level} {
    set error [expr {abs([net_arrival [lindex $ancestors $level]] + $own - $target)}]
    if {$error < $best_error} {
      set best $level
      set best_error $error
    }
  }
  if {$best > 0} {
    [$buffer getFirstInput] disconnect
    [$buffer getFirstInput] connect [lindex $ancestors $best]
    incr moved
  }
}

set delayed 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set early 0
  foreach entry $macro_buffers {
    lassign $entry buffer ancestors pin
    if {[get_property [get_pins $pin] arrival_max_rise] < [dict get $targets $pin] - $tolerance} {
      set name [$buffer getName]
      insert_buffer -buffer_cell [setting CTS_DELAY_BUFFER] -load_pins [get_pins $name/A] \
        -location [lmap value [$buffer getLocation] {expr {$value / double($dbu)}}] \
        -buffer_name ${name}_delay -net_name ${name}_delay
      incr early
    }
  }
  incr delayed $early
  if {$early == 0} break
}
foreach entry $macro_buffers {
  set pin [lindex $entry 2]
  puts [format "cts: %-50s clocked at %6.1f ps, target %6.1f" $pin \
    [get_property [get_pins $pin] arrival_max_rise] [dict get $targets $pin]]
}
puts "cts: $moved macro buffers moved up, $delayed delay buffers added"
detailed_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates with a tree of their own
# ----------------------------------------------------------------------------

# A gate of more than CTS_GATE_DIRECT registers has a tree below it, which
# clocks its registers two or three buffers after the others. Its clock pin
# moves up the tree above its leaf buffer to the level that brings their
# mean arrival nearest the mean of all registers.
set register_mean [mean_arrival clk]
set gate_sums [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set upper [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$upper getMaster] getName]]} {
      dict lappend gate_sums [$upper getName] [get_property $pin arrival_max_rise]
      break
    }
    if {[[$upper getMaster] isSequential] || [$upper getFirstInput] eq "NULL"} break
    set net [[$upper getFirstInput] getNet]
  }
}
set raised 0
foreach gated_name $clock_nets {
  set gated [$block findNet $gated_name]
  set driver [$gated getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set gate [$driver getInst]
  if {![dict exists $gate_sums [$gate getName]]} continue
  set arrivals [dict get $gate_sums [$gate getName]]
  set count [llength $arrivals]
  set sum [tcl::mathop::+ {*}$arrivals]
  set late [expr {$sum / $count - $register_mean}]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set base [net_arrival $net]
  set best $net
  set best_error [expr {abs($late)}]
  while {1} {
    set upper [$net getFirstOutput]
    if {$upper eq "NULL" || [[[$upper getInst] getMaster] isSequential]} break
    if {[[$upper getInst] getName] in $trunk_names} break
    set net [[[$upper getInst] getFirstInput] getNet]
    set error [expr {abs($late - ($base - [net_arrival $net]))}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr raised
  }
  puts [format "cts: gate %-40s %3d registers %5.1f ps late, %5.1f from the mean after the move" \
    [$gate getName] $count $late $best_error]
}
puts "cts: $raised clock gates moved up the tree"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# AXI clock
# ----------------------------------------------------------------------------

# axi_clk has a small tree of its own at the west end, far shorter than the
# core clock's trunk and trees. Buffers between its pin and its tree bring
# its mean register arrival up to the core clock's, so that the crossings
# need no hold padding.
set axi_port [$block findBTerm axi_clk]
if {$axi_port ne "NULL"} {
  set target [mean_arrival clk]
  set axi_box [$axi_port getBBox]
  set axi_x [expr {max([$axi_box xMax], [$core xMin]) / double($dbu)}]
  set axi_y [expr {([$axi_box yMin] + [$axi_box yMax]) / 2.0 / $dbu}]
  set added 0
  while {1} {
    set arrival [mean_arrival axi_clk]
    puts [format "cts: axi_clk mean arrival %.1f ps against %.1f for clk" $arrival $target]
    if {$arrival >= $target - $tolerance || $added >= 40} break
    insert_buffer -buffer_cell [setting CTS_DELAY_BUFFER] -net [[$axi_port getNet] getName] \
      -location [list $axi_x $axi_y] -buffer_name clk_axi_delay -net_name clk_axi_delay
    incr added
    estimate_parasitics -placement
  }
  puts "cts: $added delay buffers ahead of the axi_clk tree"
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The local trees spread the port registers of both pipes over about 60 ps,
# and sign-off allows 30 ps around their mean. The early ones on each leaf
# net get a delay buffer of their own in front of their clock pins, round by
# round, until none is more than CTS_PORT_WINDOW ps ahead of the mean. The
# tree builder ignores clock latencies set on pins, so this is done here.
set window [setting CTS_PORT_WINDOW]
set port_pins [port_register_clock_pins]
set delayed 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals {}
  dict for {name pin} $port_pins {
    if {"clk" in [get_name [get_property $pin clocks]]} {
      dict set arrivals $name [get_property $pin arrival_max_rise]
    }
  }
  set sum 0.0
  foreach arrival [dict values $arrivals] {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set early {}
  dict for {name arrival} $arrivals {
    if {$arrival < $mean - $window} {
      set net [get_name [get_nets -of_objects [dict get $port_pins $name]]]
      dict lappend early $net [dict get $port_pins $name]
    }
  }
  puts [format "cts: port registers round %d, mean %.1f ps, %d early on %d leaf nets" \
    $round $mean [llength [concat {*}[dict values $early]]] [dict size $early]]
  if {[dict size $early] == 0} break
  dict for {net pins} $early {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px / double($dbu) / [llength $pins]}]
      set y [expr {$y + $py / double($dbu) / [llength $pins]}]
    }
    insert_buffer -buffer_cell [setting CTS_DELAY_BUFFER] -load_pins $pins -location [list $x $y] \
      -buffer_name clk_port_delay -net_name clk_port_delay
    incr delayed
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $delayed delay buffers in front of early port registers"
global_connect
estimate_parasitics -placement

# Tree figures
set tree_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict incr tree_cells [[[$driver getInst] getMaster] getName]
  }
}
dict for {master count} $tree_cells {
  puts [format "tree: %-24s %6d" $master $count]
}
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "tree: clk at %d registers, mean %.1f ps, min %.1f, 5%% %.1f, 95%% %.1f, max %.1f" $count \
  [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $arrivals 0] \
  [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end]]
stage_figures 4_cts_tree
save_stage 4_cts_tree
