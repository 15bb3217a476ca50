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
scan_keep_port_nets $inputs $outputs

# move the flow's port buffers on the north and south edges
# The flow buffers every other port before placement, and the legaliser put
# the buffers of pins over a slice at the foot of the nearest channel. The
# nets of the slices' scan inputs (scan_in[0] to scan_in[15], pins from 15 um)
# and the ring pins then ran up to 100 um along the 1.08 um strip under the
# south slices, which the global route could not clear (GRT-0116, five edges
# at the south channel's mouth, runs/012). These buffers now stand at the
# spine edge above their pins too, with their port nets kept the same way.
set block [ord::get_db_block]
set die [$block getDieArea]
set port_inputs {}
set port_outputs {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![scan_is_buffer [[lindex $iterms 0] getInst]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_inputs [$bterm getName]
  } else {
    lappend port_outputs [$bterm getName]
  }
}
scan_move_port_buffers [concat $port_inputs $port_outputs]
scan_keep_port_nets $port_inputs $port_outputs

# connect the new buffers
global_connect
