# ============================================================================
# check_cells.tcl : cell list and SLVT cap on a netlist or database
# ============================================================================

# Run by openroad as: openroad -exit flow/kit/check_cells.tcl
# with CHECK_INPUT (a .odb or a .v of pcp), KIT_DIR and PLATFORM_DIR set.
source $::env(KIT_DIR)/libs.tcl

set channel [open $::env(KIT_DIR)/cells.tcl]
set kit_slvt_cap 0
regexp {set kit_slvt_cap (\S+)} [read $channel] -> kit_slvt_cap
close $channel

set channel [open $::env(KIT_DIR)/dont_use.txt]
set dont_use [split [string trim [read $channel]] \n]
close $channel

# Only the LEF views are read, so no master has timing.
suppress_message ORD 2011

set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $kit_macro_lefs {
    read_lef $lef
  }
  read_verilog $input
  link_design pcp
}

# ============================================================================
# Count
# ============================================================================

# Taps, fillers and decaps are physical only and do not count as instances.
set total 0
set slvt 0
set barred {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  set name [$master getName]
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {$name in $dont_use} {
    lappend barred "[$inst getName] ($name)"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$total == 0} {
  puts "check_cells: FAIL no standard cell found in $input"
  exit 1
}
set share [expr {double($slvt) / $total}]
puts [format "check_cells: %d instances, %d SLVT (%.1f%%, cap %.0f%%)" \
  $total $slvt [expr {100.0 * $share}] [expr {100.0 * $kit_slvt_cap}]]
set failed 0
if {$kit_slvt_cap <= 0 || $share > $kit_slvt_cap} {
  puts "check_cells: FAIL SLVT share over the cap"
  set failed 1
}
if {[llength $barred]} {
  puts "check_cells: FAIL [llength $barred] instances of cells off the cell list, first [lrange $barred 0 4]"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "check_cells: PASS"
