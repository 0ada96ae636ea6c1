# ============================================================================
# kit.tcl : routing layers, cell list and wire RC from the kit
# ============================================================================

# Run by tclsh as: tclsh flow/kit/kit.tcl PLATFORM_DIR OUT_DIR
lassign $argv platform out
set lib_dir $platform/lib/NLDM
file mkdir $out

proc fail {message} {
  puts stderr "kit: $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# An unchanged file keeps its date, so that steps behind it are not redone.
proc write_text {path text} {
  if {[file exists $path] && [read_text $path] eq $text} {
    return
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ============================================================================
# Routing layers
# ============================================================================

# The layers are taken in the technology LEF's order. Signals stop at the
# seventh routing layer, and everything above it is left to the power grid.
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set routing {}
foreach {match name} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} [read_text $tech_lef]] {
  lappend routing $name
}
if {[lrange $routing 0 8] ne {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
  fail "unexpected routing layers in $tech_lef: $routing"
}

set signal_bottom M2
set signal_top    M7
set clock_bottom  M4
set grid_only     [lrange $routing [expr {[lsearch $routing $signal_top] + 1}] end]

write_text $out/layers.tcl "# layers.tcl : routing layers, built from [file tail $tech_lef]

# Signals and clocks end on $signal_top, and nothing is routed on [join $grid_only {, }], which
# leaves M8 and M9 to the power grid. M1 holds cell pins only. Clocks keep off
# M2 and M3, whose resistance is about twice that of M4 and up.
set kit_signal_bottom $signal_bottom
set kit_signal_top    $signal_top
set kit_grid_layers   {$grid_only}

set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
"

# ============================================================================
# Liberty files by corner
# ============================================================================

# Only LVT, RVT and SLVT are read. The SRAM-flavour and the multi-bit flop
# libraries are not used.
set corner_names {slow SS fast FF typical TT}
set families     {AO_ 211120 INVBUF_ 220122 OA_ 211120 SIMPLE_ 211120 SEQ_ 220123}
set macros       {fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46}

set libs_text "# libs.tcl : Liberty files of each corner, built from the kit\n"
foreach {corner tag} $corner_names {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {family date} $families {
      set name asap7sc7p5t_${family}${vt}_${tag}_nldm_$date.lib
      if {$family ne "SEQ_"} {
        append name .gz
      }
      if {![file exists $lib_dir/$name]} {
        fail "missing $lib_dir/$name"
      }
      lappend files $lib_dir/$name
      lappend all_libs($vt) $lib_dir/$name
    }
  }
  set macro_files {}
  foreach macro $macros {
    lappend macro_files $lib_dir/$macro.lib
  }
  append libs_text "\nset kit_libs_$corner \{\n    [join $files "\n    "]\n\}\n"
  append libs_text "set kit_macro_libs_$corner \{\n    [join $macro_files "\n    "]\n\}\n"
}
append libs_text "\n# Macros have only a typical view, so every corner reads the same file.\n"
append libs_text "set kit_macro_lefs \{\n"
foreach macro $macros {
  append libs_text "    $platform/lef/$macro.lef\n"
}
append libs_text "\}\n"
write_text $out/libs.tcl $libs_text

# ============================================================================
# Cell list
# ============================================================================

proc cell_names {path} {
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
    lappend names $name
  }
  return $names
}

# xp33 cells are too weak for the block's wire lengths. SLVT flops and
# latches leak most and gain little, so every SLVT sequential cell goes.
# DFFHQx4 has no scan twin for the floorplan's flop swap.
set dropped {}
set counts [dict create xp33 0 slvt_sequential 0 dffhqx4 0]
foreach vt {LVT RVT SLVT} {
  foreach path [lsort -unique $all_libs($vt)] {
    if {![string match *_SS_* $path]} continue
    foreach cell [cell_names $path] {
      set reason ""
      if {[string match *xp33_ASAP7_75t_* $cell]} {
        set reason xp33
      } elseif {$vt eq "SLVT" && [string match *SEQ_* [file tail $path]]} {
        set reason slvt_sequential
      } elseif {[string match DFFHQx4_ASAP7_75t_* $cell]} {
        set reason dffhqx4
      }
      if {$reason ne ""} {
        lappend dropped $cell
        dict incr counts $reason
      }
    }
  }
}
dict for {reason count} $counts {
  if {$count == 0} {
    fail "no cell of the kit matched the rule $reason"
  }
}
set dropped [lsort -unique $dropped]
write_text $out/dont_use.txt "[join $dropped \n]\n"

