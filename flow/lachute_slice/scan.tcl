# lachute_slice scan chains

source $::env(FLOW_LIBRARY)/scan.tcl

# stitch four chains
set ports {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch [scan_flops] $ports {} $::env(REPORTS_DIR)/scan_chains.rpt

# connect the new buffers
global_connect
