# lachute functional mode

source /opt/signoff/sdc.tcl

set period 943

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Scan is idle in this mode. The flow reads this file with SCAN_ENABLE_FREE
  # set, so that its hold repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the flow only, scan_en into the ring-clock flops is left untimed. Once
  # its input delay has a reference pin, OpenSTA starts that crossing about
  # 11 ns late and repair chases thousands of false misses.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
  # scan_en reaches all 10,000 core flops and changes only between shift and
  # capture, which the shift mode times at 10 ns. The flow gives its setup ten
  # core cycles so that repair does not chase a 943 ps budget that sign-off
  # never applies, and keeps its hold check on the launch edge.
  set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 9 -hold -from [get_ports scan_en] -to [get_clocks clk]
}

# port drivers and loads
if {![info exists ::block_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# key interface
set core [at_mean_arrival clk]
set key_inputs [get_ports {key_valid key_data[*] key_len[*]}]
set_input_delay {*}$core -max 377 $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set_output_delay {*}$core -max 424 [get_ports key_ready]
set_output_delay {*}$core -min 0 [get_ports key_ready]

# report interface
set_input_delay {*}$core -max 377 [get_ports report_ready]
set_input_delay {*}$core -min 0 [get_ports report_ready]
set report_outputs [get_ports {report_valid report_data[*]}]
set_output_delay {*}$core -max 424 $report_outputs
set_output_delay {*}$core -min 0 $report_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] ring_node_id[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] ring_ready}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# Chains 94 and 95 hold the ring-clock flops, so their ports are timed against ring_clk.
set ring_scan_inputs [get_ports {scan_in[94] scan_in[95]}]
set ring_scan_outputs [get_ports {scan_out[94] scan_out[95]}]
set core_scan_inputs {}
foreach port [get_ports {scan_en scan_in[*]}] {
  if {$port ni $ring_scan_inputs} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {$port ni $ring_scan_outputs} {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$core -max 377 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 424 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 377 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max 424 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# scan out
# The chains do not shift in this mode, so the last flop of each chain has no
# functional path to scan_out.
set_false_path -to [get_ports {scan_out[*]}]

# asynchronous resets
# rst_n and ring_rst_n enter two-flop synchronisers in their own domains. The
# zero input delay only gives the timer a start point, and the bound keeps the
# route short. Hold has no meaning for an asynchronous edge.
set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]
set_input_delay 0 -clock [get_clocks ring_clk] [get_ports ring_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# Configuration, snapshot and reset cross through synchronisers or as held
# words behind a four-phase handshake. The bound limits skew across a word,
# and hold has no meaning between asynchronous clocks.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# on-chip variation
# The path counts from the project root, where the flow and sign-off run.
source constraints/lachute.derate.sdc
