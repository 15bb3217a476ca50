# lachute scan chains

source $::env(FLOW_LIBRARY)/scan.tcl
source $::env(BLOCK_FLOW)/scan_ports.tcl
source $::env(BLOCK_FLOW)/scan_chains.tcl

# split flops by clock
# The ring-clock flops form chains 94 and 95 of their own, so that no chain
# changes clock and no lockup latch is needed.
set core_flops {}
set ring_flops {}
foreach flop [scan_flops] {
  switch [scan_clock_root $flop] {
    clk { lappend core_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default { error "scan: [$flop getName] is clocked by neither clk nor ring_clk" }
  }
}

# buffer the scan inputs
# Each buffer stands at the spine edge nearest to its pin, so that the port
# wire only climbs over the slice on M7, and the chain heads are chosen
# from where the buffers stand.
set inputs {}
for {set chain 16} {$chain < 96} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
}
scan_buffer_inputs $inputs
scan_move_port_buffers $inputs

# stitch the core chains 16 to 93
# Each chain stays behind one clock gate or on the free tree. The 78 chains
# are shared out by branch size and hold 62 to about 150 flops.
set ports {}
for {set chain 16} {$chain < 94} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set asynchronous {rst_n ring_rst_n}
scan_stitch_by_branch $core_flops $ports $asynchronous $::env(REPORTS_DIR)/scan_chains.rpt

# stitch the ring chains 94 and 95
scan_stitch $ring_flops {{scan_in[94] scan_out[94]} {scan_in[95] scan_out[95]}} $asynchronous \
  $::env(REPORTS_DIR)/scan_ring_chain.rpt

# buffer the scan outputs
set outputs {}
for {set chain 16} {$chain < 96} {incr chain} {
  lappend outputs "scan_out\[$chain\]"
}
scan_buffer_outputs $outputs
scan_move_port_buffers $outputs

# add spare cells
source $::env(BLOCK_FLOW)/spares.tcl

# connect the new buffers
global_connect
