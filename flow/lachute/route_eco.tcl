# lachute timing ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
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

# record master, place and connections of every instance
proc eco_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set snapshot [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $snapshot
}

# compare the pin shapes of two masters
proc eco_same_pins {block first second} {
  set key "$first $second"
  if {[info exists ::eco_pin_cache($key)]} {
    return $::eco_pin_cache($key)
  }
  set db [$block getDb]
  set shapes {}
  foreach name [list $first $second] {
    set master [$db findMaster $name]
    set pins [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lappend shapes [lsort $pins]
  }
  set ::eco_pin_cache($key) [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
  return $::eco_pin_cache($key)
}

# find new and changed instances and the nets whose pins changed or moved
# A Vt swap keeps every pin shape in place, so it leaves the wires alone.
proc eco_changes {block before} {
  set changes [dict create added 0 resized 0 removed 0 instances {} nets {}]
  set nets {}
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    if {![dict exists $before $name]} {
      dict incr changes added
      dict lappend changes instances $name
      lappend nets {*}[dict values $pins]
      continue
    }
    lassign [dict get $before $name] master location orient old_pins
    set new_master [[$inst getMaster] getName]
    if {$new_master ne $master} {
      dict incr changes resized
      dict lappend changes instances $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
        || ![eco_same_pins $block $master $new_master]} {
      lappend nets {*}[dict values $pins] {*}[dict values $old_pins]
    } elseif {$pins ne $old_pins} {
      foreach {pin net} $pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
          lappend nets $net
        }
      }
      foreach {pin net} $old_pins {
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
          lappend nets $net
        }
      }
    }
  }
  dict for {name record} $before {
    if {![dict exists $present $name]} {
      dict incr changes removed
      lappend nets {*}[dict values [lindex $record 3]]
    }
  }
  dict set changes nets [lsort -unique $nets]
  return $changes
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
set setup_margin 10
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
# A delay cell on the endpoint's own pin delays that pin alone. It is kept
# only where the pin's setup slack can pay for it. The HB cells are about 12,
# 20, 28 and 36 ps at the fast corner.
set hold_margin 8
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set dbu [$block getDbUnitsPerMicron]
set index 0
for {set round 1} {$round <= 3} {incr round} {
  set misses [eco_hold_misses $hold_margin]
  utl::info FLW 970 "eco: hold round $round, [llength $misses] endpoints below $hold_margin ps"
  set added 0
  foreach miss $misses {
    lassign $miss pin slack
    set need [expr {$hold_margin - $slack}]
    set setup_path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set setup [expr {$setup_path eq "" ? 1e6 : [get_property $setup_path slack]}]
    if {$setup < 3 * $need + 30} {
      continue
    }
    set cell [lindex $delay_cells [expr {min(3, int($need / 10))}]]
    # The cell goes to the pin itself. At its instance's origin, a macro pin's
    # delay cell stood up to 55 um from the pin, and the weak cell then drove
    # that wire (wd_in[53] of a list macro: 15.9 fF, 194 ps, setup -141.9 ps
    # after the route, runs/012).
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
    insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $pin]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
    incr added
  }
  if {$added == 0} break
}
eco_slack "hold repaired"

# legalise the new and resized cells alone
set changes [eco_changes $block $before]
foreach name [dict get $changes instances] {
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

# unroute every signal net
# With only the touched nets unrouted and the others' guides set aside, the
# router could not move the untouched wires next to the new cells, and the
# run on the layout of runs/011 stalled at 531 violations (76 of them M1
# spacing) for five passes. Every signal wire is now removed and every net
# keeps its guides, so the router works as in the stage that routed the
# base, from the first global route plus the incremental one for the
# touched nets.
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

set unguided 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  if {[llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 963 "eco: $unguided nets have no global route"
}
utl::info FLW 971 "eco: wires of $unrouted more nets removed, every net keeps its guides"

# route every net
# The earlier form of this stage kept the untouched wires and met DRT-1231
# on an untouched pin (runs/011); with every net rerouted the router finds
# pin access for every pin afresh, so a failure here is a fault of its own.
set route_args [list -output_drc $::env(REPORTS_DIR)/route_eco_drc.rpt \
  {*}$::env(DETAILED_ROUTE_ARGS)]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::error FLW 964 "eco: detailed route failed: $message"
}
if {![design_is_routed]} {
  utl::error FLW 967 "eco: nets are left unrouted"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/route_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/route_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
utl::info FLW 968 "eco: $violations routing violations"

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
