# ============================================================================
# views.tcl : hand-off views of the finished block, one corner a session
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, so each corner is written in a session of its own.
# VIEW_CORNER is slow, typical or fast for a Liberty model, or abstract for
# the LEF, the netlist and the constraints.
set corner [setting VIEW_CORNER]
set views  [setting VIEWS_DIR]
set top    [setting TOP]
file mkdir $views

read_db [need_file [stage_path final]]

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

if {$corner eq "abstract"} {
  read_slow_libs
  apply_cell_list
  set ::clock_tree_built 1
  read_constraints [setting SDC_FUNC]
  write_sdc -no_timestamp [file join $views ${top}_func.sdc]

  write_abstract_lef -bloat_occupied_layers [file join $views $top.lef]

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $views $top.v]
  exit
}

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

read_corner_lib $corner
apply_cell_list

# write_timing_model counts an input's driving cell into every arc, the
# clock's too, so the model is made from the functional constraints less
# their set_driving_cell lines.
set channel [open [need_file [setting SDC_FUNC]]]
set text [read $channel]
close $channel
set model_sdc [file join $views ${top}_model.sdc]
set channel [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match {set_driving_cell*} [string trim $line]]} {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]
read_spef [need_file [file join [setting PNR_DIR] final.spef]]
report_port_registers $corner

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top \
  [file join $views ${top}_$corner.lib]
