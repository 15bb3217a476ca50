# lachute hold ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set_propagated_clock [all_clocks]

set margin $::env(ECO_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/hold_eco.spef

# read extracted parasitics
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# report the worst slacks at both corners
proc eco_summary {stage} {
  set holds {}
  foreach scene {slow fast} {
    lappend holds [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  }
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  utl::info FLW 960 [format "eco: %s, hold slow %.1f ps, hold fast %.1f ps, setup slow %.1f ps" \
    $stage {*}$holds $setup]
}

# list endpoints below the hold margin
proc eco_hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    lappend misses [list $pin [get_property $path slack]]
  }
  return $misses
}

eco_extract $spef
eco_summary "routed"
remove_fillers
global_route -start_incremental

# add delay cells in front of each missing endpoint
# Hold repair after the tree stalled on scan inputs whose source also feeds
# functional logic. A delay cell on the endpoint's own pin delays that pin
# alone, and is kept only where the pin's setup slack can pay for it.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set block [ord::get_db_block]
set index 0
set touched {}
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set misses [eco_hold_misses $margin]
  utl::info FLW 961 "eco: round $round, [llength $misses] endpoints below $margin ps hold slack"
  if {$misses eq ""} break
  set added 0
  foreach miss $misses {
    lassign $miss pin slack
    set need [expr {$margin - $slack}]
    set setup_path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set setup [expr {$setup_path eq "" ? 1e6 : [get_property $setup_path slack]}]
    if {$setup < 2 * $need + 30} {
      utl::warn FLW 962 [format "eco: %s keeps %.1f ps hold slack, setup slack %.1f ps" \
        [get_full_name $pin] $slack $setup]
      continue
    }

    # size the cell to the miss: about 12, 20, 28 and 36 ps each at the fast corner
    set cell [lindex $delay_cells [expr {min(3, int($need / 10))}]]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -load_pins [list $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    lappend touched [$net getName]
    incr index
    incr added
  }
  if {$added == 0} break
}
utl::info FLW 963 "eco: $index delay cells added"

# legalise the new cells alone
# Every other cell is locked, so no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[string match hold_eco_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute the touched nets
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/hold_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# time the result
eco_extract $spef
eco_summary "after ECO"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
