# ============================================================================
# slvt.tcl : hold SLVT logic at its share of instances
# ============================================================================

# Source after build/kit/cells.tcl, and call kit_hold_slvt_cap after every
# repair that may swap cells to SLVT. Over the cap, the SLVT cells with the
# most setup slack go back to their LVT twins, which have the same footprint,
# so placement stays legal. Once the cap is reached, SLVT is barred from
# later repairs.
proc kit_hold_slvt_cap {} {
  global kit_slvt_cap

  set total 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }

  set allowed [expr {int(floor($kit_slvt_cap * $total))}]
  set excess [expr {[llength $slvt] - $allowed}]
  if {$excess < 0} {
    puts [format "slvt: %d of %d instances (%.1f%%), under the cap" \
      [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}]]
    return
  }

  set ranked {}
  foreach inst $slvt {
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack [$inst getName] [[$inst getMaster] getName]]
  }

  set swapped 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    lassign $entry slack name master
    set twin [get_lib_cells -quiet */[regsub {_SL$} $master _L]]
    if {$twin eq ""} {
      error "slvt: no LVT twin for $master"
    }
    replace_cell [get_cells $name] $twin
    incr swapped
  }

  set_dont_use [get_lib_cells -quiet *_ASAP7_75t_SL]
  puts "slvt: cap of $allowed reached, $swapped instances back to LVT, SLVT barred from now on"
}
