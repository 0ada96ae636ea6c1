# ============================================================================
# rcx.tcl : OpenRCX extraction, net RC table and sign-off slack
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] lib names.tcl]
source [file join [file dirname [info script]] lib routed.tcl]

set stage [setting RCX_STAGE]
read_db [need_file [stage_path $stage]]
# The SPEF's names (flow/lib/names.tcl); the final database has them already.
give_spef_names
read_slow_libs
apply_cell_list
set_kit_rc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  lappend layers [$layer getName]
}
set metals {M1 M2 M3 M4 M5 M6 M7}

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

set routed_nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {SIGNAL CLOCK} && [$db_net getWire] ne "NULL"} {
    lappend routed_nets $net
  }
}

# Steiner length of placement and the tree, read as the wire capacitance of
# an estimate at 1 fF/um, so that the signal and clock values of those
# stages can be fitted apart from the layers.
set_wire_rc -signal -resistance 0.03 -capacitance 1
set_wire_rc -clock  -resistance 0.03 -capacitance 1
estimate_parasitics -placement
foreach net $routed_nets {
  set steiner([get_full_name $net]) [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
}
set_kit_rc

# The estimate is the one that global route used: its saved routes with the
# kit's per-layer values.
if {![grt::have_routes]} {
  fail "$stage holds no global routes to estimate from"
}
estimate_parasitics -global_routing

foreach net $routed_nets {
  set db_net [sta::sta_to_db_net $net]
  set name [get_full_name $net]
  set estimate($name) [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set pins($name)     [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
  set global($name)   [grt::route_layer_lengths $db_net]
  set detailed($name) [drt::route_layer_lengths [$db_net getWire]]
  set kind($name)     [string tolower [$db_net getSigType]]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

set spef [file join [setting PNR_DIR] $stage.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [need_file [setting RCX_RULES]]
write_spef $spef
# The constraints follow the extraction (flow/lib/routed.tcl). Port delays
# refer to the mean register arrival only once the tree is marked built;
# without it, outputs lost the whole insertion delay.
read_extraction_then_constraints $spef {""}

# ----------------------------------------------------------------------------
# Net RC table
# ----------------------------------------------------------------------------

# One row a routed net: the load pins' capacitance, the wire capacitance
# estimated and extracted in fF, the Steiner length, and the wire length on
# each metal in um, from global and from detailed route. Extraction counts
# coupling capacitance in full, as the SPEF reader grounds it.
set table [file join [setting PNR_DIR] rc $stage.nets.csv]
file mkdir [file dirname $table]
set channel [open $table w]
set header {net kind fanout pin_ff estimate_ff extracted_ff steiner_um}
foreach metal $metals {
  lappend header grt_$metal
}
foreach metal $metals {
  lappend header drt_$metal
}
puts $channel [join $header ,]
foreach net $routed_nets {
  set name [get_full_name $net]
  set row [list $name $kind($name) \
    [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    [format %.4f $pins($name)] \
    [format %.4f $estimate($name)] \
    [format %.4f [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]] \
    [format %.3f $steiner($name)]]
  foreach lengths [list $global($name) $detailed($name)] {
    foreach metal $metals {
      set index [lsearch $layers $metal]
      lappend row [format %.3f [expr {[lindex $lengths $index] / double($dbu)}]]
    }
  }
  puts $channel [join $row ,]
}
close $channel
puts "net RC of [llength $routed_nets] routed nets written to $table"

# ----------------------------------------------------------------------------
# Sign-off timing
# ----------------------------------------------------------------------------

report_parasitic_annotation
stage_figures ${stage}_extracted
report_port_registers ${stage}_extracted
report_stage ${stage}_extracted
write_endpoint_slack [file join [setting PNR_DIR] endpoints $stage.txt]
