# lachute floorplan

source $::env(FLOW_LIBRARY)/floorplan.tcl
source $::env(FLOW_LIBRARY)/scan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo $::env(SLICE_HALO)

# place slices
# The four slices stand in the corners of the core around the spine. Their
# orientations bring every pin cluster to the middle of the spine. Each slice
# starts one M5 pitch inside the core, because place_macro moves it by up to
# half a pitch to put its pins on the M5 tracks. In y the slices sit on row
# boundaries.
set slice_width [microns [[[ord::get_db] findMaster lachute_slice] getWidth]]
set slice_height [microns [[[ord::get_db] findMaster lachute_slice] getHeight]]
set inset 0.048
set west [expr {[microns [$core xMin]] + $inset}]
set east [expr {[microns [$core xMax]] - $slice_width - $inset}]
set south [microns [$core yMin]]
set north [expr {[microns [$core yMax]] - $slice_height}]
set placements {
  u_slice16 west north R0
  u_slice32 east north MY
  u_slice48 west south MX
  u_slice64 east south R180
}
foreach {name column row orientation} $placements {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no slice $name"
  }
  place_fixed_macro $inst [set $column] [set $row] $orientation
}

# find spine
set spine_bottom [expr {$south + $slice_height + $halo}]
set spine_top [expr {$north - $halo}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set channel [expr {$east - $west - $slice_width}]
utl::info FLW 922 "floorplan: slice channels [format %.3f $channel] um wide"
utl::info FLW 920 "floorplan: spine from y [format %.2f $spine_bottom] to [format %.2f $spine_top] um"

# place expansion tables
# Way 0 of each level stands in the north row and way 1 in the south row,
# west to east from /16 to /48, after a strip for the key registers. Each
# table is mirrored, so that its pins face east into the channel beside it.
# The channels are 10 um wide, so that an M5 strap pair always crosses the
# rows that the halos leave in them.
set key_strip 12.0
set table_channel 10.0

# A 2 um band of rows runs between the tables and the slice halos, so that
# the rows in each table channel join rails that the straps reach.
set table_gap 2.0
set tables {}
foreach inst [concat [instances_of_master fakeram7_256x32] [instances_of_master fakeram_256x64]] {
  if {[string match *u_lookup* [$inst getName]]} {
    lappend tables $inst
  }
}
if {[llength $tables] != 6} {
  error "floorplan: expected 6 expansion tables, found [llength $tables]"
}
foreach inst $tables {
  if {![regexp {g_level\\?\[(\d+)\\?\].*g_way\\?\[(\d+)\\?\]} [$inst getName] -> level way]} {
    error "floorplan: no level and way in [$inst getName]"
  }
  dict set table $level $way $inst
}
set x [expr {$west + $key_strip}]
foreach level {0 1 2} {
  set width [microns [[[dict get $table $level 0] getMaster] getWidth]]
  set height [microns [[[dict get $table $level 0] getMaster] getHeight]]
  place_fixed_macro [dict get $table $level 0] $x [expr {$spine_top - $table_gap - $height}] MY
  place_fixed_macro [dict get $table $level 1] $x [expr {$spine_bottom + $table_gap}] MY
  set x [expr {$x + $width + $table_channel}]
}
utl::info FLW 921 "floorplan: expansion tables end at x [format %.2f $x] um"

# place candidate list
# The two list macros stand near the east end with their pins towards the
# merge engine in the middle of the spine. The strip east of them stays free
# for the report pins of the revised floorplan.
set list_strip 12.0
set list_channel 8.0
set lists [instances_of_master fakeram_256x128]
if {[llength $lists] != 2} {
  error "floorplan: expected 2 list macros, found [llength $lists]"
}
set list_width [microns [[[lindex $lists 0] getMaster] getWidth]]
set list_height [microns [[[lindex $lists 0] getMaster] getHeight]]
set list_y [expr {$spine_middle - $list_height / 2}]
set x [expr {[microns [$core xMax]] - $list_strip - 2 * $list_width - $list_channel}]
set list_west $x
foreach inst $lists {
  place_fixed_macro $inst $x $list_y R0
  set x [expr {$x + $list_width + $list_channel}]
}

# place request queue
# The queue macro stands west of the list macros, centred in the spine, with
# its pins towards the request filter and the insert engine.
set queues {}
foreach inst [instances_of_master fakeram_256x64] {
  if {[string match *u_queue* [$inst getName]]} {
    lappend queues $inst
  }
}
if {[llength $queues] != 1} {
  error "floorplan: expected 1 request queue macro, found [llength $queues]"
}
set queue [lindex $queues 0]
set queue_width [microns [[$queue getMaster] getWidth]]
set queue_height [microns [[$queue getMaster] getHeight]]
place_fixed_macro $queue [expr {$list_west - $list_channel - $queue_width}] \
  [expr {$spine_middle - $queue_height / 2}] R0

# keep the strip east of the list macros free
# Left open, the placer filled it with list-engine and stash registers, and
# the clock tree reached them with 50 um wires past the list macros: they
# were the latest sinks of the top (read_word registers 436 to 440 ps at SS
# against 318 ps for the earliest, runs/011). A soft blockage keeps the
# global placer out of the strip and leaves it to the legaliser and to the
# report buffers of the revised floorplan, whose stage removes it. A hard one
# failed the detailed placer's check on the end caps and taps in the strip
# (DPL-0004, 742 cells not in rows).
set scale [$block getDbUnitsPerMicron]
set strip_west [expr {round(($x - $list_channel) * $scale)}]
set blockage [odb::dbBlockage_create $block $strip_west [expr {round($spine_bottom * $scale)}] \
  [$core xMax] [expr {round($spine_top * $scale)}]]
$blockage setSoft
utl::info FLW 923 [format "floorplan: strip east of the list macros blocked from x %.2f um" \
  [expr {$strip_west / double($scale)}]]

# place pins
# Top pins over a slice can only be on M7, the layer that crosses the slices.
# Pins skip the M7 supply straps, which run over the whole die.
set strap_pitch $::env(TOP_STRAP_PITCH)
set strap_offset $::env(TOP_STRAP_OFFSET)
set strap_span [expr {2 * $::env(TOP_STRAP_WIDTH) + $::env(TOP_STRAP_SPACING)}]
# Pins stand four M7 tracks apart. At three, with straps every 2.667 um, the
# global router found no M7 capacity over the slices in many columns
# (runs/012).
set pin_step 0.256
set die_middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]

