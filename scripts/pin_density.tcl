# ============================================================================
# pin_density.tcl : signal pins and cell cover per tile of a placed stage
# ============================================================================

# The detailed router's markers follow the signal pins per um2 of a tile,
# not its cell cover (closure record, section 5). This script counts, for
# each tile of PIN_TILE um, the signal pins of standard cells (power and
# ground pins left out) and the standard cells' area, and writes one line a
# tile, and a summary of the densest tiles, so that a placement can be
# judged before it is routed.
#
# Environment: PIN_DB (database), PIN_OUT (CSV), PIN_TILE (um).

foreach name {PIN_DB PIN_OUT PIN_TILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not given"
    exit 1
  }
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr {round($::env(PIN_TILE) * $dbu)}]
set die   [$block getDieArea]
set nx    [expr {int(ceil(double([$die xMax]) / $tile))}]
set ny    [expr {int(ceil(double([$die yMax]) / $tile))}]

set pins  [dict create]
set cover [dict create]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set n 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    incr n
  }
  lassign [$inst getLocation] x y
  set cx [expr {($x + [$master getWidth] / 2) / $tile}]
  set cy [expr {($y + [$master getHeight] / 2) / $tile}]
  dict incr pins "$cx $cy" $n
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $cover "$cx $cy"]} {
    dict set cover "$cx $cy" [expr {[dict get $cover "$cx $cy"] + $area}]
  } else {
    dict set cover "$cx $cy" $area
  }
  incr counted
}
if {$counted == 0} {
  puts "ERROR: no placed standard cell in $::env(PIN_DB)"
  exit 1
}

set tile_area [expr {double($tile) * $tile / $dbu / $dbu}]
set rows {}
set out [open $::env(PIN_OUT) w]
puts $out "x_um,y_um,signal_pins,pins_per_um2,cell_cover"
dict for {key n} $pins {
  lassign $key cx cy
  set density [expr {$n / $tile_area}]
  set cov [expr {[dict get $cover $key] / $tile_area}]
  puts $out [format "%.2f,%.2f,%d,%.2f,%.3f" [expr {$cx * $tile / double($dbu)}] \
    [expr {$cy * $tile / double($dbu)}] $n $density $cov]
  lappend rows [list $density $cov $cx $cy]
}
close $out
set rows [lsort -real -decreasing -index 0 $rows]
set total [llength $rows]
puts [format "pin_density: %d cells in %d tiles of %s um" $counted $total $::env(PIN_TILE)]
foreach q {0 0.01 0.05 0.5} {
  set row [lindex $rows [expr {int($q * ($total - 1))}]]
  puts [format "pin_density: top %4.1f%% tile %.1f pins/um2 at %.0f%% cover (x %.0f, y %.0f um)" \
    [expr {$q * 100}] [lindex $row 0] [expr {[lindex $row 1] * 100}] \
    [expr {[lindex $row 2] * $tile / double($dbu)}] [expr {[lindex $row 3] * $tile / double($dbu)}]]
}
set hot 0
foreach row $rows { if {[lindex $row 0] > 16.0} { incr hot } }
puts "pin_density: $hot tiles over 16 pins/um2"
