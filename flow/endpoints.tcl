# ============================================================================
# endpoints.tcl : setup slack of every endpoint at a checkpoint
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

# Each checkpoint is timed as its own stage timed it: placement with ideal
# clocks on Steiner wires, the tree with propagated clocks on Steiner wires,
# global route on its routes. Only the slow corner is read.
set stage [setting ENDPOINT_STAGE]
read_db [need_file [stage_path $stage]]
read_slow_libs
apply_cell_list

switch -glob -- $stage {
  3_* {
    read_constraints [setting SDC_FUNC]
    set_kit_rc
    estimate_parasitics -placement
  }
  4_* {
    set ::clock_tree_built 1
    read_constraints [setting SDC_FUNC]
    set_kit_rc
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  5_* {
    set ::clock_tree_built 1
    read_constraints [setting SDC_FUNC]
    set_kit_rc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    fail "no estimate known for checkpoint $stage"
  }
}

write_endpoint_slack [file join [setting PNR_DIR] endpoints $stage.txt]
if {![string match 3_* $stage]} {
  report_port_registers $stage
}
