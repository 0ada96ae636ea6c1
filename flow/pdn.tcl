# ============================================================================
# pdn.tcl : power grid from the rails to the M9 supply pins
# ============================================================================

source [file join [file dirname [info script]] lib pnr.tcl]

read_db [need_file [stage_path 1_floorplan]]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 under every row, M5 straps into the rails, then M6 and
# M7 up to an M8 and M9 mesh whose M9 straps are the block's pins. A static
# analysis of the placed block (10% activity, the specification's macro
# power) dropped 9.2% at the write-queue macros with M6 and M7 every 10.8 um
# and M8 and M9 every 21.6 um; at the pitches below it dropped 2.4%. Denser
# M5 straps changed little.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

#              layer  width  spacing  pitch   offset
foreach {layer width spacing pitch offset} {
               M5     0.120  0.072    5.400   1.000
               M6     0.288  0.096    5.400   2.000
               M7     0.544  0.096    5.400   3.000
               M8     1.600  1.000    10.800  4.000
               M9     1.600  1.000    10.800  5.000
} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -extend_to_core_ring
}

# The default via arrays break cut spacing above M6: V6 wants its cuts
# 0.078 apart and V8 0.114.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width. M5 straps
# every 2.16 um cross each bar at least twice, even on the 6.08 um write
# queue macros, and rise to the M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells [setting MACRO_NAMES] \
  -voltage_domains CORE \
  -halo [list [setting MACRO_HALO_X] [setting MACRO_HALO_Y] [setting MACRO_HALO_X] [setting MACRO_HALO_Y]]
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.500
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

global_connect
check_supplies
save_stage 2_pdn
