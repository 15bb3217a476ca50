# lachute slew repair on the extraction of the timing ECO's result
# The timing ECO repairs slew on the extraction of the routed database and
# then routes every net again, so a net can come out of that route slower
# than the repair saw it. In run 015 slice_split_threshold[29], an INVx2
# driving the four slices' configuration pins over about 36 fF of wire,
# went from 0.317 ns to 0.331 ns at SS (limit 0.32 ns); the design repair
# before the route had not sized it, though it was inside the repair's 10%
# margin. This session reads the ECO's database with its own extraction,
# sizes up the driver of every net with a pin over 90% of the slew limit at
# either corner until the net's worst pin is below that, legalises the
# resized cells alone and routes their nets and the nets that pass near
# them again (eco_lib.tcl). A net's wire and its extraction stay the same
# while its driver is sized, so each step is timed on the real wire. An
# input port's wire, which has no driver to size, and a wire that the
# largest driver cannot mend get a buffer instead.
# The route of one pass can itself leave a pin slower than the pass saw it:
# in run 026 the top's sign-off read 320.8 ps at SS (limit 320 ps) on the
# input of hold12774 after the slew pass. So each pass ends by listing the
# pins of its own extraction that stand over 95% of the limit, the share
# at which a pass splits a wire, in route_slew_over.txt, and the number of
# cells it resized or added in route_slew_changed.txt; make runs another
# pass on that result while pins are listed and the last pass changed
# something, three passes at most (mk/top.mk). SLEW_INPUT names the SPEF
# that a pass reads: the timing ECO's (route_eco) for the first pass, the
# previous pass's (route_slew) for the next.
# A pass also sizes up cells on the worst path of each endpoint under the
# setup margin at SS (setup_sizing below): in run 027 the path from the
# scan_in[5] port into u_slice32/scan_in[1], behind a BUFx2 driving 27 fF
# of wire, stood at -6.4 ps at SS after the timing ECO's route and at
# -16.9 ps after the third pass. The pass's worst setup slack at SS, hold
# slack at FF and the slice clock pins' spread go to route_slew_timing.txt,
# and make runs another pass while either slack is negative or the pins
# stand too far apart, as for slew. The
# pins over the limit itself go to route_slew_unmet.txt, and make fails the
# stage if the last pass leaves any, rather than hand the database on.
# Before its repairs, a pass trims the slices' clock pins by the threshold
# voltage of their feed buffers (slice_clock_trim below), which needs no
# route, and it ends by reporting the pins at SS and FF.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start [clock seconds]
set spef $::env(RESULTS_DIR)/$::env(SLEW_INPUT).spef
if {![file exists $spef]} {
  utl::error FLW 997 "eco: $spef, the extraction that the slew pass reads, is missing"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# distance around each resized cell within which other wires are routed
# again, in um, as in the revision (mk/eco.mk)
set reroute_margin 1.0
set limit [sta::max_slew_check_limit]
set target [expr {0.9 * $limit}]
set dont_use_patterns $::env(DONT_USE_CELLS)

# worst slew over a net's pins at both corners, in the library's time unit (ps)
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# larger cells of a standard cell's family: the same name with a larger
# integer drive and the same threshold voltage, by area
proc larger_cells {master} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> family drive fast vt]} {
    return {}
  }
  set current [get_property [lindex [get_lib_cells */$master] 0] area]
  set cells {}
  foreach cell [get_lib_cells */${family}x*_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9\]+f?_$vt\$" $name]} continue
    set excluded 0
    foreach pattern $::dont_use_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    set area [get_property $cell area]
    if {!$excluded && $area > $current} {
      lappend cells [list $name $area]
    }
  }
  return [lmap cell [lsort -real -index 1 $cells] {lindex $cell 0}]
}

