# ============================================================================
# names.tcl : names that a SPEF file cannot tell apart
# ============================================================================

# A SPEF node is written as NAME:INDEX, and the reader takes NAME:PIN for an
# instance's pin first. A net that shares its name with an instance (a clock
# buffer that drives a net of its own name), or a port's net beside a
# register named after the port, then loses its nodes: reading the routed
# database's extraction in the ECO gave over 1,000 warnings STA-1652
# ("pin clk_ungated53315:30 not found", "pin deq1_rsp_ptr[4]:8 not found",
# run H4), and the coupling capacitance on those nodes was dropped.
# Each session that writes or reads a SPEF of a database gives it these
# names first. Both renamings follow the database alone, so two sessions on
# one database give the same names.

# Output registers carry their port's name, and a SPEF node of the port's net
# (deq0_rsp_ptr[5]:14) then reads as a pin of that register, which stopped
# the power analysis. They take a _reg suffix ahead of the bit index.
proc rename_port_registers {} {
  set block [ord::get_db_block]
  set port_names {}
  foreach bterm [$block getBTerms] {
    dict set port_names [$bterm getName] 1
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $port_names [string map {"\\" ""} $name]]} continue
    set index [string first "\\\[" $name]
    if {$index < 0} {
      $inst rename ${name}_reg
    } else {
      $inst rename "[string range $name 0 [expr {$index - 1}]]_reg[string range $name $index end]"
    }
    incr renamed
  }
  puts "names: $renamed registers renamed apart from their ports"
}

proc give_spef_names {} {
  rename_clashing_nets
  rename_port_registers
}
