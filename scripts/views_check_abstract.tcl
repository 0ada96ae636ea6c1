# ============================================================================
# views_check_abstract.tcl : read-back of the LEF abstract in OpenROAD
# ============================================================================

set lef     $env(CHECK_LEF)
set top     $env(TOP)
set width   385.560
set height  96.390

read_lef $env(TECH_LEF)
read_lef $lef

proc result {ok item text} {
  puts [format "%s %-22s %s" [expr {$ok ? "pass" : "fail"}] $item $text]
}

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  result 0 lef_macro "$lef defines no macro $top"
  puts done
  exit
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set x_size [expr {[$master getWidth] / double($dbu)}]
set y_size [expr {[$master getHeight] / double($dbu)}]
result [expr {abs($x_size - $width) < 0.001 && abs($y_size - $height) < 0.001 && [$master getType] eq "BLOCK"}] \
  lef_outline [format "%s %.3f x %.3f um" [$master getType] $x_size $y_size]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Side and layer of each group, and its count by pipe half.
proc expected_side {name} {
  if {[regexp {^(lmw|lmr)[01]_} $name]} { return north }
  if {[regexp {^(enq|deq)[01]_} $name]} { return south }
  return west
}
set layer_of {north M5 south M5 west M4}
set expected_count {north 326 south 110 west 127}

set count {north 0 south 0 west 0}
set faults {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  set side [expected_side $name]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box yMax] == [$master getHeight]} { lappend edges north }
  if {[$box yMin] == 0}                   { lappend edges south }
  if {[$box xMin] == 0}                   { lappend edges west }
  if {[$box xMax] == [$master getWidth]}  { lappend edges east }
  if {$side ni $edges || $layer ne [dict get $layer_of $side]} {
    lappend faults "$name on $layer at edge [join $edges /], not $side on [dict get $layer_of $side]"
    continue
  }
  # Each pipe's pins lie over its own half.
  if {[regexp {^[a-z]+([01])_} $name -> pipe] && $side ne "west"} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {($middle < [$master getWidth] / 2.0) != ($pipe == 0)} {
      lappend faults "$name lies over the other pipe's half"
      continue
    }
  }
  dict incr count $side
}
foreach side {north south west} {
  set found [dict get $count $side]
  set wanted [dict get $expected_count $side]
  result [expr {$found == $wanted}] lef_pins_$side "$found pins on [dict get $layer_of $side] (expected $wanted)"
}
result [expr {[llength $faults] == 0}] lef_pin_shapes \
  "[llength $faults] pins misplaced[expr {[llength $faults] ? ", first: [lindex $faults 0]" : ""}]"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    result 0 lef_supply_$name "no $type pin $name"
    continue
  }
  set mterm [dict get $supplies $name]
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  result [expr {[$mterm getSigType] eq $type && [dict keys $layers] eq "M9" && $shapes > 0}] \
    lef_supply_$name "[$mterm getSigType], $shapes shapes on [dict keys $layers]"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# M1 to M7 must be blocked over at least the core, M8 must carry the grid's
# straps, and M9 holds only the supply pins.
set covered {}
set straps 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M8"} {
    incr straps
  } else {
    set area [expr {[$box getDX] / double($dbu) * [$box getDY] / double($dbu)}]
    dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
  }
}
set core_area [expr {376.920 * 94.230}]
set short {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer] || [dict get $covered $layer] < $core_area} {
    lappend short $layer
  }
}
result [expr {[llength $short] == 0}] lef_obstructions_M1_M7 \
  "[expr {7 - [llength $short]}] of 7 layers blocked over the core[expr {[llength $short] ? ", not $short" : ""}]"
result [expr {$straps > 0 && ![dict exists $covered M9]}] lef_obstructions_M8_M9 \
  "$straps M8 straps, [expr {[dict exists $covered M9] ? "M9 blocked" : "M9 free for the supply pins"}]"

puts done