# slice clock pins
# The timing ECO's clock trim sets the four slices' clock pins on the routed
# wires before its own route, which routes every net again. In run 027 the
# pins came out 226.2 to 238.4 ps at SS on the flow's extraction of the
# final database, where the trim had set them 227.5 to 231.3 ps, and flat
# timing of run 028 read them 12.0, 11.0 and 10.5 ps apart at SS, TT and FF
# against the plan's 10 ps; the timing ECO of run 029 left them 18.4 ps
# apart. A feed buffer sized again would need its nets routed again, which
# moves the pins once more, so the pass trims them first by the threshold
# voltage of the buffers in front of each pin: the kit's L, R and SL cells
# of one size share their layout but for the implant layers, so a swap keeps
# every wire and needs no route. Each combination is timed at SS and FF
# (late arrival, as flat timing reads the pins). Of the combinations whose
# latest pin at either corner comes no later than before, so that the
# slices, which hold the latest sinks of the tree, do not widen the skew,
# the one with the least spread over both corners is kept if it gains 1 ps,
# and only if the worst setup slack at SS and hold slack at FF stay at or
# above zero, or no more than 0.5 ps below a negative figure (the change
# that a swap's pin capacitance makes on the tree net's other branches);
# else the next is tried. Where flavours leave the pins more than 6 ps
# apart, a slice whose latest option at SS or FF stays more than 6 ps
# before the earliest option of the latest slice gets a series buffer at
# its pin, as in the
# timing ECO's trim; its size and flavour and its feed's flavour are chosen
# with the others', its nets are routed by the pass, and the next pass times
# them as routed and trims the flavours again. The trim runs before the
# pass's snapshot, so swaps are not counted as changes to route.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lachute_slice"} {
    lappend slice_pins "[$inst getName]/clk"
  }
}
if {[llength $slice_pins] != 4} {
  utl::error FLW 918 "eco: [llength $slice_pins] slice clock pins found, not 4"
}
# The late clock arrival at a slice's clock pin in a scene, in ps: the
# capture clock delay of a hold check on the slice's scan input. At SS it
# must equal the pin's own late arrival, which is the latest over the scenes.
proc slice_arrival {pin scene} {
  set inst [file dirname $pin]
  set end [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $inst/scan_in[0]]] 0]
  if {$end eq ""} {
    utl::error FLW 929 "eco: no hold path into $inst/scan_in\[0\] in scene $scene"
  }
  set arrival [sta::time_sta_ui [$end target_clk_delay]]
  if {$scene eq "slow"} {
    set own [get_property [get_pins $pin] arrival_max_rise]
    if {abs($own - $arrival) > 0.5} {
      utl::error FLW 929 [format "eco: %s reads %.1f ps as a hold capture at SS and %.1f ps as its arrival" \
        $pin $arrival $own]
    }
  }
  return $arrival
}
proc slice_spread {arrivals} {
  set spread 0.0
  foreach scene {slow fast} {
    set values [lmap pin [dict keys $arrivals] {dict get $arrivals $pin $scene}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $spread
}
proc slice_latest {arrivals scene} {
  tcl::mathfunc::max {*}[lmap pin [dict keys $arrivals] {dict get $arrivals $pin $scene}]
}
# Each slice's flavour options: a dict from pin to a list of options, each
# {masters arrivals}, where masters lists the master of each cell in front
# of the pin (the feed buffer, and a series buffer if there is one) and
# arrivals is {slow S fast F}. cells lists the names of those cells per pin.
proc cell_master {name} {
  [[[ord::get_db_block] findInst $name] getMaster] getName
}
proc slice_flavours {master} {
  if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return {}
  }
  set found {}
  foreach flavour {L R SL} {
    if {[get_lib_cells -quiet */$stem$flavour] ne ""} {
      lappend found $stem$flavour
    }
  }
  return $found
}
proc slice_options {pin cells} {
  set lists {{}}
  foreach cell $cells {
    set next {}
    foreach combo $lists {
      foreach master [slice_flavours [cell_master $cell]] {
        lappend next [concat $combo [list $master]]
      }
    }
    set lists $next
  }
  set from [lmap cell $cells {cell_master $cell}]
  set options {}
  foreach combo $lists {
    foreach cell $cells master $combo {
      replace_cell [get_cells $cell] $master
    }
    lappend options [list $combo [dict create slow [slice_arrival $pin slow] fast [slice_arrival $pin fast]]]
  }
  foreach cell $cells master $from {
    replace_cell [get_cells $cell] $master
  }
  return $options
}
# The cells in front of a slice's clock pin: its driver, and the driver's
# driver if the first is one of the pass's own series buffers.
proc slice_cells {block pin} {
  set driver [[[[$block findITerm $pin] getNet] getFirstOutput] getInst]
  set cells [list [$driver getName]]
  if {[string match slice_trim_buffer_* [$driver getName]]} {
    set feed [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set cells [list [$feed getName] [$driver getName]]
  }
  foreach cell $cells {
    if {[slice_flavours [cell_master $cell]] eq ""} {
      utl::error FLW 929 "eco: $pin is fed by $cell, not a buffer of the kit"
    }
  }
  return $cells
}
# The best combination of options: of those whose latest pin at either
# corner comes no later than limit (a dict of slow and fast), the one with
# the least spread, then the fewest cells changed; returns a ranked list of
# {choice spread changes}, choice being one option index per pin.
proc slice_rank {pins options limits currents} {
  set choices {{}}
  foreach pin $pins {
    set next {}
    foreach choice $choices {
      for {set i 0} {$i < [llength [dict get $options $pin]]} {incr i} {
        lappend next [concat $choice [list $i]]
      }
    }
    set choices $next
  }
  set ranked {}
  foreach choice $choices {
    set arrivals [dict create]
    set changes 0
    foreach pin $pins index $choice {
      lassign [lindex [dict get $options $pin] $index] masters arrival
      dict set arrivals $pin $arrival
      foreach master $masters current [dict get $currents $pin] {
        if {$master ne $current} {
          incr changes
        }
      }
    }
    if {[slice_latest $arrivals slow] > [dict get $limits slow] + 0.05
        || [slice_latest $arrivals fast] > [dict get $limits fast] + 0.05} continue
    lappend ranked [list $choice [slice_spread $arrivals] $changes]
  }
  lsort -real -index 1 [lsort -integer -index 2 $ranked]
}
proc slice_measure {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    dict set arrivals $pin [dict create slow [slice_arrival $pin slow] fast [slice_arrival $pin fast]]
  }
  return $arrivals
}
proc slice_report {label arrivals pins} {
  utl::info FLW 929 [format "eco: slice clock pins %.1f ps apart %s (SS %s, FF %s)" [slice_spread $arrivals] $label \
    [join [lmap pin $pins {format %.1f [dict get $arrivals $pin slow]}] " "] \
    [join [lmap pin $pins {format %.1f [dict get $arrivals $pin fast]}] " "]]
}
# Trim the slices' clock pins. Returns the names of the series buffers
# added, whose nets the pass routes.
proc slice_clock_trim {block pins} {
  set now [slice_measure $pins]
  set spread [slice_spread $now]
  slice_report "before the trim" $now $pins
  set limits [dict create slow [slice_latest $now slow] fast [slice_latest $now fast]]
  set wns [scene_slack slow max]
  set whs [scene_slack fast min]
  # A slack that is negative may fall by 0.5 ps, the change that a swap's
  # pin capacitance makes on the other branches of a tree net.
  set setup_floor [expr {$wns < 0.0 ? $wns - 0.5 : 0.0}]
  set hold_floor [expr {$whs < 0.0 ? $whs - 0.5 : 0.0}]

  # flavours alone
  set cells [dict create]
  set options [dict create]
  set currents [dict create]
  foreach pin $pins {
    dict set cells $pin [slice_cells $block $pin]
    dict set currents $pin [lmap cell [dict get $cells $pin] {cell_master $cell}]
    dict set options $pin [slice_options $pin [dict get $cells $pin]]
  }
  set ranked [slice_rank $pins $options $limits $currents]
  set best [expr {$ranked eq "" ? $spread : [lindex $ranked 0 1]}]

  # A slice that flavours cannot bring within 6 ps gets a series buffer at
  # its pin, as the clock trim of the timing ECO does: each slice whose
  # latest flavour option at SS or FF stays more than 6 ps before the
  # earliest that the latest slice can reach. Its size and flavour and its feed's
  # flavour are then chosen with the others'. The new wires are estimated
  # here, and the next pass times them as routed.
  set added {}
  if {$best > 6.0} {
    set needs {}
    foreach scene {slow fast} {
      set latest_now [lindex [lsort -real -decreasing -stride 2 -index 1 [slice_scene $now $scene]] 0]
      set floor [tcl::mathfunc::min {*}[lmap option [dict get $options $latest_now] \
        {dict get [lindex $option 1] $scene}]]
      foreach pin $pins {
        set reach [tcl::mathfunc::max {*}[lmap option [dict get $options $pin] {dict get [lindex $option 1] $scene}]]
        if {$reach < $floor - 6.0 && $pin ni $needs} {
          lappend needs $pin
        }
      }
    }
    set masters [slice_series_masters]
    foreach pin $pins {
      if {[llength [dict get $cells $pin]] > 1 || $pin ni $needs} continue
      set iterm [$block findITerm $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set dbu [$block getDbUnitsPerMicron]
      set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] slice_trim_buffer_*]]
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slice_trim_buffer_$index -net_name slice_trim_net_$index
      set series [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match slice_trim_buffer_* [$series getName]]} {
        utl::error FLW 929 "eco: the series buffer in front of $pin was not added"
      }
      lappend added [$series getName]
      set feed [lindex [dict get $cells $pin] 0]
      dict set cells $pin [list $feed [$series getName]]
      dict set currents $pin [list [lindex [dict get $currents $pin] 0] BUFx24_ASAP7_75t_L]
      # every size and flavour of the series buffer with each flavour of the feed
      set pin_options {}
      set slew_limit [expr {max([get_property [get_pins $pin] slew_max], 45.0)}]
      foreach feed_master [slice_flavours [lindex [dict get $currents $pin] 0]] {
        replace_cell [get_cells $feed] $feed_master
        foreach master $masters {
          replace_cell [get_cells [$series getName]] $master
          if {[get_property [get_pins $pin] slew_max] > $slew_limit} continue
          lappend pin_options [list [list $feed_master $master] \
            [dict create slow [slice_arrival $pin slow] fast [slice_arrival $pin fast]]]
        }
      }
      replace_cell [get_cells $feed] [lindex [dict get $currents $pin] 0]
      replace_cell [get_cells [$series getName]] BUFx24_ASAP7_75t_L
      dict set options $pin $pin_options
      utl::info FLW 929 [format "eco: %s gets series buffer %s, %d options" $pin [$series getName] \
        [llength $pin_options]]
    }
    if {$added ne ""} {
      set ranked [slice_rank $pins $options $limits $currents]
    }
  }

  foreach entry [lrange $ranked 0 9] {
    lassign $entry choice predicted
    if {$predicted > $spread - 1.0 && $added eq ""} break
    foreach pin $pins index $choice {
      foreach cell [dict get $cells $pin] master [lindex [dict get $options $pin] $index 0] {
        replace_cell [get_cells $cell] $master
      }
    }
    set setup [scene_slack slow max]
    set hold [scene_slack fast min]
    set arrivals [slice_measure $pins]
    set measured [slice_spread $arrivals]
    if {$setup >= $setup_floor && $hold >= $hold_floor && ($measured <= $spread - 1.0 || $added ne "")} {
      foreach pin $pins index $choice {
        set masters [lindex [dict get $options $pin] $index 0]
        foreach cell [dict get $cells $pin] master $masters current [dict get $currents $pin] {
          if {$master ne $current} {
            utl::info FLW 929 [format "eco: %s: %s %s -> %s" $pin $cell $current $master]
          }
        }
      }
      slice_report [format "after the trim, setup %.1f ps at SS, hold %.1f ps at FF," $setup $hold] $arrivals $pins
      return $added
    }
    utl::info FLW 929 [format "eco: trim {%s} refused: %.1f ps apart, setup %.1f ps, hold %.1f ps" \
      [join [lmap pin $pins index $choice {join [lindex [dict get $options $pin] $index 0] +}]] \
      $measured $setup $hold]
    foreach pin $pins {
      foreach cell [dict get $cells $pin] master [dict get $currents $pin] {
        replace_cell [get_cells $cell] $master
      }
    }
  }
  # Without a trim that keeps setup and hold, the series buffers come out
  # again and the pass's extraction is read once more, since the insertion
  # dropped the feed nets' parasitics.
  if {$added ne ""} {
    foreach pin $pins {
      if {[llength [dict get $cells $pin]] < 2} continue
      set series [$block findInst [lindex [dict get $cells $pin] 1]]
      if {[lsearch -exact $added [$series getName]] < 0} continue
      set in_net [[$series findITerm A] getNet]
      set out_net [[$series findITerm Y] getNet]
      set iterm [$block findITerm $pin]
      $iterm disconnect
      $iterm connect $in_net
      odb::dbInst_destroy $series
      odb::dbNet_destroy $out_net
    }
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
    slice_report "with the series buffers taken out again" [slice_measure $pins] $pins
  }
  utl::info FLW 929 "eco: slice clock feeds stay"
  return {}
}
# every BUF of the kit in the L, R and SL flavours that the flow may use
proc slice_series_masters {} {
  set masters {}
  foreach cell [get_lib_cells {*/BUFx*_ASAP7_75t_L */BUFx*_ASAP7_75t_R */BUFx*_ASAP7_75t_SL}] {
    set name [get_name $cell]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} $name]} continue
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded && $name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}
# a dict from pin to its arrival in one scene
proc slice_scene {arrivals scene} {
  set values [dict create]
  foreach pin [dict keys $arrivals] {
    dict set values $pin [dict get $arrivals $pin $scene]
  }
  return $values
}
proc scene_slack {scene kind} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}
remove_fillers
global_route -start_incremental
set slice_added [slice_clock_trim $block $slice_pins]

