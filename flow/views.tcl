# ============================================================================
# views.tcl : one hand-off view of the finished block
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] lib routed.tcl]

# VIEW is abstract, sdc, liberty or spef. A constraint file is written for
# one mode (VIEW_MODE), a timing model and parasitics for one corner
# (VIEW_CORNER: ss, tt or ff).
set view  [setting VIEW]
set views [setting VIEWS_DIR]
set top   [setting TOP]
set kit_corner [dict create ss slow tt typical ff fast]
file mkdir $views

read_db [need_file [stage_path final]]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that holds a shape is blocked over the block's extent. On M8
# and M9 that would keep the parent's straps off the supply pins, so there
# the obstructions are the grid's own M8 straps, and the M9 straps are the
# pins themselves.
if {$view eq "abstract"} {
  set lef [file join $views $top.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_shapes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set grid {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer ni {M8 M9} || $shape in $pin_shapes} continue
        set microns {}
        foreach value [lrange $shape 1 end] {
          lappend microns [format %.3f [expr {double($value) / $dbu}]]
        }
        dict lappend grid $layer "     RECT  [join $microns] ;"
      }
    }
  }

  set channel [open $lef]
  set text [read $channel]
  close $channel
  set split [string first "  OBS\n" $text]
  if {$split < 0} {
    fail "$lef holds no obstructions"
  }
  set obstructions [string range $text $split end]
  foreach layer {M8 M9} {
    regsub "    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $obstructions "" obstructions
  }
  set lines {}
  dict for {layer rects} $grid {
    lappend lines "    LAYER $layer ;" {*}$rects
  }
  if {[llength $lines] > 0} {
    set obstructions [string map [list "  END\nEND $top" "[join $lines \n]\n  END\nEND $top"] $obstructions]
  }
  set channel [open $lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$split - 1}]]$obstructions"
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# The port delays refer to the register nearest the mean clock arrival,
# which at_mean_arrival of the sign-off command's sdc.tcl finds on the built
# tree. The written file names that register's clock pin, so it reads
# without sdc.tcl. The arrivals are those of the final extraction at SS,
# read ahead of the constraints as sign-off reads them (flow/lib/routed.tcl);
# without it the register was chosen on unloaded clock wires.
if {$view eq "sdc"} {
  set mode [setting VIEW_MODE]
  read_slow_libs
  apply_cell_list
  set_kit_rc
  read_extraction_then_constraints [need_file [file join [setting PNR_DIR] final.spef]] {""} \
    [need_file constraints/${top}_$mode.sdc]
  write_sdc -no_timestamp -digits 3 [file join $views ${top}_$mode.sdc]
  exit
}

set corner [setting VIEW_CORNER]
if {![dict exists $kit_corner $corner]} {
  fail "VIEW_CORNER $corner is none of [dict keys $kit_corner]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold a single model (index 0), so every corner
# is extracted with it, and the files of the three corners hold the same
# values. Only the cell libraries differ between corners.
if {$view eq "spef"} {
  read_corner_lib [dict get $kit_corner $corner]
  set_kit_rc
  define_process_corner -ext_model_index 0 [string toupper $corner]
  extract_parasitics -ext_model_file [need_file [setting RCX_RULES]]
  write_spef [file join $views ${top}_$corner.spef]
  exit
}

if {$view ne "liberty"} {
  fail "VIEW $view is none of abstract, sdc, liberty, spef"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# With several corners loaded, write_timing_model gives the fast model the
# slow clock-to-output, so each corner is written in a session of its own.
read_corner_lib [dict get $kit_corner $corner]
apply_cell_list

# write_timing_model counts an input's driving cell into every arc from that
# input, the clock's included, and the parent adds its own driver again. The
# model is therefore made from the functional constraints less their
# set_driving_cell lines.
set channel [open [need_file [setting SDC_FUNC]]]
set text [read $channel]
close $channel
set model_sdc [file join [setting PNR_DIR] reports ${top}_model_$corner.sdc]
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match {set_driving_cell*} [string trim $line]]} {
    puts $channel $line
  }
}
close $channel

read_extraction_then_constraints [need_file [file join $views ${top}_$corner.spef]] {""} $model_sdc
report_port_registers $corner

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top \
  [file join $views ${top}_$corner.lib]
