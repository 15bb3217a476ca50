# lachute_slice scan shift mode

source /opt/signoff/sdc.tcl

set period 10000
set boundary [expr {round(0.55 * $period)}]

# shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# Every flop takes its scan input in this mode. OpenSTA passes no clock edge
# through an ICG whose SE is held high, so it leaves the gated registers untimed.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
if {![info exists ::block_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# spine and scan interface
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
# The path counts from the project root, where the flow and sign-off run.
source constraints/lachute_slice.derate.sdc