# list the nets over the target
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set slew [net_slew $net]
  if {$slew > $target} {
    lappend over [list $net $slew]
  }
}
utl::info FLW 990 [format "eco: %d nets with a pin over %.1f ps" [llength $over] $target]

set before [eco_snapshot $block]
eco_port_geometry $block
set port_buffer BUFx4f_ASAP7_75t_R
set port_index 0
set split_buffer BUFx6f_ASAP7_75t_R
set split_index 0

# an instance pin's place in um
proc eco_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
set unmet {}
foreach entry $over {
  lassign $entry net slew
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }

  # An input port's wire has no cell to size. In run 021 the timing ECO's
  # route left scan_in[32] at 342.3 ps and scan_in[30] at 312.4 ps (SS),
  # after the ECO's port repair had found them below its margin on the
  # routed database. Such a port gets a buffer where its wire leaves the
  # slice in front of it, for each load over the target, as in the timing
  # ECO; the new wires are timed by the extraction at the end.
  set bterms [$net getBTerms]
  if {$driver eq "" && [llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
    set bterm [lindex $bterms 0]
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin slew_max] > $target} {
        lappend slow [get_full_name $pin]
      }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set location [eco_port_exit $box]
    insert_buffer -buffer_cell $port_buffer -load_pins $slow -location $location \
      -buffer_name eco_slew_port_$port_index -net_name eco_slew_port_net_$port_index
    utl::info FLW 995 [format "eco: %s, %.1f ps, buffered at (%.1f, %.1f) for %s" [$bterm getName] $slew \
      {*}$location [join $slow]]
    incr port_index
    continue
  }
  set from ""
  if {$driver ne ""} {
    set inst [$driver getInst]
    set from [[$inst getMaster] getName]
    foreach size [larger_cells $from] {
      replace_cell [get_cells [$inst getName]] $size
      if {[net_slew $net] <= $target} break
    }
  }
  set after [net_slew $net]
  if {$driver eq ""} {
    utl::warn FLW 991 [format "eco: %s has no cell driver, %.1f ps left" [$net getName] $after]
  } else {
    utl::info FLW 992 [format "eco: %s driver %s %s -> %s, %.1f ps -> %.1f ps" [$net getName] \
      [$inst getName] $from [[$inst getMaster] getName] $slew $after]
  }

  # A wire that the largest driver leaves within 5% of the limit is split:
  # its loads over the target get a buffer halfway between the driver and
  # their centre.
  if {$driver ne "" && $after > 0.95 * $limit} {
    set slow {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [$iterm getName]]
      if {[get_property $pin slew_max] <= $target} continue
      lappend slow [get_full_name $pin]
      lassign [eco_point $iterm] px py
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    if {$slow ne ""} {
      lassign [eco_point $driver] dx dy
      set location [list [expr {($dx + $sum_x / [llength $slow]) / 2.0}] \
        [expr {($dy + $sum_y / [llength $slow]) / 2.0}]]
      insert_buffer -buffer_cell $split_buffer -load_pins $slow -location $location \
        -buffer_name eco_slew_split_$split_index -net_name eco_slew_split_net_$split_index
      utl::info FLW 996 [format "eco: %s, %.1f ps, split by a buffer at (%.1f, %.1f) for %d loads" \
        [$net getName] $after {*}$location [llength $slow]]
      incr split_index
      continue
    }
  }
  if {$after > $limit} {
    lappend unmet [$net getName]
  }
}
if {$unmet ne ""} {
  utl::warn FLW 993 "eco: [llength $unmet] nets stay over the slew limit: [join $unmet]"
}

