# ============================================================================
# routed.tcl : a routed stage with its extraction, timed as sign-off times it
# ============================================================================

# The port delays of the constraints refer to the mean clock arrival of the
# registers (constraints/pcp_func.sdc), which is computed when the
# constraints are read. Read before the SPEF, it was computed on the
# estimated clock wires, took another reference register and timed the
# paths of lmw1_ready about 17 ps better than sign-off, which reads the
# extraction first (-105.9 against -123.0 ps; runs/2026-12-24-eco-swap.rst).
# A session that times a routed stage therefore reads its SPEF first and the
# constraints after it. Call give_spef_names (flow/lib/names.tcl) before.
proc read_extraction_then_constraints {spef corners {sdc ""}} {
  if {$sdc eq ""} {
    set sdc [setting SDC_FUNC]
  }
  foreach corner $corners {
    if {$corner eq ""} {
      read_spef $spef
    } else {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Both corners of a routed stage for repair, as load_corners (flow/backend.tcl)
# loads them, with the extraction read ahead of the constraints.
proc load_routed_corners {stage spef} {
  read_db [need_file [stage_path $stage]]
  read_corner_libs
  apply_cell_list
  set_kit_rc
  give_spef_names
  read_extraction_then_constraints [need_file $spef] {ss ff}
}

# Both corners of a globally routed stage, with the global route's estimate
# read ahead of the constraints, as the extraction is in load_routed_corners.
# The resizer estimates the nets that repair changes from then on.
proc load_estimated_corners {stage} {
  read_db [need_file [stage_path $stage]]
  read_corner_libs
  apply_cell_list
  set_kit_rc
  give_spef_names
  if {![grt::have_routes]} {
    fail "$stage holds no global routes to estimate from"
  }
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_constraints [setting SDC_FUNC]
  set_propagated_clock [all_clocks]
}
