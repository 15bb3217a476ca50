# lachute revised floorplan ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIBRARY)/floorplan.tcl
source [file join [file dirname [info script]] eco_lib.tcl]

# load the routed base
# Port budgets count from the mean clock arrival, so the revised SDC is read
# with the tree marked as built.
set ::clock_tree_built 1
load_design eco_base.odb eco_revision.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [[ord::get_db] findMaster $::env(ECO_REPEATER)]
if {$repeater eq "NULL"} {
  error "eco: no cell $::env(ECO_REPEATER)"
}
set spacing $::env(ECO_REPEATER_SPACING)
utl::info FLW 970 "eco: base has [llength [$block getInsts]] instances"

proc point {x y} {
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc iterm_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  point $x $y
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Return the cell's input and output pins on signal nets.
proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  list $input $output
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# find the spine's east strip
# The floorplan keeps the strip between the list macros and the east core
# edge free of macros, and the band between the list macros and the north
# slice halo carries the report nets east from the foot of the north channel.
set lists [instances_of_master fakeram_256x128]
if {[llength $lists] != 2} {
  error "eco: expected 2 list macros, found [llength $lists]"
}
set list_east 0
set list_north 0
foreach inst $lists {
  set box [$inst getBBox]
  set list_east [expr {max($list_east, [microns [$box xMax]])}]
  set list_north [expr {max($list_north, [microns [$box yMax]])}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set spine_top [expr {[microns [[[$block findInst u_slice32] getBBox] yMin]] - $::env(SLICE_HALO)}]
set halo $::env(MACRO_ROWS_HALO_X)
set strip_west [expr {$list_east + $halo + 0.5}]
set strip_east [expr {[microns [$core xMax]] - 0.5}]
set band_south [expr {$list_north + $::env(MACRO_ROWS_HALO_Y) + 0.5}]
set band_north [expr {$spine_top - 0.5}]
utl::info FLW 971 [format "eco: strip x %.2f to %.2f um, band y %.2f to %.2f um" \
  $strip_west $strip_east $band_south $band_north]

# remove the base's port buffers
# Each report output keeps its register's inverter and loses the buffer next
# to the north pin. report_ready loses its input and hold buffers up to the
# net that fans out into the report streamer. Every wire they leave is
# destroyed below.
set report_pins [concat [ports_matching report_valid] [ports_matching report_ready] \
  [ports_matching report_data*]]
if {[llength $report_pins] != 101} {
  error "eco: expected 101 report ports, found [llength $report_pins]"
}
remove_fillers
global_route -start_incremental
set removed 0
set touched_nets {}
foreach name $report_pins {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  lappend touched_nets $net
  if {[$bterm getIoType] eq "OUTPUT"} {
    set inner $net
    set driver [net_driver $inner]
    while {$driver ne "" && [is_buffer [$driver getInst]] && [net_loads $inner] eq ""} {
      lassign [buffer_pins [$driver getInst]] input output
      set upstream [$input getNet]
      odb::dbInst_destroy [$driver getInst]
      incr removed
      if {$inner ne $net} {
        odb::dbNet_destroy $inner
      }
      set inner $upstream
      set driver [net_driver $inner]
    }
    if {$inner eq $net || $driver eq ""} {
      error "eco: $name has no driver ahead of its port buffers"
    }
    set driver [net_driver $inner]
    dict set chains $name [list OUTPUT $inner [iterm_point $driver]]
  } else {
    set loads [net_loads $net]
    set inner $net
    while {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      lassign [buffer_pins [[lindex $loads 0] getInst]] input output
      set downstream [$output getNet]
      odb::dbInst_destroy [$input getInst]
      incr removed
      if {$inner ne $net} {
        odb::dbNet_destroy $inner
      }
      set inner $downstream
      set loads [net_loads $inner]
    }
    if {$inner eq $net || [llength $loads] == 0} {
      error "eco: $name reaches no logic through its input buffers"
    }
    set x 0
    set y 0
    foreach load $loads {
      lassign [iterm_point $load] load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
    }
    dict set chains $name [list INPUT $inner [list $x $y]]
  }
  lappend touched_nets $inner
}
utl::info FLW 972 "eco: $removed port buffers removed"

# move the report pins to the east edge
# The pins run south from the level of the list macros' north edge on M4
# and M6 in turn, as the key pins do on the west edge.
set pin_step 0.384
set pin_start [expr {$list_north - 1.0 - ([llength $report_pins] - 1) * $pin_step}]
place_pin_row $report_pins right $pin_start $pin_step {M4 M6}
foreach name $report_pins {
  set bpins [[$block findBTerm $name] getBPins]
  if {[llength $bpins] != 1} {
    error "eco: $name has [llength $bpins] pin shapes"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMax] != [$die xMax]} {
    error "eco: $name is not on the east edge"
  }
  dict set pin_points $name [point [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
utl::info FLW 973 [format "eco: report pins on the east edge from y %.3f to %.3f um" \
  $pin_start [expr {$pin_start + ([llength $report_pins] - 1) * $pin_step}]]

# Walk a path of corner points and return the point at distance s.
proc path_point {corners s} {
  set walked 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $length >= $s && $length > 0} {
      set t [expr {($s - $walked) / $length}]
      return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    }
    set walked [expr {$walked + $length}]
  }
  return [lindex $corners end]
}

proc path_length {corners} {
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# rebuffer the report nets
# Each net runs from its logic down the north channel, east along the band
# and south through the strip to its pin, each net on a lane of its own so
# that the repeaters spread over the band and strip. Repeaters stand at most
# the repeater spacing apart, the first next to the logic and the last next
# to the pin.
set lead 2.0
set tail 4.0
set added {}
set index 0
set count [llength $report_pins]
foreach name $report_pins {
  lassign [dict get $chains $name] direction inner inner_point
  set pin_point [dict get $pin_points $name]
  set lane [expr {($index + 0.5) / $count}]
  set band_y [expr {$band_south + $lane * ($band_north - $band_south)}]
  set strip_x [expr {$strip_west + $lane * ($strip_east - $strip_west)}]
  set corners [list $inner_point [list [lindex $inner_point 0] $band_y] [list $strip_x $band_y] \
    [list $strip_x [lindex $pin_point 1]] $pin_point]
  set length [path_length $corners]
  set stages [expr {int(ceil(($length - $lead - $tail) / $spacing)) + 1}]
  set step [expr {($length - $lead - $tail) / max(1, $stages - 1)}]
  set port_net [[$block findBTerm $name] getNet]

  # chain from the logic towards the pin, or the other way for an input
  set positions {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    lappend positions [path_point $corners [expr {$lead + $stage * $step}]]
  }
  if {$direction eq "INPUT"} {
    set positions [lreverse $positions]
    set from $port_net
    set last $inner
  } else {
    set from $inner
    set last $port_net
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer_name "eco_report_buffer_[llength $added]"
    set inst [odb::dbInst_create $block $repeater $buffer_name]
    lassign [lindex $positions $stage] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lassign [buffer_pins $inst] input output
    if {$stage == $stages - 1} {
      set to $last
    } else {
      set to [odb::dbNet_create $block "eco_report_net_[llength $added]"]
    }
    $input connect $from
    $output connect $to
    set from $to
    lappend added $inst
  }
  incr index
}
global_connect
utl::info FLW 974 "eco: [llength $added] repeaters added on [llength $report_pins] report nets"

# split the report streamer's enable
# In run 016 report_ready missed its budget by 15.2 ps at SS through the
# streamer's enable, an OR2x6 driving 99 skid-register muxes (OA211x2) over
# 10 by 32 um: 57 ps with a 96 ps slew, after which each mux took 106 ps.
# The setup repair's clone move left that gate whole. Each gate on
# report_ready's inner net that drives more than ECO_SPLIT_FANOUT loads
# keeps the band of its loads nearest to it, ordered by height, and a copy
# of it beside each other band drives that band. The copies read the same
# nets, so the logic stays as it was.
set split_fanout $::env(ECO_SPLIT_FANOUT)
set ready_inner [lindex [dict get $chains report_ready] 1]
set split_index 0
foreach load [net_loads $ready_inner] {
  set gate [$load getInst]
  set output ""
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {$output eq ""} continue
  set out_net [$output getNet]
  set fanout [net_loads $out_net]
  if {[llength $fanout] <= $split_fanout || [llength [$out_net getBTerms]] > 0} continue
  set bands [expr {int(ceil(double([llength $fanout]) / $split_fanout))}]
  set ordered {}
  foreach member $fanout {
    lappend ordered [list $member {*}[iterm_point $member]]
  }
  set ordered [lsort -real -index 2 $ordered]
  set gate_y [lindex [iterm_point $output] 1]
  set groups {}
  set keep 0
  set best 1e9
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {int(round($band * double([llength $ordered]) / $bands))}]
    set last [expr {int(round(($band + 1) * double([llength $ordered]) / $bands)) - 1}]
    set members [lrange $ordered $first $last]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / [llength $members]}]
      set y [expr {$y + [lindex $member 2] / [llength $members]}]
    }
    lappend groups [list $x $y $members]
    if {abs($y - $gate_y) < $best} {
      set best [expr {abs($y - $gate_y)}]
      set keep $band
    }
  }
  for {set band 0} {$band < $bands} {incr band} {
    if {$band == $keep} continue
    lassign [lindex $groups $band] x y members
    set copy [odb::dbInst_create $block [$gate getMaster] "eco_split_$split_index"]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "eco_split_net_$split_index"]
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend added $copy
    lappend touched_nets $net
    incr split_index
  }
  lappend touched_nets $out_net
  foreach {pin net} $inputs {
    lappend touched_nets $net
  }
  utl::info FLW 988 [format "eco: %s (%s) drove %d loads, now %d bands of about %d" [$gate getName] \
    [[$gate getMaster] getName] [llength $fanout] $bands [expr {[llength $fanout] / $bands}]]
}

