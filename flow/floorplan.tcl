# ============================================================================
# floorplan.tcl : scan swap, outline, macro row, pins and taps
# ============================================================================

source [file join [file dirname [info script]] lib pnr.tcl]

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

read_kit_lefs
read_kit_libs
read_verilog [need_file [setting NETLIST]]
link_design [setting TOP]
apply_dont_use
read_constraints [setting SDC_FUNC]

source [file join [file dirname [info script]] scan_swap.tcl]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Utilization is the scan netlist's cell area plus the macro area over the
# core area. The core is a 4:1 strip a whole number of rows tall, and the
# die margins keep the same ratio (4 um at the sides for each um at the top).
# The row count follows the netlist until CORE_ROWS fixes it at RTL freeze.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set site       ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite [setting PLACE_SITE]] ne "NULL"} {
    set site [$lib findSite [setting PLACE_SITE]]
    break
  }
}
if {$site eq ""} {
  fail "site [setting PLACE_SITE] is in no library"
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [setting CORE_UTILIZATION]
set aspect      [setting CORE_ASPECT]
set rows        [setting CORE_ROWS ""]
if {$rows eq ""} {
  set rows [expr {round(sqrt(($cell_area + $macro_area) / $utilization / $aspect) / $row_height)}]
}
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$aspect * $core_height}]
set margin_y    [expr {[setting CORE_MARGIN_ROWS] * $row_height}]
set margin_x    [expr {$aspect * $margin_y}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts "outline:"
puts [format "  scan netlist cell area   %9.1f um2" $cell_area]
puts [format "  macro area               %9.1f um2" $macro_area]
puts [format "  core                     %9.3f x %7.3f um (%d rows)" $core_width $core_height $rows]
puts [format "  die                      %9.3f x %7.3f um" $die_width $die_height]
puts [format "  utilization              %9.2f %%" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The figures behind the outline travel with the database for the checks.
odb::dbDoubleProperty_create $block floorplan_cell_area  $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      [setting PLACE_SITE]
source [need_file [setting TRACKS_TCL]]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# One row of macros, top edges 14 um below the north core edge. Reading west
# to east, pipe 0 holds five groups, each facing a channel of cells:
#   dequeue state  | queue-state channel  | enqueue state
#   slot A bank 0  | refill channel 0     | slot B bank 0
#   tail bank 0    | encoder channel      | tail bank 1
#   slot A bank 1  | refill channel 1     | slot B bank 1
#   write queue    | centre channel, shared with pipe 1
# The encoder sits in the middle because E3 writes the tail table, the
# enqueue-state copy, both slot banks and the write queue. Macro pins are on
# the west edge in R0, so MY faces a macro east. Pipe 1 mirrors pipe 0 about
# the centre line, and the register block takes the west end.
set halo_x     [setting MACRO_HALO_X]
set halo_y     [setting MACRO_HALO_Y]
set back_gap   [expr {2 * $halo_x}]
set core_lx    $margin_x
set core_ux    [expr {$margin_x + $core_width}]
set core_uy    [expr {$margin_y + $core_height}]
set row_top    [expr {$core_uy - [setting MACRO_ROW_DROP]}]

#   role       pattern inside a pipe       pins
set columns {
  deq_state    [setting ROLE_DEQ_STATE]    east
  channel      qst                         -
  enq_state    [setting ROLE_ENQ_STATE]    west
  gap          -                           -
  slot_a0      [setting ROLE_SLOT_A0]      east
  channel      refill0                     -
  slot_b0      [setting ROLE_SLOT_B0]      west
  gap          -                           -
  tail0        [setting ROLE_TAIL0]        east
  channel      encoder                     -
  tail1        [setting ROLE_TAIL1]        west
  gap          -                           -
  slot_a1      [setting ROLE_SLOT_A1]      east
  channel      refill1                     -
  slot_b1      [setting ROLE_SLOT_B1]      west
  gap          -                           -
  write_queue  [setting ROLE_WRITE_QUEUE]  east
  channel      centre                      -
}
set columns [subst $columns]

proc find_macros_of {pipe pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$pipe*" [$inst getName]] \
          && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Channel width: what the half leaves after macros and back-to-back gaps,
# shared equally by the five channels and the end of the strip.
set macro_width 0.0
set channels    1
set gaps        0
foreach {role pattern pins} $columns {
  switch $role {
    channel { incr channels }
    gap     { incr gaps }
    default {
      set inst  [lindex [find_macros_of [setting PIPE0] $pattern] 0]
      if {$inst eq ""} {
        fail "no macro of role $role matches $pattern in [setting PIPE0]"
      }
      set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
  }
}
set half_width    [expr {$core_width / 2.0}]
set channel_width [expr {($half_width - $macro_width - $gaps * $back_gap) / $channels}]
puts [format "macro row: %.3f um of macros and %d channels of %.3f um in each half" \
        $macro_width $channels $channel_width]
if {$channel_width < 4 * $halo_x} {
  fail "channels of $channel_width um are too narrow"
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Walk the west half and place each pipe 0 macro with its pipe 1 mirror.
set cursor    $channel_width
set placed    0
set centres   {}
foreach {role pattern pins} $columns {
  if {$role eq "channel"} {
    dict set centres $pattern [expr {$core_lx + $cursor + $channel_width / 2.0}]
    set cursor [expr {$cursor + $channel_width}]
    continue
  }
  if {$role eq "gap"} {
    set cursor [expr {$cursor + $back_gap}]
    continue
  }

  set west   [find_macros_of [setting PIPE0] $pattern]
  set east   [find_macros_of [setting PIPE1] $pattern]
  if {[llength $west] != [llength $east] || [llength $west] == 0} {
    fail "role $role: [llength $west] macros in pipe 0 and [llength $east] in pipe 1"
  }
  set width  [expr {[[[lindex $west 0] getMaster] getWidth] / double($dbu)}]
  set x      [expr {$core_lx + [snap $cursor $site_width]}]
  set x_east [expr {$core_ux - ($x - $core_lx) - $width}]
  set orient [expr {$pins eq "east" ? "MY" : "R0"}]
  set mirror [expr {$pins eq "east" ? "R0" : "MY"}]

  # Macros of one role stack downwards from the row top, MACRO_STACK_GAP
  # apart: where they abut, the upper macro's grid reaches its neighbour's top
  # M4 supply bar on a 12 nm sliver, where pdngen can place no via (PDN-0110).
  set top $row_top
  foreach inst_west $west inst_east $east {
    set height [expr {[[$inst_west getMaster] getHeight] / double($dbu)}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst_west getName] -location [list $x $y] -orientation $orient
    place_macro -macro_name [$inst_east getName] -location [list $x_east $y] -orientation $mirror
    set top [expr {$y - [setting MACRO_STACK_GAP]}]
    incr placed 2
  }
  set cursor [expr {$cursor + $width}]
}
dict set centres end [expr {$core_lx + $channel_width / 2.0}]
if {$placed != [setting MACRO_COUNT]} {
  fail "$placed macros placed, [setting MACRO_COUNT] expected"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    fail "macro [$inst getName] matches no role"
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop a halo short of each macro. Every row piece, however short,
# starts and ends with a tap, and long rows get one every TAP_DISTANCE.
tapcell \
  -distance       [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL] \
  -endcap_master  [setting TAP_CELL] \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Link ports run along the north edge and enqueue and dequeue along the
# south edge, each over its own pipe's half. Within a half, each group lies
# over the macros that its data comes from or goes to: lmr and deq over the
# state and slot groups, lmw and enq over the encoder and write queue. Pipe 1
# takes the mirror position of each bit.
set pin_length [setting PIN_LENGTH]
set h_layer    [setting PIN_LAYER_H]
set v_layer    [setting PIN_LAYER_V]
set die_uy     $die_height

proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

proc track {value layer axis} {
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set grid  [[[ord::get_db_block] findTrackGrid [$tech findLayer $layer]] getGrid[string toupper $axis]]
  set best  [lindex $grid 0]
  set point [expr {round($value * $dbu)}]
  foreach line $grid {
    if {abs($line - $point) < abs($best - $point)} {
      set best $line
    }
  }
  return [expr {$best / double($dbu)}]
}

proc place_row {names from to edge} {
  global pin_length h_layer v_layer die_uy
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    if {$edge eq "north" || $edge eq "south"} {
      set x [track $along $v_layer x]
      set y [expr {$edge eq "north" ? $die_uy - $pin_length / 2.0 : $pin_length / 2.0}]
      place_pin -pin_name $name -layer $v_layer -location [list $x $y] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    } else {
      set y [track $along $h_layer y]
      place_pin -pin_name $name -layer $h_layer -location [list [expr {$pin_length / 2.0}] $y] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary
    }
    incr i
  }
}

proc mirror_x {x} {
  global core_lx core_ux
  return [expr {$core_lx + $core_ux - $x}]
}

set x_qst     [dict get $centres qst]
set x_encoder [dict get $centres encoder]
set x_centre  [expr {($core_lx + $core_ux) / 2.0}]
set x_inner   [expr {$x_centre - 1.0}]

foreach pipe {0 1} {
  set lmr [concat [port_bits lmr${pipe}_valid] [port_bits lmr${pipe}_addr*] [port_bits lmr${pipe}_word*]]
  set lmw [concat [port_bits lmw${pipe}_valid] [port_bits lmw${pipe}_ready] \
             [port_bits lmw${pipe}_addr*] [port_bits lmw${pipe}_word*]]
  set deq [concat [port_bits deq${pipe}_valid] [port_bits deq${pipe}_ready] [port_bits deq${pipe}_queue*] \
             [port_bits deq${pipe}_rsp*]]
  set enq [concat [port_bits enq${pipe}_*]]
  if {$pipe == 0} {
    place_row $lmr $x_qst $x_encoder north
    place_row $lmw $x_encoder $x_inner north
    place_row $deq $x_qst $x_encoder south
    place_row $enq $x_encoder $x_inner south
  } else {
    place_row [lreverse $lmr] [mirror_x $x_encoder] [mirror_x $x_qst] north
    place_row [lreverse $lmw] [mirror_x $x_inner] [mirror_x $x_encoder] north
    place_row [lreverse $deq] [mirror_x $x_encoder] [mirror_x $x_qst] south
    place_row [lreverse $enq] [mirror_x $x_inner] [mirror_x $x_encoder] south
  }
}

# West edge, south to north: AXI4-Lite over the southern band beside the
# register block, then resets, scan and the clocks level with the macro row,
# where the clock trunk starts.
set macro_bottom $row_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set axi   [port_bits s_axi_*]
set scan  [concat [port_bits scan_in*] [port_bits scan_out*]]
set clock [list axi_rst_n rst_n scan_en axi_clk clk]
place_row $axi   [expr {$margin_y + 1.0}] [expr {$macro_bottom - 2.0}] west
place_row $scan  [expr {$macro_bottom}] [expr {$macro_bottom + 16.0}] west
place_row $clock [expr {$macro_bottom + 16.0}] [expr {$row_top}] west

set loose {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  fail "[llength $loose] ports have no place, first [lindex $loose 0]"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

check_macros
report_design_area
save_stage 1_floorplan
