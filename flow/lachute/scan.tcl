# lachute scan chains

source $::env(FLOW_LIBRARY)/scan.tcl

# split flops by clock
# The ring-clock flops form chain 31, so that no chain changes clock and no
# lockup latch is needed.
set core_flops {}
set ring_flops {}
foreach flop [scan_flops] {
  switch [scan_clock_root $flop] {
    clk { lappend core_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default { error "scan: [$flop getName] is clocked by neither clk nor ring_clk" }
  }
}

# stitch the core chains 16 to 30
set ports {}
for {set chain 16} {$chain < 31} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set asynchronous {rst_n ring_rst_n}
scan_stitch $core_flops $ports $asynchronous $::env(REPORTS_DIR)/scan_chains.rpt

# stitch the ring chain 31
scan_stitch $ring_flops {{scan_in[31] scan_out[31]}} $asynchronous $::env(REPORTS_DIR)/scan_ring_chain.rpt

# connect the new buffers
global_connect
