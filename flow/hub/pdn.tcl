# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE RAILS AND THE M8/M9 MESH
# M8 and M9 carry the supply over the whole die. The slices' own grid ends at M5, so the mesh reaches them
# by via stacks from M8 down to their M5 supply pins.
define_pdn_grid -name hub -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid hub -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid hub -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid hub -layer M9 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.7 -extend_to_boundary
add_pdn_connect -grid hub -layers {M1 M2}
add_pdn_connect -grid hub -layers {M2 M5}
# Wider cut pitches on the upper stacks keep V6 and V8 apart as the deck requires.
# The M5 to M8 stacks keep two cuts a level. A stack as wide as the M8 strap covers 24 M6 tracks,
# and at every M5 strap the same tracks are covered again, so whole bands of M6 were closed along
# the die and the top's buses crowded into the rest.
add_pdn_connect -grid hub -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid hub -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Over each slice the mesh has its own M8 straps, joined by via stacks to the slice's M5 supply pins below and to
# the M9 straps above. These stacks keep eight cuts a level: each slice's current enters at its centre line, and
# with two cuts the stacks there took about 8 mV of the top's drop. Over the slices M6 carries only the buses
# that cross them, so the tracks can be spared.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells irt_slice -grid_over_boundary
add_pdn_stripe -grid slices -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

pdngen
