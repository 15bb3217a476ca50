# lachute timing repair after the clock tree

source $::env(FLOW_LIBRARY)/clock_balance.tcl
source $::env(BLOCK_FLOW)/clock_leaves.tcl
source $::env(BLOCK_FLOW)/scan_ports.tcl

# reread constraints
# Port budgets count from the mean clock arrival, which exists only now that
# the tree is built, so the project SDC is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# buffer the scan ports
# The placement stage gives each top scan port a buffer of its own. This
# catches a database placed before that step existed, and changes nothing
# on one placed with it.
set outputs {}
for {set chain 16} {$chain < 96} {incr chain} {
  lappend outputs "scan_out\[$chain\]"
}
scan_buffer_outputs $outputs
set inputs {}
for {set chain 16} {$chain < 96} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
}
scan_buffer_inputs $inputs
global_connect

# clone wide clock leaves
# Leaves over 20 um (the tree's cluster diameter) get one buffer for each
# cluster of at most 14 um, and leaf buffers far from their sinks move to
# them, before the gates' latencies are measured.
clock_clone_leaves 20 14
estimate_parasitics -placement

# move the clock gates onto the register tree
# The tree builder keeps the 20 clock gates on a tree of their own that
# shares no buffer with the flops, and their flops came 40 ps ahead of the
# ungated ones (slow, late arrival), which with 5% OCV on unshared paths left
# scan shift hold misses of 73 ps between the two kinds of neighbours.
# The feed of a gate is one of the three taps of the register tree that
# switch last before its target, through GATE_CLOCK_BUFFER or a weaker
# buffer, whichever brings the gate closest to its target. With two taps and
# one buffer the stash gates came 7 to 26 ps late (runs/011).
clock_balance_gates [list $::env(GATE_CLOCK_BUFFER) BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L]

# attach memory and slice clocks
# A slice's flops sit behind its own tree, so its clock pin is fed that much
# earlier than the top's flops.
set slice_latency [clock_internal_latency $::env(SLICE_VIEWS)/lachute_slice_slow.lib]
utl::info FLW 943 [format "clock: slice tree latency %.1f ps" $slice_latency]
clock_balance_macro_pins [dict create lachute_slice $slice_latency] \
  [list $::env(MACRO_CLOCK_BUFFER) BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L]

# show the worst endpoints before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end

# repair and legalise
# Setup is repaired first. Hold repair is bounded to 5% of the instances in
# buffers (about 3,000), because with the gates on their own tree it once
# went on adding one a pass at the key input registers without gaining.
# The placement estimate is closest for short nets, so this repair takes a
# smaller margin than the one on the global routes.
set route_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $route_margin
if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
  # The bound ends the pass with RSZ-0060, which would stop the stage, so
  # the remaining misses are reported and left to the later stages.
  utl::warn FLW 944 "clock: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
