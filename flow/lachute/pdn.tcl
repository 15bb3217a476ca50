# lachute power grid

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build spine and channel grid
# M7 straps run over the whole die and are the block's supply pins.
# The chip grid feeds them from M8.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_SPACING) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs the M6 to M7 cuts 34 nm apart, and the deck needs 45 nm.
# An 80 nm pitch both ways keeps 48 nm and puts 24 cuts into a crossing
# instead of 6, since the slices' current enters through few crossings.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# join slices
# Each M7 strap joins the slice's M6 straps where it crosses them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lachute_slice \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

# reach table and list memories
# Their supply pins run on M4, under the M5 straps of the spine grid.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeram_256x64 fakeram_256x128} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid memories -layers {M4 M5}
