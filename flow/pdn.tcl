# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, a fine mesh on M5 and M6, and wide
# straps on M7, M8 and M9. The M9 straps are the block's supply pins. The
# M5 pitch sets most of the drop, since every M5 strap takes current from
# the rails through a single-cut via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7

# Cut pitches above M6 keep the via arrays to the spacing of V6 to V8,
# which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; the core grid's M5
# straps pass over the macro and drop onto every bar they cross.
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
