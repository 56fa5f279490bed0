# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails, M5 straps and the M8/M9 grid
# M9 carries the block's supply pins. The M5 straps run over the RAMs too,
# where they pick up the RAMs' M4 supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# Space the cuts of the upper vias
# The default via arrays above M6 break the kit's cut spacing rules. The M5
# to M8 stacks keep five cut rows, so that their M6 pads stay under the 640 nm
# largest width of M6 (rule M6.W.2).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the RAMs' M4 pins to the straps
define_pdn_grid -name rams -voltage_domains Core -macro -cells $macro_masters \
    -orient {R0 MY} -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Give M8 and M9 resistance
# The platform leaves them without, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
