# ============================================================================
# wires.tcl : a stage that must keep every wire checks that it did
# ============================================================================

# The signal and clock nets of a block that have a wire.
proc routed_net_names {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Stops the session when a net of the list has lost its wire (or is gone).
# The threshold-swap stage once left 1,920 nets without wires (run X2).
proc check_wires_kept {block names} {
  set lost {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend lost $name
    }
  }
  puts [format "figure %-20s %d" nets_without_wire [llength $lost]]
  if {[llength $lost] > 0} {
    fail "[llength $lost] of [llength $names] nets lost their wires, first: [lrange $lost 0 4]"
  }
}
