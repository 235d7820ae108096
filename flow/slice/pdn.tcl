# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a mesh of M4 and M5 straps, and the M5 straps as the block's
# supply pins, which the top reaches from M6. Nothing of the grid lies above M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The straps stand 2.7 um apart: at 5.4 um, a clock leaf buffer at a row end beside the
# device table's halo sat 5.2 um of rail from the nearest via stack and dropped 0.66%.
# They are 0.216 um wide because the top's drop analysis feeds the whole slice's current
# into each strap at the slice's centre line, and at 0.12 um the straps alone took 10 mV
# of the top's 32 mV there.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The M4 straps are of minimum width and centred between two rails. pdngen keeps
# the rail-to-M5 via stacks clear of any wider M4 strap, and the rails under it
# would then stay unconnected (PDN-0179).
add_pdn_stripe -grid core -layer M4 -width 0.024 -spacing 0.246 -pitch 10.8 -offset 2.565
add_pdn_connect -grid core -layers {M4 M5}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the whole macro. The M5 straps that pass
# over them drop onto every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
