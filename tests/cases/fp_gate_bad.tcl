# ============================================================================
# fp_gate_bad.tcl : one fault for each gate before global placement
# ============================================================================

# Run inside OpenROAD with GATE_CASE set to names, endpoint, macro or supply.
# Each case breaks the power-grid checkpoint in memory and calls the gate,
# which must stop the session with status 1.

source [file join [file dirname [info script]] .. .. flow lib pnr.tcl]

read_db [need_file [stage_path 2_pdn]]
read_kit_libs
apply_dont_use
set block [ord::get_db_block]

switch $::env(GATE_CASE) {
  names {
    read_constraints [file join [file dirname [info script]] fp_bad_names.sdc]
  }
  endpoint {
    read_constraints [setting SDC_FUNC]
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
      }
    }
    check_constraints
  }
  macro {
    read_constraints [setting SDC_FUNC]
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    set moved [lindex $macros 0]
    $moved setPlacementStatus PLACED
    $moved setLocation {*}[[lindex $macros 1] getLocation]
    $moved setPlacementStatus FIRM
    check_macros
  }
  supply {
    read_constraints [setting SDC_FUNC]
    set probe [odb::dbInst_create $block [[ord::get_db] findMaster [setting PORT_BUFFER]] gate_probe]
    set core [$block getCoreArea]
    $probe setLocation [expr {[$core xMin] + 1000}] [expr {[$core yMin] + 135}]
    $probe setPlacementStatus PLACED
    global_connect
    check_supplies
  }
}
puts "gate case $::env(GATE_CASE) was not refused"
exit 0