# place key pins on the west edge
set key_pins [concat [ports_matching key_valid] [ports_matching key_ready] \
  [ports_matching key_len*] [ports_matching key_data*]]
set key_step 0.384
set key_start [expr {$spine_middle - ([llength $key_pins] - 1) * $key_step / 2}]
place_pin_row $key_pins left $key_start $key_step {M4 M6}

# place report pins on the north edge
set report_pins [concat [ports_matching report_valid] [ports_matching report_ready] \
  [ports_matching report_data*]]
place_pin_span $report_pins top $die_middle $pin_step M7 $strap_pitch $strap_offset $strap_span

# place clock, reset, ring and scan pins on the south edge
# The clock takes the middle of the south edge, at the foot of the tree.
set before [concat [ports_matching scan_in*] [ports_matching scan_en] [ports_matching rst_n] \
  [ports_matching ring_rst_n] [ports_matching ring_node_id*] [ports_matching ring_in*]]
set after [concat [ports_matching ring_clk] [ports_matching ring_ready] [ports_matching ring_out*] \
  [ports_matching scan_out*]]
set south_pins [concat $before clk $after]
set clock_index [llength $before]
place_pin_span $south_pins bottom $die_middle $pin_step M7 $strap_pitch $strap_offset $strap_span $clock_index

set placed [expr {[llength $key_pins] + [llength $report_pins] + [llength $south_pins]}]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: placed $placed of [llength [$block getBTerms]] ports"
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
      || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    error "floorplan: port [$bterm getName] lies outside the die"
  }
}

# swap in scan flops
scan_replace_flops scan_en
