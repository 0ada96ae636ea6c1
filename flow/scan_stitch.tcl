# ============================================================================
# scan_stitch.tcl : eight balanced scan chains ordered by location
# ============================================================================

# Chains are bands of the strip, counted from the south, each holding an
# equal share of the flops. A chain leaves its scan_in on the west edge, runs
# east through the southern half of its band and returns west through the
# northern half to its scan_out. The axi_clk flops open the chain of the band
# that holds their median flop, and hand over to the clk flops through a
# lock-up latch.
# Scan flops have only QN, so every stage inverts.

set block  [ord::get_db_block]
set chains [setting SCAN_CHAINS]

# ----------------------------------------------------------------------------
# Clock domain of each flop
# ----------------------------------------------------------------------------

# Follow the clock pin's net back through clock gates and buffers to a port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne "clk" && $root ne "axi_clk"} {
      fail "flop [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  fail "only $total scan flops"
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

set by_height [lsort -integer -index 3 $flops]
set share     [expr {$total / $chains}]
set extra     [expr {$total % $chains}]

# The AXI chain is the band of the median axi_clk flop.
set axi_flops {}
set core_flops {}
set rank 0
set axi_ranks {}
foreach flop $by_height {
  if {[lindex $flop 1] eq "axi_clk"} {
    lappend axi_flops $flop
    lappend axi_ranks $rank
  } else {
    lappend core_flops $flop
  }
  incr rank
}
set axi_chain -1
if {[llength $axi_flops] > 0} {
  set median [lindex $axi_ranks [expr {[llength $axi_ranks] / 2}]]
  set axi_chain [expr {min($chains - 1, $median / ($share + 1))}]
}

set next 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$share + ($chain < $extra ? 1 : 0)}]
  if {$chain == $axi_chain} {
    set size [expr {$size - [llength $axi_flops]}]
  }
  set members($chain) [lrange $core_flops $next [expr {$next + $size - 1}]]
  set next [expr {$next + $size}]
}

# ----------------------------------------------------------------------------
# Order inside a chain
# ----------------------------------------------------------------------------

# Columns 3 um wide, read upwards and downwards in turn.
proc serpentine {flops direction} {
  set column_width [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    set column [expr {[lindex $flop 2] / $column_width}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set y [lindex $flop 3]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc chain_order {flops} {
  set flops [lsort -integer -index 3 $flops]
  set half  [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] east] \
                 [serpentine [lrange $flops $half end] west]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low, through buffers or straight from the
# tie cell. A net left without loads goes with its driver, back to the tie.
proc release_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
  } elseif {[string match BUF* $master]} {
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    release_net $upstream
  } else {
    fail "a scan output is driven by $master, not by a tie"
  }
}

proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    release_net $old
  }
  $bterm connect $net
}

set lockup_master [[ord::get_db] findMaster [setting SCAN_LOCKUP_CELL]]
if {$lockup_master eq "NULL"} {
  fail "no lock-up cell [setting SCAN_LOCKUP_CELL]"
}
set sync_pattern [setting SYNC_FIRST_STAGE]
set sizes {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [chain_order $members($chain)]
  if {$chain == $axi_chain} {
    set order [concat [serpentine $axi_flops east] $order]
  }

  # The last flop drives scan_out, which must not follow a synchronizer's
  # first stage; it changes places with the flop before it.
  set last [lindex $order end 0]
  if {[string match $sync_pattern [$last getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set source [port_net "scan_in\[$chain\]"]
  set domain [lindex $order 0 1]
  foreach flop $order {
    lassign $flop inst root
    if {$root ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $latch_out
      lassign [[lindex $previous 0] getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set source $latch_out
      set domain $root
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [output_net $inst QN]
    set previous $flop
  }
  drive_port "scan_out\[$chain\]" $source
  lappend sizes [llength $order]
}

puts "scan chains: [llength $sizes] chains of [join $sizes {, }] flops, axi_clk flops open chain $axi_chain"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

buffer_tree scan_en [setting SCAN_ENABLE_BUFFER] [setting SCAN_ENABLE_FANOUT] scan_en_waiting
