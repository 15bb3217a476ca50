# lachute timing ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set_dont_use $::env(DONT_USE_CELLS)

# extract the routed database in a session of its own
# After an extraction in the same session the detailed router breaks the
# wires of nets that nobody touched (checkConnectivity errors and hundreds of
# thousands of violations on the slice).
set spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
set block [ord::get_db_block]
set start [clock seconds]

# report slack at both corners
proc eco_slack {stage} {
  foreach scene {slow fast} {
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]
      set count [llength [find_timing_paths -scenes $scene -path_delay $min_max -slack_max 0 \
                            -group_path_count 1000000 -endpoint_path_count 1]]
      utl::info FLW 960 [format "eco: %s, %s %s WNS %.1f ps, TNS %.1f ps, %d endpoints" \
        $stage $scene $check $worst $total $count]
    }
  }
}

# annotate both corners
# One set of extraction rules serves both corners. The SPEF is read once for
# each corner, since a single read leaves the fast corner a few ps off. No
# placement estimate is made, because with one the resizer and insert_buffer
# stop with EST-0104 (inconsistent parasitics state).
proc eco_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# time the routed database
eco_parasitics $spef
eco_slack "routed"

# list endpoints below a hold margin
proc eco_hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $misses
}

# open the incremental global route
# The resizer needs it on a routed database: without it a resized cell
# crashes the global router's callback (signal 11 in addDirtyNet).
remove_fillers
global_route -start_incremental
set before [eco_snapshot $block]

# trim the clock feeds on the routed wires
# The feed buffers of the clock gates, memories and slices were sized on the
# placement estimate; clock_trim.tcl says why and how they are sized again
# here, ahead of the repairs, which then see the trimmed clock.
foreach root {clk ring_clk} {
  clock_trim $root $::env(SLICE_VIEWS) $::env(DONT_USE_CELLS) 35.0 150.0
}
eco_slack "clock trimmed"

# repair slew and capacitance on the extracted wires
# The routed layout of runs/011 had pins over the slew limit at SS that the
# estimates before routing had passed, such as the 30 or so loads of one
# list-filter net at 0.353 ns. The repair works on the extracted wires of
# this session and may stop with RSZ-0074 on a net it has changed, like the
# setup repair below; it then keeps what it has done.
if {[catch {repair_design -slew_margin 10 -cap_margin 10 -verbose} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  utl::warn FLW 978 "eco: design repair stopped: $message"
}

# repair the port wires
# The design repair leaves the wire between a port and its port buffer
# alone. On the layout of runs/012 it left 14 pins over the slew limit at SS,
# all on scan port nets whose pins lie under a south slice: input buffers
# 107 um up into the spine (scan_in_30_buffer/A 0.417 ns) and output buffers
# at the spine edge 60 um from their pins (scan_out_61_buffer/Y 0.331 ns).
# An input port gets a buffer where its wire leaves the slice below it, in
# front of each load pin over the margin; an output port buffer over the
# margin is sized up. The margin is the design repair's.
set slew_limit [sta::max_slew_check_limit]
set slew_target [expr {0.9 * $slew_limit}]
set port_buffer BUFx4f_ASAP7_75t_R
set port_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set dbu [$block getDbUnitsPerMicron]
eco_port_geometry $block

set port_inserted 0
set port_resized 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$bterm getIoType] eq "INPUT"} {
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin slew_max] > $slew_target} {
        lappend slow [get_full_name $pin]
      }
    }
    if {$slow eq ""} continue
    insert_buffer -buffer_cell $port_buffer -load_pins $slow -location [eco_port_exit $box] \
      -buffer_name eco_port_$port_inserted -net_name eco_port_net_$port_inserted
    utl::info FLW 979 "eco: [$bterm getName] buffered at its exit for [join $slow]"
    incr port_inserted
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set pin [get_pins [$driver getName]]
    if {[get_property $pin slew_max] <= $slew_target} continue
    set inst [$driver getInst]
    set from [[$inst getMaster] getName]
    foreach size $port_sizes {
      replace_cell [get_cells [$inst getName]] $size
      if {[get_property $pin slew_max] <= $slew_target} break
    }
    utl::info FLW 979 [format "eco: %s driver %s %s -> %s, %.1f ps" [$bterm getName] \
      [$inst getName] $from [[$inst getMaster] getName] [get_property $pin slew_max]]
    incr port_resized
  }
}
utl::info FLW 980 "eco: $port_inserted input port wires buffered, $port_resized output port buffers sized up"

