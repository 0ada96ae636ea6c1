# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================

# The kit's scan flops have the same drive and edge as the plain ones but no
# Q output and no asynchronous reset, so only QN flops have a twin. SE goes to
# scan_en. SI joins the D net until the chains are stitched after global
# placement, which keeps a constant net on every flop out of the placer.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
if {$scan_net eq "NULL"} {
  fail "scan_en has no net"
}

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  if {[regexp {^DFFLQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFLx${drive}_$suffix
  }
  return ""
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped  0
set foreign  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    set scan_pin [$inst findITerm SE]
    if {[$scan_pin getNet] eq "NULL"} {
      $scan_pin connect $scan_net
    }
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && [scan_twin $master_name] eq ""} {
    lappend foreign "[$inst getName] ($master_name)"
    continue
  }
  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    fail "scan twin $twin_name is not in the kit"
  }

  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "flop $name has no net on $pin"
    }
    dict set pins $pin $net
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [dict get $pins $pin]
  }
  [$flop findITerm SE] connect $scan_net
  [$flop findITerm SI] connect [dict get $pins D]
  incr swapped
}

if {[llength $foreign] > 0} {
  fail "[llength $foreign] sequential cells have no scan twin, first [lindex $foreign 0]"
}
puts [format "scan swap: %d flops replaced by their scan twins" $swapped]
