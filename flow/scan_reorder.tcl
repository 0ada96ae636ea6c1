# ============================================================================
# scan_reorder.tcl : scan chains regrouped by clock leaf after the tree
# ============================================================================

# Chains stitched by location before the tree cross from one leaf net to
# another at almost every flop, and each such hop is a hold check across the
# two leaves' unshared clock paths, derated 5% early and late (7,141 scan
# inputs fail hold at FF on the tree of run C6, most by under 10 ps). Each
# chain is cut into windows of SCAN_REORDER_WINDOW consecutive flops, and
# inside a window the flops of one leaf net are made to follow each other.
# Regrouping whole chains at once made the scan wiring 13 times longer.
# Chain membership, the ends and the lock-up latches stay as they are.

set block [ord::get_db_block]

# The repairs may resize a lock-up latch (DLLx1 to DLLx2) or change its
# threshold voltage: a latch of the lock-up cell's family is a lock-up.
proc cell_family {name} {
  regsub {x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$} $name {} family
  return $family
}

proc is_lockup {inst} {
  return [expr {[cell_family [[$inst getMaster] getName]] eq [cell_family [setting SCAN_LOCKUP_CELL]]}]
}

# Scan elements and their outputs
proc scan_element {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $name]} {
    return [list SI QN]
  }
  if {[is_lockup $inst]} {
    return [list D Q]
  }
  return {}
}

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

# From a scan input, back through buffers to the element or port that
# drives it. The attach point is the pin on the first net, counted from the
# input, that carries other loads too; moving it moves only this input.
proc scan_source {pin} {
  set attach $pin
  set shared 0
  set net [$pin getNet]
  while {1} {
    if {$net eq "NULL"} {
      fail "a scan input has no net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $attach]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "net [$net getName] on a scan path has no driver"
    }
    set inst [$driver getInst]
    if {[llength [scan_element $inst]] > 0} {
      return [list element $inst $attach]
    }
    if {![is_buffer $inst]} {
      fail "scan path through [[$inst getMaster] getName] [$inst getName]"
    }
    # Once a net on the way carries other loads, the attach point stays
    # below it: moving a buffer further back would move those loads too.
    # Without this, the reorder of run C14 moved the buffer that carries
    # axi_rst_sync_n to s_axi_arready onto another flop's output (run V3,
    # equiv: 31 registers and 3 outputs differ from synthesis).
    set input [$inst getFirstInput]
    if {!$shared && [llength [net_loads $net]] == 1} {
      set attach $input
    } else {
      set shared 1
    }
    set net [$input getNet]
  }
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}


proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Flops of one leaf net follow each other, groups in the order of their
# members' mean position, and a group that continues the previous window's
# last leaf goes first.
proc regroup {part last_leaf} {
  set sum [dict create]
  set count [dict create]
  set index 0
  foreach item $part {
    set leaf [leaf_of [lindex $item 0]]
    dict incr count $leaf
    dict incr sum $leaf $index
    incr index
  }
  set keyed {}
  set index 0
  foreach item $part {
    set leaf [leaf_of [lindex $item 0]]
    set rank [expr {$leaf eq $last_leaf ? -1.0 : double([dict get $sum $leaf]) / [dict get $count $leaf]}]
    lappend keyed [list $rank $index $item]
    incr index
  }
  set order {}
  foreach entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# The loads that a pin reaches through buffers, each a scan input of an
# element or a scan output port, or the reorder stops.
proc check_scan_only {pin} {
  if {[string match *dbBTerm* $pin]} {
    if {![string match scan_out* [$pin getName]]} {
      fail "scan reorder would move the output port [$pin getName]"
    }
    return
  }
  set inst [$pin getInst]
  set pins [scan_element $inst]
  if {[llength $pins] > 0} {
    if {[[$pin getMTerm] getName] ne [lindex $pins 0]} {
      fail "scan reorder would move [$inst getName]/[[$pin getMTerm] getName], which is no scan input"
    }
    return
  }
  if {![is_buffer $inst]} {
    fail "scan reorder would move [$inst getName]/[[$pin getMTerm] getName], a functional load"
  }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach load [net_loads [$out getNet]] {
      check_scan_only $load
    }
  }
}

