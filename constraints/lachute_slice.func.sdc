# lachute_slice functional mode

source /opt/signoff/sdc.tcl

set period 943
set boundary [expr {round(0.55 * $period)}]

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Scan is idle in this mode. The flow reads this file with SCAN_ENABLE_FREE
  # set, so that its hold repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
# Block views are written with block_view set, because the timing model would
# otherwise add the clock port's driver to every arc.
if {![info exists ::block_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# spine interface
# The top drives and samples every pin from a register under the pin cluster,
# so 55% of the period lies outside the slice.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan out
# The chains do not shift in this mode, so the last flop of each chain has no
# functional path to scan_out.
set_false_path -to [get_ports {scan_out[*]}]

# on-chip variation
# The path counts from the project root, where the flow and sign-off run.
source constraints/lachute_slice.derate.sdc
