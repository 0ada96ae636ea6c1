# ============================================================================
# congestion_map.tcl : route-guide demand per tile of a globally routed stage
# ============================================================================

# The global router's heat map is drawn only in the GUI, whose image export
# fails on this machine (GUI-0078), so the map is made from the route guides
# that global_route stores in the database. Each guide on a routing layer
# counts one track along its length in the layer's direction; a tile's usage
# on a layer is that length over the tile's tracks times its length, less
# the share that the flow holds back on the layer (GRT_ADJUSTMENT). Guides
# one global-route cell long (pin and via patches) are left out, and
# blockages over the macros are not taken off the capacity, so the figures
# approximate the router's own usage but are not the same measure.
#
# Environment: MAP_DB (database), MAP_OUT (CSV), MAP_TILE (um),
# GRT_ADJUSTMENT (pairs of layer and share), SIGNAL_LAYERS (M2-M7).

proc env_or_fail {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not given"
    exit 1
  }
  return $::env($name)
}

set db_file [env_or_fail MAP_DB]
set out     [env_or_fail MAP_OUT]
set tile_um [env_or_fail MAP_TILE]
set adjust  [env_or_fail GRT_ADJUSTMENT]
lassign [split [env_or_fail SIGNAL_LAYERS] -] first last

read_db $db_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr {round($tile_um * $dbu)}]
set die   [$block getDieArea]
set nx    [expr {int(ceil(double([$die xMax]) / $tile))}]
set ny    [expr {int(ceil(double([$die yMax]) / $tile))}]

set share [dict create]
foreach {layer value} $adjust {
  dict set share $layer $value
}

# Routing layers from the first signal layer to the last
set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $first} { set inside 1 }
  if {$inside} { lappend layers [$layer getName] }
  if {[$layer getName] eq $last} break
}
if {[llength $layers] == 0 || [lindex $layers end] ne $last} {
  puts "ERROR: no routing layers $first to $last"
  exit 1
}

foreach name $layers {
  set layer [$tech findLayer $name]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pitch($name) [$layer getPitch]
  if {![dict exists $share $name]} {
    puts "ERROR: GRT_ADJUSTMENT gives no share for $name"
    exit 1
  }
}

# Length of guide in each tile along the layer's direction, in dbu
set grid  [$block getGCellGrid]
set xs    [$grid getGridX]
if {[llength $xs] < 2} {
  puts "ERROR: $db_file has no global-route cell grid"
  exit 1
}
set gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
array set used {}
set guides 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists horizontal($name)]} continue
    incr guides
    set box [$guide getBox]
    set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
    # A guide of one global-route cell along its layer is a pin or via
    # patch, not a wire: it is left out.
    if {($horizontal($name) ? $x1 - $x0 : $y1 - $y0) <= $gcell} {
      incr patches
      continue
    }
    if {$horizontal($name)} {
      set j [expr {min($ny - 1, (($y0 + $y1) / 2) / $tile)}]
      for {set i [expr {$x0 / $tile}]} {$i <= min($nx - 1, ($x1 - 1) / $tile)} {incr i} {
        set len [expr {min($x1, ($i + 1) * $tile) - max($x0, $i * $tile)}]
        set key $name,$i,$j
        if {[info exists used($key)]} { set used($key) [expr {$used($key) + $len}] } else { set used($key) $len }
      }
    } else {
      set i [expr {min($nx - 1, (($x0 + $x1) / 2) / $tile)}]
      for {set j [expr {$y0 / $tile}]} {$j <= min($ny - 1, ($y1 - 1) / $tile)} {incr j} {
        set len [expr {min($y1, ($j + 1) * $tile) - max($y0, $j * $tile)}]
        set key $name,$i,$j
        if {[info exists used($key)]} { set used($key) [expr {$used($key) + $len}] } else { set used($key) $len }
      }
    }
  }
}
if {$guides == 0} {
  puts "ERROR: $db_file holds no route guides"
  exit 1
}

set f [open $out w]
puts $f "# route-guide usage per tile of $tile_um um: tile x, tile y, then one share per layer ([join $layers { }])"
puts $f "x,y,[join $layers ,]"
for {set j 0} {$j < $ny} {incr j} {
  for {set i 0} {$i < $nx} {incr i} {
    set row [list $i $j]
    foreach name $layers {
      set capacity [expr {double($tile) / $pitch($name) * $tile * (1.0 - [dict get $share $name])}]
      set len [expr {[info exists used($name,$i,$j)] ? $used($name,$i,$j) : 0}]
      lappend row [format %.3f [expr {$len / $capacity}]]
    }
    puts $f [join $row ,]
  }
}
close $f
puts "congestion map: $guides guides ($patches one-cell patches left out) on [join $layers { }], $nx x $ny tiles of $tile_um um, $out"