# setup sizing on the slow corner
# For each endpoint under the setup margin at SS, each cell that drives a
# signal net on its worst path is tried at every larger size of its family
# (larger_cells). A size counts if it gains at least 0.5 ps on the endpoint,
# the design's worst setup slack at SS does not fall below the smaller of
# what it was and the endpoint's new slack, the worst hold slack at FF stays
# at or above the smaller of zero and what it was, and the cell's nets stay
# under the slew target. Of the sizes that bring the endpoint to the margin
# the smallest in area is kept, else the one that gains most; up to four
# cells an endpoint. The wires stay as extracted, so each trial is timed on
# the real wire; the sized cells' nets are routed again below.
set setup_margin 5.0
proc endpoint_path {pin} {
  lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] 0
}
proc cell_slew_ok {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[net_slew $net] > $::target} {
      return 0
    }
  }
  return 1
}
proc setup_sizing {block margin steps} {
  set sized 0
  set names {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  utl::info FLW 912 [format "eco: %d endpoints under %.1f ps of setup slack at SS" [llength $names] $margin]
  foreach name $names {
    set pin [get_pins $name]
    for {set step 0} {$step < $steps} {incr step} {
      # A path end is read at once: any later timing update frees it.
      set end [endpoint_path $pin]
      set slack [get_property $end slack]
      if {$slack >= $margin} break
      set drivers {}
      foreach point [get_property $end points] {
        set driver [get_property $point pin]
        if {[get_property $driver direction] eq "output"} {
          lappend drivers [get_full_name $driver]
        }
      }
      set wns [scene_slack slow max]
      set hold_floor [expr {min([scene_slack fast min], 0.0)}]
      set best {}
      set best_slack $slack
      set best_area 0.0
      foreach driver $drivers {
        set iterm [$block findITerm $driver]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set from [[$inst getMaster] getName]
        set from_area [get_property [lindex [get_lib_cells */$from] 0] area]
        foreach size [larger_cells $from] {
          replace_cell [get_cells [$inst getName]] $size
          set trial [get_property [endpoint_path $pin] slack]
          set area [expr {[get_property [lindex [get_lib_cells */$size] 0] area] - $from_area}]
          if {$trial > $slack + 0.5 && [scene_slack slow max] >= min($wns, $trial)
              && [scene_slack fast min] >= $hold_floor && [cell_slew_ok $inst]} {
            set meets [expr {$trial >= $margin}]
            set best_meets [expr {$best_slack >= $margin}]
            if {($meets && (!$best_meets || $area < $best_area))
                || (!$meets && !$best_meets && $trial > $best_slack)} {
              set best [list $inst $size $from]
              set best_slack $trial
              set best_area $area
            }
          }
        }
        replace_cell [get_cells [$inst getName]] $from
      }
      if {$best eq ""} break
      lassign $best inst size from
      replace_cell [get_cells [$inst getName]] $size
      utl::info FLW 913 [format "eco: setup at %s, %s %s -> %s, %.1f ps -> %.1f ps" \
        $name [$inst getName] $from $size $slack $best_slack]
      incr sized
    }
    if {[get_property [endpoint_path $pin] slack] < $margin} {
      utl::warn FLW 914 [format "eco: setup at %s stays at %.1f ps" $name \
        [get_property [endpoint_path $pin] slack]]
    }
  }
  return $sized
}
setup_sizing $block $setup_margin 4

# the signal nets on the worst path of each endpoint under the margin at SS,
# but the touched ones, which are routed again in any case
set critical_margin 20.0
proc setup_critical_nets {block margin touched} {
  set names {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
                 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} continue
        set net [$bterm getNet]
      }
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set net_name [$net getName]
      if {$net_name ni $touched && $net_name ni $names} {
        lappend names $net_name
      }
    }
  }
  return $names
}

