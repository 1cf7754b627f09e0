# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the mesh
# M5 straps take the rails up and cross the SRAMs' M4 pins. They are as wide as the tile's,
# because at 0.12 um the cells below the banks dropped 2.6 % on VDD, fed over up to 14 um of
# M5 that also carries the banks' current. M8 runs along the strip and M9
# across it, so every M9 strap ends on both long edges, where its ends are the supply pins.
# M9 straps of 1.6 um on a 10 um pitch give each rail 16 % of the layer's tracks, and M8
# straps on a 20 um pitch cross every tile at most 20 um apart for each rail.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.312 -spacing 0.288 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -extend_to_boundary

# Vias
# The stacks through V6 and the M8 to M9 vias get wider cut pitches than pdngen's own,
# because ASAP7's deck fails its spacing rules on the default arrays there. The M5 to M8
# stacks keep to 8 rows of cuts, so that their M6 pads stay under the deck's largest M6
# width of 0.64 um across the 1.6 um M8 straps.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tiles' M5 straps are their supply pins, joined to every M8 strap that crosses them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rosehip_tile
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# SRAMs
# The SRAMs' supply pins are M4 straps along their width, joined to the M5 straps above.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