# keep the report_valid register to its port path
# The register (an SDFHx1, whose QN is weak) drives its port path's inverter
# and the report streamer's enable gates, which report_ready feeds too. The
# setup repair below sees only the paths from report_ready, and on the
# request-table base of run 024 it cloned three of those gates onto the
# register's net: 7 loads and 18.6 fF, 236 ps of slew and 159 ps from the
# clock, and report_valid missed its budget by 55.2 ps at SS after the route.
# Every load of the register but the port path's inverter now hangs on a
# buffer beside the register, so the repair's clones load that buffer.
set valid_inverter [[net_driver [lindex [dict get $chains report_valid] 1]] getInst]
lassign [buffer_pins $valid_inverter] valid_input valid_output
set valid_net [$valid_input getNet]
set valid_loads {}
set valid_others {}
foreach load [net_loads $valid_net] {
  if {[$load getInst] ne $valid_inverter} {
    lappend valid_loads $load
    lappend valid_others [get_full_name [get_pins [$load getName]]]
  }
}
if {$valid_others ne ""} {
  lassign [iterm_point [net_driver $valid_net]] valid_x valid_y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $valid_others -location [list $valid_x $valid_y] \
    -buffer_name eco_valid_buffer -net_name eco_valid_net
  # insert_buffer may number the names that it is given, so the buffer is
  # found as the new driver of the loads that it took
  set valid_buffer_net [[lindex $valid_loads 0] getNet]
  set valid_buffer [[net_driver $valid_buffer_net] getInst]
  if {$valid_buffer_net eq $valid_net || [[$valid_buffer getMaster] getName] ne "BUFx4f_ASAP7_75t_R"} {
    error "eco: no buffer in front of report_valid's register loads"
  }
  lappend added $valid_buffer
  lappend touched_nets $valid_net $valid_buffer_net
  utl::info FLW 998 "eco: [$valid_inverter getName] keeps report_valid's register, [llength $valid_others] loads moved behind [$valid_buffer getName]"
}
global_connect

