# ============================================================================
# synth.tcl : flat Yosys synthesis of pcp
# ============================================================================

# Run by yosys -c from the project's root, with PLATFORM_DIR, KIT_DIR,
# SYNTH_DIR and SYNTH_DELAY_TARGET set, and PREFETCH_DEPTH set or empty for
# the RTL's default.
yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out     $::env(SYNTH_DIR)

# ============================================================================
# Libraries
# ============================================================================

# Logic and flops map onto LVT at the slow corner. SLVT is left to timing
# repair in layout, which holds it under its cap.
set logic_libs {}
foreach family {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  lappend logic_libs $out/lib/asap7sc7p5t_$family.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ABC reads no compressed Liberty.
file mkdir $out/lib
foreach lib $logic_libs {
  exec gzip -dc $lib_dir/[file tail $lib].gz > $lib
}

set channel [open $::env(KIT_DIR)/dont_use.txt]
set dont_use {}
foreach cell [split [string trim [read $channel]] \n] {
  lappend dont_use -dont_use $cell
}
close $channel

# Hold buffers are delay cells, which ABC would take for its smallest buffer.
lappend dont_use -dont_use HB*_ASAP7_75t_L

# Cells are read as black boxes, so that checks know their pins. The clock
# gate is the RVT ICGx1.
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46} {
  lappend macro_libs $lib_dir/$macro.lib
}
foreach lib [concat $logic_libs $flop_lib $gate_lib $macro_libs] {
  read_liberty -lib $lib
}

# ============================================================================
# Read and elaborate
# ============================================================================

# flow/yosys/pcp_icg.v replaces the RTL's latch model of the clock gate.
foreach file [lsort [glob rtl/*.v]] {
  if {[file tail $file] ne "pcp_icg.v"} {
    read_verilog -defer $file
  }
}
read_verilog -defer flow/yosys/pcp_icg.v

if {[info exists ::env(PREFETCH_DEPTH)] && $::env(PREFETCH_DEPTH) ne ""} {
  hierarchy -check -top pcp -chparam PREFETCH_DEPTH $::env(PREFETCH_DEPTH)
} else {
  hierarchy -check -top pcp
}

# ============================================================================
# Generic synthesis
# ============================================================================

synth -top pcp -flatten -noabc
opt_clean -purge

# Registers keep their RTL names, one bit each, for equivalence.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# ============================================================================
# Mapping
# ============================================================================

# Every flop is DFFHQNx1, whose scan twin SDFHx1 replaces it at the floorplan.
set flop_dont_use {}
foreach cell {DFFASRHQNx1 DFFHQNx2 DFFHQNx3 DFFHQx4 DFFLQNx1 DFFLQNx2 DFFLQNx3 DFFLQx4 SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use ${cell}_ASAP7_75t_L
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt
setundef -zero

# ABC sizes each gate for a BUFx2 driver and about four gate inputs of load.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $out/abc.constr -D $::env(SYNTH_DELAY_TARGET)

opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $out/check.rpt check -mapped -assert
set stat_libs {}
foreach lib [concat $logic_libs $flop_lib $gate_lib $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out/area.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/pcp.v
