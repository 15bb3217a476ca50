# lachute functional mode, revised floorplan

# The base constraints hold unchanged, and the key and report budgets are
# then raised. A later set_input_delay or set_output_delay on the same clock
# replaces the earlier value.
source constraints/lachute.func.sdc

# key interface
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 490 [get_ports {key_valid key_data[*] key_len[*]}]

# report interface
set_input_delay {*}$core -max 490 [get_ports report_ready]
set_output_delay {*}$core -max 519 [get_ports {report_valid report_data[*]}]