# ----------------------------------------------------------------------------
# Chains as built
# ----------------------------------------------------------------------------

# successor: element or port name -> list of {element attach}
set successor [dict create]
set scan_out_attach [dict create]
foreach inst [$block getInsts] {
  set pins [scan_element $inst]
  if {[llength $pins] == 0} continue
  lassign [scan_source [$inst findITerm [lindex $pins 0]]] kind source attach
  set key [expr {$kind eq "port" ? $source : [$source getName]}]
  dict lappend successor $key [list $inst $attach]
}

set chains [setting SCAN_CHAINS]
set window [setting SCAN_REORDER_WINDOW]
set regrouped 0
set hops_before 0
set hops_after 0
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  lassign [scan_source $out] kind last out_attach
  if {$kind ne "element"} {
    fail "scan_out\[$chain\] is not driven by a chain"
  }

  set order {}
  set key "scan_in\[$chain\]"
  while {[dict exists $successor $key]} {
    set next [dict get $successor $key]
    if {[llength $next] != 1} {
      fail "$key drives [llength $next] scan inputs"
    }
    lappend order [lindex $next 0]
    set key [[lindex $next 0 0] getName]
  }
  if {[llength $order] == 0 || [lindex $order end 0] ne $last} {
    fail "chain $chain does not run from scan_in to scan_out"
  }

  # Segments of one clock domain, split at the lock-up latches, which stay
  set segments {}
  set segment {}
  foreach item $order {
    if {[is_lockup [lindex $item 0]]} {
      lappend segments $segment [list $item]
      set segment {}
    } else {
      lappend segment $item
    }
  }
  lappend segments $segment

  # A segment ahead of a latch keeps its last flop, whose leaf clocks the latch
  set new_order {}
  foreach segment $segments {
    set held {}
    if {[llength $new_order] + [llength $segment] < [llength $order]} {
      set held [lrange $segment end end]
      set segment [lrange $segment 0 end-1]
    }
    if {[llength $segment] < 3} {
      lappend new_order {*}$segment {*}$held
      continue
    }
    set last_leaf ""
    if {[llength $new_order] > 0} {
      set last_leaf [leaf_of [lindex $new_order end 0]]
    }
    for {set first 0} {$first < [llength $segment]} {incr first $window} {
      set part [regroup [lrange $segment $first [expr {$first + $window - 1}]] $last_leaf]
      lappend new_order {*}$part
      set last_leaf [leaf_of [lindex $part end 0]]
    }
    lappend new_order {*}$held
  }

  # The chain must not end on a synchronizer's first stage
  set sync_pattern [setting SYNC_FIRST_STAGE]
  if {[string match $sync_pattern [[lindex $new_order end 0] getName]]} {
    set new_order [lreplace $new_order end-1 end [lindex $new_order end] [lindex $new_order end-1]]
  }

  # Every pin that the restitch moves may carry scan inputs alone: a
  # functional load behind it would change the logic (run V3).
  foreach item $order {
    check_scan_only [lindex $item 1]
  }
  check_scan_only $out_attach

  # Restitch: each element's attach point moves to the new predecessor
  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set moved 0
  foreach item $new_order old $order {
    lassign $item inst attach
    if {$item ne $old} {
      incr moved
    }
    move_pin $attach $source_net
    set output [lindex [scan_element $inst] 1]
    set source_net [[$inst findITerm $output] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[$inst getName]_scan_$output"]
      [$inst findITerm $output] connect $source_net
    }
  }
  move_pin $out_attach $source_net
  incr regrouped $moved
  foreach list {order new_order} counter {hops_before hops_after} {
    set previous ""
    foreach item [set $list] {
      set leaf [leaf_of [lindex $item 0]]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }
  lappend sizes [llength $new_order]
}

puts "scan reorder: chains of [join $sizes {, }] elements, $regrouped moved, leaf changes $hops_before before and $hops_after after"