# legalise the new cells alone
# Every other cell is locked, so no base cell moves. The base keeps the
# strip east of the list macros free by a placement blockage, which is
# removed here so that the report buffers can stand in it.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# report placed timing of the report ports
estimate_parasitics -placement
report_checks -path_delay max -to [get_ports {report_valid report_data[*]}] -format end \
  -group_path_count 5
report_checks -path_delay max -from [get_ports report_ready] -format end -group_path_count 5
report_checks -path_delay max -to [get_ports {report_valid report_data[*]}] -fields {cap slew}

# repair setup from report_ready
# On the routed base of runs/012 at the revised 490 ps budget, report_ready
# already misses by 35.5 ps at SS with its base pin on the north edge: the
# report streamer's enable fans out through a NOR2x2 (28 loads), a NAND2x2
# (22) and a BUFx3 (40) to about 100 skid registers. The repeaters to the
# east pin add to that (in runs/010, 123 ps from the pin). The repair sees
# the paths from the input ports other than the scan inputs: those from
# registers and scan inputs are set false for it and restored after it,
# since the placement estimate of the routed base is not what sign-off
# times, and the scan inputs' estimate is far off (runs/012). Its margin
# covers the placement estimate: in run 016 the data arrival at the skid
# registers was the same in the estimate and the extraction (1212.8 and
# 1212.7 ps), but the required time came out 30 ps earlier in the
# extraction (1203.9 against 1234.1 ps), so the margin is 55 ps.
set_dont_use $::env(DONT_USE_CELLS)
set before [eco_snapshot $block]
set sdc_before $::env(RESULTS_DIR)/eco_revision_before_repair.sdc
set sdc_after $::env(RESULTS_DIR)/eco_revision_after_repair.sdc
write_sdc -no_timestamp $sdc_before
set scan_inputs [get_ports {scan_in[*]}]
set_false_path -setup -from [all_registers]
set_false_path -setup -from $scan_inputs
report_checks -path_delay max -format end -group_path_count 5
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_path_exceptions -setup -from [all_registers]
unset_path_exceptions -setup -from $scan_inputs
# Removing an exception removes every exception that shares a start point
# with it, so the constraints must come out as they went in.
write_sdc -no_timestamp $sdc_after
set files {}
foreach name [list $sdc_before $sdc_after] {
  set channel [open $name]
  lappend files [read $channel]
  close $channel
}
if {[lindex $files 0] ne [lindex $files 1]} {
  utl::error FLW 978 "eco: the constraints differ after the repair ($sdc_before, $sdc_after)"
}