# straighten the scan input chains
# A scan input that feeds a slice chain crosses the die through buffers that
# the placement repair set wherever there was room. In run 015 the chain from
# scan_in[5] to u_slice32 zigzagged through four buffers over about 600 um,
# for a route of 280 um, and missed setup in func mode by 43 ps at SS. The
# buffers of a chain into a slice that runs over 1.25 times its route are set
# evenly along the route: from the pin to its exit, across to the load's
# column, then to the load. With the chains into the spine's own flops moved
# as well (35 chains), their new legs crowded the row above the south slices
# and the incremental global route stopped with GRT-0232, so a chain into a
# spine flop is set along its route only where its path misses the setup
# margin at SS. The setup repair below leaves the scan inputs out, so nothing
# else mends them: in run 024 the chain from scan_in[23] to a key path flop
# ran through seven buffers over about 400 um, three of them hold buffers
# that the repairs before routing had set far apart, and missed setup by
# 29.4 ps.
proc eco_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc eco_setup_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}
set setup_margin 10
set straightened {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
             [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set net [$bterm getNet]
  set chain {}
  set sink ""
  while {$sink eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set sink [lindex $loads 0]
      break
    }
    lappend chain $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$sink eq "" || $chain eq ""} continue
  if {[[[$sink getInst] getMaster] getName] ne "lachute_slice" && \
        [eco_setup_slack [get_pins [$sink getName]]] >= $setup_margin} continue
  set length 0
  set previous $pin
  foreach inst $chain {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set point [eco_point $iterm]
      }
    }
    set length [expr {$length + [eco_distance $previous $point]}]
    set previous $point
  }
  set end [eco_point $sink]
  set length [expr {$length + [eco_distance $previous $end]}]
  set exit [eco_port_exit $box]
  set corner [list [lindex $end 0] [lindex $exit 1]]
  set leg [expr {[eco_distance $exit $corner] + [eco_distance $corner $end]}]
  set route [expr {[eco_distance $pin $exit] + $leg}]
  if {$length <= 1.25 * $route} continue
  set count [llength $chain]
  set index 0
  foreach inst $chain {
    set s [expr {$leg * $index / $count}]
    set first [eco_distance $exit $corner]
    if {$s <= $first} {
      set fraction [expr {$first > 0 ? $s / $first : 0}]
      set x [expr {[lindex $exit 0] + $fraction * ([lindex $corner 0] - [lindex $exit 0])}]
      set y [lindex $exit 1]
    } else {
      set fraction [expr {($s - $first) / max(1e-6, [eco_distance $corner $end])}]
      set x [lindex $corner 0]
      set y [expr {[lindex $corner 1] + $fraction * ([lindex $end 1] - [lindex $corner 1])}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend straightened [$inst getName]
    incr index
  }
  utl::info FLW 987 [format "eco: %s chain of %d buffers to %s set along its route, %.0f um to %.0f um" \
    [$bterm getName] $count [$sink getName] $length $route]
}

# repair setup on the data paths
# The scan inputs run unbuffered from the edge to their first flops, which
# placement has to mend. Their paths are left out here so that the repair
# works on the slow-corner data paths. Buffering is left out too, because it
# builds trees from the incremental global routes, which hold the routed
# nets only in part. Even so the repair can stop with RSZ-0074 on a net it
# has changed, and then keeps what it has done. Each move takes about 8 s
# here, and the worst slack stops improving after about 60 of them, so the
# repair is held to the worst 5% of the misses and 100 moves.
set scan_inputs [get_ports {scan_in[*]}]
set_false_path -setup -from $scan_inputs
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 5 -max_iterations 100 \
              -sequence "unbuffer,vt_swap,sizeup,swap" -verbose} message]} {
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  utl::warn FLW 961 "eco: setup repair stopped: $message"
}
unset_path_exceptions -setup -from $scan_inputs
eco_slack "setup repaired"

