# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 where the top's own cells stand, straps on M7
# (vertical) over everything, and a mesh of M8 and M9 above it. The rails
# reach M7 by via stacks, because M3 to M6 over the slices belong to them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
# M8 and M9 straps are as wide as the layers allow, at half the stock pitch.
# At 1.6 um on a 21.6 um pitch the drop where each slice's current enters
# the grid read 2.4%, against the top's 1.7% share.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the stock pitch break the GDS check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice's supply pins are its M6 straps, which the M7 straps cross. V6
# cuts at the stock pitch break the spacing rule.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pws_slice \
    -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
