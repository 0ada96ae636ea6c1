# ============================================================================
# wire_gate_bad.tcl : the swap stage's wire check on a net that lost its wire
# ============================================================================

# Run inside OpenROAD. One signal net of the power-grid checkpoint gets an
# empty wire, is listed as routed, and loses the wire again; the check of
# flow/lib/wires.tcl must then stop the session with status 1.

source [file join [file dirname [info script]] .. .. flow lib pnr.tcl]
source [file join [file dirname [info script]] .. .. flow lib wires.tcl]

read_db [need_file [stage_path 2_pdn]]
set block [ord::get_db_block]
set probe NULL
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    set probe $net
    break
  }
}
if {$probe eq "NULL"} {
  fail "no signal net to probe"
}
odb::dbWire_create $probe
set routed [routed_net_names $block]
if {[$probe getName] ni $routed} {
  fail "the probe net [$probe getName] is not listed as routed"
}
odb::dbWire_destroy [$probe getWire]
check_wires_kept $block $routed
puts "the wire check did not refuse the lost wire"
exit 0
