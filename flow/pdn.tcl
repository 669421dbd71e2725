# =============================================================================
# pdn.tcl    Power grid from the rails to the M9 mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net $supply_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M7 carries only the landing straps between M6 and M8, one pair every 20 um,
# so that nearly all of its tracks stay free for signals.
#
# M8 and M9 carry no signals and have a strap of each net every 10 um, placed
# for the 16 um bump pads on the 40 um sites. Each pad covers two M9 straps of
# its net and lies within 1.4 um of an M8 strap of its net. With one M9 strap
# a pad, a bump's whole current ran up to 15 um along M9 to an M8 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20.0 -offset 5.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.040 -pitch 10.0 -offset 8.680
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.400 -pitch 10.0 -offset 3.500

# The default via arrays break the cut spacing rules of V6 and V8, so those
# connections get an explicit cut pitch. The stacks from the M2 rails to the
# M5 straps land on M3 and M4 tracks. Off the tracks each landing closed two
# M4 tracks, and the M5 strap columns became the narrowest part of the
# busiest east-west cut.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM supply pins
# -----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro; the M5 straps of the
# core grid pass over them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $bank_master $org_master] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