# legalise the repair's new and resized cells, every other cell locked
set changes [eco_changes $block $before]
array unset moving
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
check_placement -verbose
set changes [eco_changes $block $before]
utl::info FLW 977 [format "eco: setup repair added %d cells, resized %d, removed %d" \
  [dict get $changes added] [dict get $changes resized] [dict get $changes removed]]
estimate_parasitics -placement
report_checks -path_delay max -from [get_ports report_ready] -fields {cap slew fanout} -digits 1
report_checks -path_delay max -from [get_ports report_ready] -format end -group_path_count 5
report_checks -path_delay max -format end -group_path_count 5

# reroute near the edits
# The report nets and the nets of the repair get new global routes, with the
# signal nets that pass within ECO_REROUTE_MARGIN of a new or resized cell or
# a moved pin (eco_lib.tcl).
set touched_names [dict get $changes nets]
foreach net $touched_nets {
  lappend touched_names [$net getName]
}
set touched_names [lsort -unique $touched_names]
set regions {}
foreach inst $added {
  lappend regions [$inst getBBox]
}
foreach name [dict get $changes instances] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend regions [$inst getBBox]
  }
}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend regions {*}[$bpin getBoxes]
    }
  }
}
eco_reroute_near $block $touched_names $regions $::env(ECO_REROUTE_MARGIN) \
  $::env(REPORTS_DIR)/eco_revision_drc.rpt $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# write the revised layout
# The layout is written ahead of extraction, which drops the router's patch
# wires from the database.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# time the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  utl::info FLW 976 [format "eco: %s corner, setup %.1f ps, hold %.1f ps" $scene $setup $hold]
}
report_check_types -max_slew -max_capacitance -violators -digits 4
report_checks -path_delay max -to [get_ports {report_valid report_data[*]}] -format end \
  -group_path_count 5
report_checks -path_delay max -from [get_ports report_ready] -format end -group_path_count 5
report_checks -path_delay min -through [get_ports {report_*}] -format end -group_path_count 5
report_checks -path_delay max -from [get_ports {key_valid key_data[*] key_len[*]}] -format end \
  -group_path_count 5
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# The revision's route must leave every pin under the slew limit on its own
# extraction, as the base's passes must (mk/top.mk); the pins over it go to
# eco_revision_slew_unmet.txt and the stage fails rather than hand the
# layout to sign-off.
set limit [sta::max_slew_check_limit]
set unmet {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $limit} {
      lappend unmet [format "%s %.1f" [$iterm getName] $slew]
    }
  }
}
set channel [open $::env(REPORTS_DIR)/eco_revision_slew_unmet.txt w]
if {$unmet ne ""} {
  puts $channel [join $unmet "\n"]
}
close $channel
if {$unmet ne ""} {
  utl::error FLW 915 [format "eco: %d pins over the %.1f ps slew limit after the revision's route: %s" \
    [llength $unmet] $limit [join $unmet ", "]]
}
utl::info FLW 916 [format "eco: no pin over the %.1f ps slew limit after the revision's route" $limit]
