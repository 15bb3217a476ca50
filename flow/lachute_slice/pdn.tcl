# lachute_slice power grid

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build standard cell grid
# The M6 straps are the slice's supply pins. The top's M7 straps cross them
# at about a 10 um pitch. Sign-off counts 7.0 mW for each bank, and with
# straps every 5.4 um a bank saw 1.67% of drop against 1%. Straps every
# 1.8 um on M5 and M6 bring it to about 0.6%.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 1.8 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# reach sketch banks
# The bank supply pins run on M4, so the M5 straps that cross a bank reach it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