# add delay cells in front of each hold miss
# A delay cell on the endpoint's own pin delays that pin alone. Each miss
# tries the cells from the fastest up, on the one inserted instance: the
# first that brings the pin's hold slack at the fast corner to the margin
# and leaves its setup slack at the slow corner at least setup_floor ps
# stays. A cell that meets hold but not the floor ends the search, since the
# slower cells cost more setup; the pin then keeps the slowest cell that held
# the floor, or none. The floor leaves room for the new cell's wire, which
# this session times without parasitics. In run 025 a fixed rule (a cell by
# the hold need, kept where setup was at least three times the need plus 30
# ps) put an HB1xp67 on list macro pin wd_in[123] of g_way[1]: driving the
# macro's pin it took 69.9 ps at SS, and the pin missed setup by 34.4 ps
# after the ECO's route with 33.7 ps of hold to spare.
set hold_margin 8
set setup_floor 10
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
  HB4xp67_ASAP7_75t_R}
set db [ord::get_db]
proc eco_pin_slack {pin min_max scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay $min_max -scenes $scene] 0]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}
# Take an inserted delay cell out again: its load goes back to the cell's
# input net.
proc eco_hold_undo {cell iterm} {
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $in_net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}
set dbu [$block getDbUnitsPerMicron]
set index 0
set undone {}
for {set round 1} {$round <= 3} {incr round} {
  set misses [eco_hold_misses $hold_margin]
  utl::info FLW 970 "eco: hold round $round, [llength $misses] endpoints below $hold_margin ps"
  set added 0
  foreach miss $misses {
    lassign $miss pin slack
    set need [expr {$hold_margin - $slack}]
    if {[get_full_name $pin] in $undone || [eco_pin_slack $pin max slow] < $need + $setup_floor} {
      continue
    }
    # The cell goes to the pin itself. At its instance's origin, a macro pin's
    # delay cell stood up to 55 um from the pin, and the weak cell then drove
    # that wire (wd_in[53] of a list macro: 15.9 fF, 194 ps, setup -141.9 ps
    # after the route, runs/012).
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set name [get_full_name $pin]
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    set cell [[[$iterm getNet] getFirstOutput] getInst]
    set kept ""
    foreach master $delay_cells {
      $cell swapMaster [$db findMaster $master]
      set hold [eco_pin_slack $pin min fast]
      set setup [eco_pin_slack $pin max slow]
      if {$setup < $setup_floor} break
      set kept $master
      if {$hold >= $hold_margin} break
    }
    if {$kept eq ""} {
      eco_hold_undo $cell $iterm
      lappend undone $name
      utl::info FLW 975 [format "eco: no delay cell for %s (hold %.1f ps, setup %.1f ps with %s)" \
        $name $slack $setup [lindex $delay_cells 0]]
      continue
    }
    $cell swapMaster [$db findMaster $kept]
    incr index
    incr added
  }
  if {$added == 0} break
}
utl::info FLW 975 "eco: $index delay cells kept, [llength $undone] taken out again"
eco_slack "hold repaired"

# legalise the new and resized cells alone
set changes [eco_changes $block $before]
foreach name [concat [dict get $changes instances] $straightened] {
  set moving($name) 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moving([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changes [eco_changes $block $before]
set touched [dict get $changes nets]
utl::info FLW 962 [format "eco: %d cells added, %d resized, %d removed, %d nets to reroute" \
  [dict get $changes added] [dict get $changes resized] [dict get $changes removed] [llength $touched]]

# reroute every net
# The touched nets get new global routes, then every signal net is routed
# afresh (eco_lib.tcl says why).
eco_route_all $block $touched $::env(REPORTS_DIR)/route_eco_drc.rpt

# fill and connect supplies
check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

utl::info FLW 969 "eco: [expr {[clock seconds] - $start}] s to the routed result"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# time the result
# The database is written first, since extraction can alter its wires.
set spef $::env(RESULTS_DIR)/route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
eco_parasitics $spef
eco_slack "after ECO"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
