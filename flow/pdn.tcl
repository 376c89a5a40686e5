# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 follow the rails. M5 and M6 straps join them to the mesh on M8 and M9 and cross the macros' M4 supply
# pins. Signals keep M7, which carries only the via stacks between M5 and M8.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The mesh pitch of 10.8 um halves the run along the thin M5 straps to a via stack, which the static drop at the
# tag macros in the middle of the core needs: at 21.6 um it read 3.6%.
# The via stacks from M5 to M8 leave pads on M6 as wide as an M8 strap. Both M8 straps of a pair therefore sit in the
# gap between two pairs of M6 straps, or the pads of one net would cut the M6 straps of the other.
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.0 -pitch 10.8 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M5 break the cut spacing rules. M6 and M8 run the same way, so the stacks to the mesh
# start on the M5 straps. Seven rows of cuts keep the stacks' M6 pads under the layer's maximum width of 0.64 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The core straps on M5 cross every macro, and these grids add the vias down to the macros' M4 pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