# The series buffers that the slice clock trim added are in the snapshot,
# so they are added to the changes here.
proc pass_changes {block before added} {
  set changes [eco_changes $block $before]
  foreach name $added {
    set inst [$block findInst $name]
    dict lappend changes instances $name
    dict incr changes added
    set nets [dict get $changes nets]
    foreach pin {A Y} {
      lappend nets [[[$inst findITerm $pin] getNet] getName]
    }
    dict set changes nets [lsort -unique $nets]
  }
  return $changes
}
set changes [pass_changes $block $before $slice_added]
set changed [expr {[dict get $changes resized] + [dict get $changes added]}]
if {$changed == 0} {
  global_route -end_incremental
  utl::info FLW 994 "eco: no cell resized or added, the ECO's database stands"
} else {
  eco_legalise $block [dict get $changes instances]
  set changes [pass_changes $block $before $slice_added]
  utl::info FLW 962 [format "eco: %d cells added, %d resized, %d removed, %d nets to reroute" \
    [dict get $changes added] [dict get $changes resized] [dict get $changes removed] \
    [llength [dict get $changes nets]]]
  set regions {}
  foreach name [dict get $changes instances] {
    lappend regions [[$block findInst $name] getBBox]
  }
  # The nets of paths near the setup limit keep their wires where they pass
  # the edits: in run 028 the three passes' routes of wires near their port
  # buffers took the scan_in[5] path into u_slice32 from +10.8 ps, as the
  # first pass's sizing left it, to -3.2 ps at SS.
  set kept_nets [setup_critical_nets $block $critical_margin [dict get $changes nets]]
  utl::info FLW 928 [format "eco: %d nets of paths under %.1f ps of setup slack at SS keep their wires" \
    [llength $kept_nets] $critical_margin]
  eco_reroute_near $block [dict get $changes nets] $regions $reroute_margin \
    $::env(REPORTS_DIR)/route_slew_drc.rpt $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log $kept_nets
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 969 "eco: [expr {[clock seconds] - $start}] s to the routed result"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# time the result
set spef $::env(RESULTS_DIR)/route_slew.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  utl::info FLW 976 [format "eco: %s corner, setup %.1f ps, hold %.1f ps" $scene $setup $hold]
}
set slice_after [slice_measure $slice_pins]
foreach scene {slow fast} {
  set values [lmap pin $slice_pins {dict get $slice_after $pin $scene}]
  utl::info FLW 927 [format "eco: slice clock pins at %s after this pass: %s, %.1f ps apart" $scene \
    [join [lmap pin $slice_pins value $values {format "%s %.1f" $pin $value}] ", "] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set channel [open $::env(REPORTS_DIR)/route_slew_timing.txt w]
puts $channel [format "%.1f %.1f %.1f" [scene_slack slow max] [scene_slack fast min] \
  [slice_spread $slice_after]]
close $channel

# pins over 95% of the slew limit at either corner, for the next pass
set margin_limit [expr {0.95 * $limit}]
set listed {}
set unmet_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $margin_limit} {
      lappend listed [format "%s %.1f" [$iterm getName] $slew]
    }
    if {$slew > $limit} {
      lappend unmet_pins [format "%s %.1f" [$iterm getName] $slew]
    }
  }
}
set channel [open $::env(REPORTS_DIR)/route_slew_over.txt w]
if {$listed ne ""} {
  puts $channel [join $listed "\n"]
}
close $channel
set channel [open $::env(REPORTS_DIR)/route_slew_unmet.txt w]
if {$unmet_pins ne ""} {
  puts $channel [join $unmet_pins "\n"]
}
close $channel
set channel [open $::env(REPORTS_DIR)/route_slew_changed.txt w]
puts $channel $changed
close $channel
utl::info FLW 908 [format "eco: %d pins over %.1f ps after this pass, which resized or added %d cells" \
  [llength $listed] $margin_limit $changed]
foreach line $listed {
  utl::info FLW 999 "eco: over [format %.1f $margin_limit] ps: $line"
}
report_check_types -max_slew -max_capacitance -violators -digits 4
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
