# ============================================================================
# clock_sizes.tcl : larger clock buffers for register clock pins over the limit
# ============================================================================

# Clock buffers whose register clock pins are over the clock-path limit of
# the func SDC at SS (ECO_CLOCK_SLEW ps) take a buffer of their threshold
# with at least twice their drive: repair_design leaves the tree alone,
# and the swap stage can only change a threshold, which took
# u_pipe0.u_dec.head_hot[109]/CLK from 100.7 ps at SS to 81.2 ps at TT
# against 60 (runs X4, V10). Clock gates keep their size. The limit is in
# ps; returns the number of buffers resized. A probe session on G20's
# global route with a limit of 38 ps took five BUFx4 to BUFx8 and left
# the clock gates and the macros' BUFx16f, which have no larger size.
proc upsize_clock_drivers {limit} {
  set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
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
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      puts "eco: clock driver $name ($master) is not a buffer of the list, left as it is"
      continue
    }
    regexp {x([0-9]+)} $size -> drive
    set larger ""
    foreach candidate $clock_sizes {
      regexp {x([0-9]+)} $candidate -> candidate_drive
      if {$candidate_drive < 2 * $drive} continue
      set cell [get_lib_cells -quiet */${candidate}_ASAP7_75t_$vt]
      if {[llength $cell] > 0 && "${candidate}_ASAP7_75t_$vt" ni $::kit_dont_use} {
        set larger [lindex $cell 0]
        break
      }
    }
    if {$larger eq ""} {
      puts "eco: clock driver $name ($master) has no larger buffer, left as it is"
      continue
    }
    replace_cell [get_cells $name] $larger
    incr resized
    puts "eco: clock driver $name from $master to [get_name $larger]"
  }
  return $resized
}
