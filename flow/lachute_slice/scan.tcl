# lachute_slice scan chains

source $::env(FLOW_LIBRARY)/scan.tcl

# stitch four chains
set ports {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch [scan_flops] $ports {} $::env(REPORTS_DIR)/scan_chains.rpt

# buffer scan outputs
# Timing-driven placement removes the port buffers while scan_out is still
# tied low, so the stitch leaves each port on its last flop's output, which
# also feeds logic. Each port gets a buffer of its own again.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 4} {incr chain} {
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [scan_net_driver $net] kind driver
  if {$kind eq "inst" && [scan_is_buffer $driver] && [llength [$net getITerms]] == 1} continue

  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block $port]
  if {$port_net eq "NULL"} {
    error "scan: a net named $port exists already"
  }
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 903 "scan: $port buffered by [$buffer getName]"
}

# add spare cells
source $::env(BLOCK_FLOW)/spares.tcl

# connect the new buffers
global_connect
