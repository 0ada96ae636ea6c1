# ============================================================================
# clock_sizes.tcl : larger clock drivers for register clock pins over the limit
# ============================================================================

# Clock buffers and clock gates whose register clock pins are over the
# clock-path limit at SS (ECO_CLOCK_SLEW ps) take a cell of their kind and
# threshold with at least twice their drive, or the largest of the kind
# where none is: repair_design leaves the tree alone, and the swap stage can
# only change a threshold, which took u_pipe0.u_dec.head_hot[109]/CLK from
# 100.7 ps at SS to 81.2 ps at TT against 60 (runs X4, V10). The limit is in
# ps; returns the number of drivers resized. A probe session on G20's
# global route with a limit of 38 ps took five BUFx4 to BUFx8 and left the
# macros' BUFx16f, which have no larger size. The ECO of run H7 found the
# clock gate of u_pipe1.u_dec.entries_of[77] (ICGx4) at 83.3 ps at SS and
# left it, as gates then kept their size; ICGx8DC has twice its drive on
# twice its width.
proc upsize_clock_drivers {limit} {
  set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  set gate_sizes  {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
  set clock_drivers {}
  set resized 0
  foreach pin [all_registers -clock_pins] {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    if {$slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    set driver ""
    foreach out [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_cells -of_objects $out]
    }
    puts [format "eco: clock pin %s %.1f ps at SS, over %s ps, driven by %s" [get_full_name $pin] $slew $limit \
      [expr {$driver eq "" ? "a port" : "[get_full_name $driver] ([get_property $driver ref_name])"}]]
    if {$driver ne "" && [get_full_name $driver] ni $clock_drivers} {
      lappend clock_drivers [get_full_name $driver]
    }
  }
  foreach name $clock_drivers {
    set master [get_property [get_cells $name] ref_name]
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      set sizes $clock_sizes
    } elseif {[regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      set sizes $gate_sizes
    } else {
      puts "eco: clock driver $name ($master) is neither a buffer nor a gate of the lists, left as it is"
      continue
    }
    set drive [cell_drive $size]
    set larger ""
    set largest ""
    foreach candidate $sizes {
      set candidate_drive [cell_drive $candidate]
      if {$candidate_drive <= $drive} continue
      set cell [get_lib_cells -quiet */${candidate}_ASAP7_75t_$vt]
      if {[llength $cell] == 0 || "${candidate}_ASAP7_75t_$vt" in $::kit_dont_use} continue
      set largest [lindex $cell 0]
      if {$larger eq "" && $candidate_drive >= 2 * $drive} {
        set larger $largest
      }
    }
    if {$larger eq ""} {
      set larger $largest
    }
    if {$larger eq ""} {
      puts "eco: clock driver $name ($master) has no larger cell, left as it is"
      continue
    }
    replace_cell [get_cells $name] $larger
    incr resized
    puts "eco: clock driver $name from $master to [get_name $larger]"
  }
  return $resized
}

# The drive of a kit cell name's size field: BUFx12f 12, ICGx2p67DC 2.67.
proc cell_drive {size} {
  if {![regexp {x([0-9]+)(?:p([0-9]+))?} $size -> whole fraction]} {
    error "cell_drive: no drive in $size"
  }
  if {$fraction eq ""} {
    return $whole
  }
  return [expr {$whole + double("0.$fraction")}]
}