# SLVT logic is capped by instance count for the chip's leakage budget.
# flow/kit/slvt.tcl holds the cap during repair and flow/kit/check_cells.tcl
# checks it.
write_text $out/cells.tcl "# cells.tcl : cell list, built from the kit's Liberty files
# [dict get $counts xp33] xp33 cells, [dict get $counts slvt_sequential] SLVT sequential cells, [dict get $counts dffhqx4] DFFHQx4

set kit_slvt_cap 0.25
set kit_dont_use \{
    [join $dropped "\n    "]
\}

set_dont_use \[get_lib_cells -quiet \$kit_dont_use\]
"

# ============================================================================
# Wire RC
# ============================================================================

# The base values are the platform's own fit of OpenRCX extraction on other
# designs, read from its setRC.tcl. Clock wires start from M5's values,
# because the trunk and the upper tree run on M5 and M6. Each pair of
# factors scales a resistance and a capacitance: of a layer for global
# route, and of the Steiner wires of signal and clock nets for placement and
# the tree. flow/kit/rc_factors.tcl holds the factors that scripts/rc_fit.py
# fitted to extraction of this block's routed database; without it they
# stay at 1.
set rc_factors {
  M1 {1.00 1.00}  M2 {1.00 1.00}  M3 {1.00 1.00}  M4 {1.00 1.00}
  M5 {1.00 1.00}  M6 {1.00 1.00}  M7 {1.00 1.00}
}
set rc_steiner_factors {signal {1.00 1.00} clock {1.00 1.00}}
set factors_file [file join [file dirname [info script]] rc_factors.tcl]
if {[file exists $factors_file]} {
  source $factors_file
}
set fit $rc_factors

set set_rc $platform/setRC.tcl
foreach line [split [read_text $set_rc] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set layer_rc($layer) [list $r $c]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via r]} {
    set via_rc($via) $r
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
    set signal_rc [list $r $c]
  }
}
if {![info exists signal_rc]} {
  fail "no set_wire_rc -signal in $set_rc"
}

set rc_text "# rc.tcl : wire RC from placement to global route, built from [file tail $set_rc]\n"
append rc_text "# units: kohm and fF per um, kohm per cut\n\n"
foreach layer [lrange $routing 0 6] {
  if {![info exists layer_rc($layer)]} {
    fail "no set_layer_rc for $layer in $set_rc"
  }
  lassign $layer_rc($layer) r c
  lassign [dict get $fit $layer] r_factor c_factor
  append rc_text [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e\n" \
    $layer [expr {$r * $r_factor}] [expr {$c * $c_factor}]]
}
append rc_text \n
foreach via {V1 V2 V3 V4 V5 V6} {
  if {![info exists via_rc($via)]} {
    fail "no set_layer_rc for $via in $set_rc"
  }
  append rc_text [format "set_layer_rc -via %-3s -resistance %.5e\n" $via $via_rc($via)]
}

# Steiner wires
lassign $signal_rc r c
lassign [dict get $rc_steiner_factors signal] r_factor c_factor
append rc_text \n
append rc_text [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e\n" \
  [expr {$r * $r_factor}] [expr {$c * $c_factor}]]
lassign $layer_rc(M5) r c
lassign [dict get $rc_steiner_factors clock] r_factor c_factor
append rc_text [format "set_wire_rc -clock  -resistance %.5e -capacitance %.5e\n" \
  [expr {$r * $r_factor}] [expr {$c * $c_factor}]]
write_text $out/rc.tcl $rc_text

puts "kit: [llength $routing] routing layers, signals $signal_bottom to $signal_top"
puts "kit: [llength $dropped] cells dropped ([dict get $counts xp33] xp33, [dict get $counts slvt_sequential] SLVT sequential, [dict get $counts dffhqx4] DFFHQx4)"
puts "kit: wrote $out/layers.tcl libs.tcl cells.tcl dont_use.txt rc.tcl"
