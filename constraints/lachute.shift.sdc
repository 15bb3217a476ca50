# lachute scan shift mode

source /opt/signoff/sdc.tcl

set period 10000

# shift clocks
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
# The synthesised netlist has no scan flops yet, so it has no SE pin to hold.
# Every flop takes its scan input in this mode. scan_en is held at 1 on the
# scan flops' SE pins and not at the port, because an ICG whose SE is held
# at 1 passes no rising clock edge in OpenSTA, and a stock session would
# then leave every register behind a clock gate without a clock. Unused
# spare flops (names that begin with spare_) are left out: their SE is tied
# low by their cluster's tie cell, and a case value of 1 there conflicts
# with the tie (OpenSTA warning 1521).
set scan_flops {}
foreach flop [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] {
  if {![string match spare_* [get_full_name $flop]]} {
    lappend scan_flops $flop
  }
}
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
}

# clock gates
# scan_en stays at 1 for the whole mode, so the SE setup and hold checks of
# the gates are disabled. Left in, the path from scan_en into the ring_clk
# gate would be timed as a crossing from clk against the 943 ps bound.
set_disable_timing -from CLK -to SE [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# port drivers and loads
if {![info exists ::block_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# key, report and scan ports
# Chains 94 and 95 hold the ring-clock flops, so their ports are timed against ring_clk.
set core [at_mean_arrival clk]
set ring_scan_inputs [get_ports {scan_in[94] scan_in[95]}]
set ring_scan_outputs [get_ports {scan_out[94] scan_out[95]}]
set core_inputs {}
foreach port [get_ports {key_valid key_data[*] key_len[*] report_ready scan_en scan_in[*]}] {
  if {$port ni $ring_scan_inputs} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [get_ports {key_ready report_valid report_data[*] scan_out[*]}] {
  if {$port ni $ring_scan_outputs} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_in[*] ring_node_id[*]}] $ring_scan_inputs]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [concat [get_ports {ring_out[*] ring_ready}] $ring_scan_outputs]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# asynchronous resets
# rst_n and ring_rst_n enter two-flop synchronisers in their own domains. The
# zero input delay only gives the timer a start point, and the bound keeps the
# route short. Hold has no meaning for an asynchronous edge.
set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]
set_input_delay 0 -clock [get_clocks ring_clk] [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# The two shift clocks stay asynchronous, and no chain crosses between them.
# The bound is the functional one, so the crossings are held to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# on-chip variation
# The path counts from the project root, where the flow and sign-off run.
source constraints/lachute.derate.sdc
