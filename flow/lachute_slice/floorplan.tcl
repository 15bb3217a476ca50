# lachute_slice floorplan

source $::env(FLOW_LIBRARY)/floorplan.tcl
source $::env(FLOW_LIBRARY)/scan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# place sketch banks
# Each row owns one pair of banks along the north edge. The first bank of a
# pair is mirrored, so that both banks face the row logic between them.
set banks [instances_of_master fakeregfile_128x64]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 sketch banks, found [llength $banks]"
}
set master [[lindex $banks 0] getMaster]
set bank_width [microns [$master getWidth]]
set bank_height [microns [$master getHeight]]
set channel [expr {([microns [$core dx]] - 8 * $bank_width) / 4}]
# Keep one M4 track below the core edge, because place_macro moves each bank
# onto the M4 tracks and may round upwards.
set bank_y [expr {[microns [$core yMax]] - $bank_height - 0.048}]
utl::info FLW 910 "floorplan: row channels [format %.2f $channel] um wide"

foreach inst $banks {
  if {![regexp {rows\\?\[(\d+)\\?\].*banks\\?\[(\d+)\\?\]} [$inst getName] -> row bank]} {
    error "floorplan: no row and bank in [$inst getName]"
  }
  set pair_x [expr {[microns [$core xMin]] + $row * (2 * $bank_width + $channel)}]
  if {$bank == 0} {
    place_fixed_macro $inst $pair_x $bank_y MY
  } else {
    place_fixed_macro $inst [expr {$pair_x + $bank_width + $channel}] $bank_y R0
  }
}

# place pin cluster
# Every pin sits in one cluster at the east end of the south edge, which the
# slice orientations bring to the spine beside the central channel. The clock
# takes the middle of the cluster.
set inputs [concat \
  [ports_matching cmd_valid] [ports_matching cmd_op*] [ports_matching cmd_epoch] \
  [ports_matching cmd_units*] [ports_matching cmd_prefix*] [ports_matching rst_n] \
  [ports_matching scan_en] [ports_matching scan_in*] [ports_matching cfg_split*] \
  [ports_matching cfg_report*]]
set outputs [concat \
  [ports_matching est_valid] [ports_matching est_split] [ports_matching est_report] \
  [ports_matching est_value*] [ports_matching slice_busy] [ports_matching scan_out*]]
set others [concat $inputs $outputs]
set middle [expr {[llength $others] / 2}]
set cluster [concat [lrange $others 0 [expr {$middle - 1}]] clk [lrange $others $middle end]]
if {[llength $cluster] != [llength [$block getBTerms]]} {
  error "floorplan: the pin cluster holds [llength $cluster] of [llength [$block getBTerms]] ports"
}

# Every pin is on M5, two tracks apart. Pins on M3 as well would leave a
# mirrored slice with one of the two layers off its tracks.
set pin_step 0.096
set cluster_end [expr {[microns [$die xMax]] - 2.0}]
set cluster_start [expr {$cluster_end - ([llength $cluster] - 1) * $pin_step}]
place_pin_row $cluster bottom $cluster_start $pin_step M5
utl::info FLW 911 "floorplan: [llength $cluster] pins from x [format %.2f $cluster_start] to [format %.2f $cluster_end] um"

# swap in scan flops
scan_replace_flops scan_en
