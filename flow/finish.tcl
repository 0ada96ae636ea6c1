# ============================================================================
# finish.tcl : fill, final database, DEF, netlist and GDS
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] lib names.tcl]

read_db [need_file [stage_path [setting ROUTED_STAGE]]]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in every row is filled. Plain fillers only: a decap cell added
# after routing can break spacing to the wires beside it.
filler_placement [setting FILL_CELLS]
check_placement
global_connect
# Nets apart from instances, registers apart from ports (flow/lib/names.tcl).
give_spef_names

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

save_stage final
write_def [file join [setting PNR_DIR] final.def]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join [setting PNR_DIR] final.v]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The register files have no layout in the kit and stay empty cells, which
# the sign-off decks read as black boxes.
set gds_files {}
foreach lef [setting SC_LEFS] {
  regsub {_1x_(\d+a)\.lef$} [file tail $lef] {_\1.gds} gds
  lappend gds_files [need_file [file join [setting PLATFORM_DIR] gds $gds]]
}
exec klayout -zz \
  -rd tech_file=[need_file [file join [setting PLATFORM_DIR] KLayout asap7.lyt]] \
  -rd in_def=[file join [setting PNR_DIR] final.def] \
  -rd lef_files=[join [concat [list [setting TECH_LEF]] [setting SC_LEFS] [setting MACRO_LEFS]]] \
  -rd gds_files=[join $gds_files] \
  -rd allow_empty=[setting GDS_ALLOW_EMPTY] \
  -rd out_file=[file join [setting PNR_DIR] final.gds] \
  -r [file join [file dirname [info script]] stream_gds.py] >@ stdout 2>@ stderr
need_file [file join [setting PNR_DIR] final.gds]
