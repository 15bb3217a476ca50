# Clock balancing after the tree

source $::env(FLOW_LIBRARY)/clock.tcl

# The nets from a flop's clock pin up to the clock port, or an empty list
# when a clock gate lies on the way, since a macro must not hang below one.
proc clock_ungated_nets {flop} {
  clock_ungated_path [[$flop findITerm CLK] getNet]
}

# The nets from a clock net up to the clock port, or an empty list when a
# clock gate or other logic lies on the way.
proc clock_ungated_path {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    lassign [scan_net_driver $net] kind driver
    if {$kind ne "inst"} {
      return $nets
    }
    set master [[$driver getMaster] getName]
    if {![scan_is_buffer $driver] && ![string match INV* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# The slow corner's latest clock arrival at a pin, in the SDC's unit (ps).
proc clock_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# The clock latency inside a hardened block, the mean of the rise arcs of
# min_clock_tree_path and max_clock_tree_path in its slow view.
proc clock_internal_latency {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\""
    if {[regexp $pattern $text -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 2} {
    error "clock: no clock tree path arcs in $liberty"
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# The flops of each clock, as a dict from clock port to flop instances.
proc clock_flops_by_root {} {
  set flops {}
  foreach flop [scan_flops] {
    dict lappend flops [scan_clock_root $flop] $flop
  }
  return $flops
}

# The middle of each clock's flop arrival window, as a dict from clock port
# to ps, with the window reported.
proc clock_window_middle {flops} {
  set middle {}
  dict for {root members} $flops {
    set arrivals {}
    foreach flop $members {
      lappend arrivals [clock_arrival [$flop getName]/CLK]
    }
    set arrivals [lsort -real $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    utl::info FLW 940 [format "clock: %s flops from %.1f to %.1f ps" $root $earliest $latest]
    dict set middle $root [expr {($earliest + $latest) / 2.0}]
  }
  return $middle
}

# The ungated nets above the flop of the given clock nearest to (x, y).
proc clock_nearest_ungated_nets {members x y} {
  set candidates {}
  set best_distance 0
  foreach flop $members {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$candidates ne "" && $distance >= $best_distance} continue
    set nets [clock_ungated_nets $flop]
    if {$nets eq ""} continue
    set candidates $nets
    set best_distance $distance
  }
  return $candidates
}

# Feed groups of detached clock pins, each group through a buffer of its own,
# from the register tree. Each group is a dict with name (for the report),
# iterms, root (the clock port) and target (the arrival wanted at the first
# pin, in ps). Every ungated net above the nearest flop is a candidate; the
# three whose drivers switch last before the target are tried, each with every
# buffer master in buffer_masters (strongest first, so that a weaker one can
# add the delay that lies between two taps of the tree), all groups at once,
# and the trial closest to the target is kept. The buffer stands at the
# group's first pin (place = pin), or next to the driver of the feed
# (place = feed), so that a long wire loads the new buffer and not the tree.
proc clock_feed_groups {groups flops prefix buffer_masters place} {
  set block [ord::get_db_block]
  set masters {}
  foreach name $buffer_masters {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
      error "clock: no buffer master $name"
    }
    lappend masters $found
  }
  set master [lindex $masters 0]

  # add the buffers and rank their feeds
  set index 0
  set prepared {}
  foreach group $groups {
    set first [lindex [dict get $group iterms] 0]
    set box [$first getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates [clock_nearest_ungated_nets [dict get $flops [dict get $group root]] $x $y]
    if {$candidates eq ""} {
      error "clock: no ungated flop shares the clock of [dict get $group name]"
    }
    set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm [dict get $group iterms] {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # The buffer and its wire only add delay, so a later feed cannot serve.
    set ranked {}
    foreach feed $candidates {
      set output [$feed getFirstOutput]
      if {$output eq "NULL"} continue
      set pin "[[$output getInst] getName]/[[$output getMTerm] getName]"
      lappend ranked [list $feed [clock_arrival $pin]]
    }
    set ranked [lsort -real -index 1 $ranked]
    set early {}
    foreach item $ranked {
      if {[lindex $item 1] <= [dict get $group target]} {
        lappend early [lindex $item 0]
      }
    }
    if {$early eq ""} {
      set feeds [list [lindex $ranked 0 0]]
    } else {
      set feeds [lrange $early end-2 end]
    }
    set trials {}
    foreach feed $feeds {
      foreach trial_master $masters {
        lappend trials [list $feed $trial_master]
      }
    }
    dict set group buffer $buffer
    dict set group trials $trials
    dict set group pin "[[$first getInst] getName]/[[$first getMTerm] getName]"
    lappend prepared $group
    incr index
  }

  # try the feeds and masters, one estimate a round for all groups
  set rounds 0
  foreach group $prepared {
    set rounds [expr {max($rounds, [llength [dict get $group trials]])}]
  }
  set results {}
  for {set round 0} {$round < $rounds} {incr round} {
    set tried {}
    foreach group $prepared {
      set trials [dict get $group trials]
      set trial [lindex $trials [expr {min($round, [llength $trials] - 1)}]]
      lassign $trial feed trial_master
      set buffer [dict get $group buffer]
      $buffer swapMaster $trial_master
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $feed
      clock_place_feed_buffer $buffer $feed $place
      lappend tried $trial
    }
    estimate_parasitics -placement
    foreach group $prepared trial $tried {
      set arrival [clock_arrival [dict get $group pin]]
      dict lappend results [dict get $group name] [concat $trial $arrival]
    }
  }

  # keep the trial closest to the target
  foreach group $prepared {
    set name [dict get $group name]
    set target [dict get $group target]
    set best ""
    foreach item [dict get $results $name] {
      lassign $item feed trial_master arrival
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $feed
        set best_master $trial_master
        set best_miss $miss
        set best_arrival $arrival
      }
    }
    set tried {}
    foreach item [dict get $results $name] {
      lassign $item feed trial_master arrival
      lappend tried [format "%s/%s %.1f" [$feed getName] [string map {_ASAP7_75t_L ""} \
        [$trial_master getName]] $arrival]
    }
    utl::info FLW 946 "clock: $name trials: [join $tried {, }]"
    set buffer [dict get $group buffer]
    $buffer swapMaster $best_master
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
    clock_place_feed_buffer $buffer $best $place
    utl::info FLW 941 [format "clock: %s fed from %s through %s at %.1f ps, target %.1f ps" \
      $name [$best getName] [$best_master getName] $best_arrival $target]
  }
  global_connect
  estimate_parasitics -placement
  return [llength $prepared]
}

# Put a feed buffer next to the driver of its feed net when place is feed.
proc clock_place_feed_buffer {buffer feed place} {
  if {$place ne "feed"} return
  set output [$feed getFirstOutput]
  if {$output eq "NULL"} return
  lassign [[$output getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Hang each detached macro clock pin on the register tree through a buffer
# of its own, so that the macro's sinks come to the middle of the flops'
# arrival window. internal_latency maps a master to the latency of its own
# tree; buffer_masters are the buffers to try, strongest first.
proc clock_balance_macro_pins {internal_latency buffer_masters} {
  if {![info exists ::clock_detached]} {
    error "clock: no macro clock pins were detached"
  }
  set block [ord::get_db_block]
  set flops [clock_flops_by_root]
  set middle [clock_window_middle $flops]

  # group detached pins by instance
  set pins {}
  foreach item $::clock_detached {
    lassign $item iterm root_name
    dict lappend pins [[$iterm getInst] getName] $item
  }
  set groups {}
  dict for {name items} $pins {
    set inst [$block findInst $name]
    set inst_master [[$inst getMaster] getName]
    set latency 0.0
    if {[dict exists $internal_latency $inst_master]} {
      set latency [dict get $internal_latency $inst_master]
    }
    set root [clock_port_of [lindex $items 0 1]]
    set iterms {}
    foreach item $items {
      lappend iterms [lindex $item 0]
    }
    lappend groups [dict create name $name iterms $iterms root $root \
      target [expr {[dict get $middle $root] - $latency}]]
  }
  set count [clock_feed_groups $groups $flops clock_macro $buffer_masters pin]
  utl::info FLW 942 "clock: $count macros clocked through buffers of their own"
}

# The flops below a clock net, through buffers and inverters.
proc clock_flops_below {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[scan_is_buffer $inst] || [string match INV* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend flops {*}[clock_flops_below [$output getNet]]
      }
    }
  }
  return $flops
}

# Take buffers off a clock net that no longer drives anything, up the tree.
proc clock_remove_idle_buffers {net_name} {
  set removed 0
  set net [[ord::get_db_block] findNet $net_name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads > 0} break
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set driver [$output getInst]
    if {![scan_is_buffer $driver]} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

# Move each clock gate that hangs on an ungated clock net onto the register
# tree, through a buffer of its own (one of buffer_masters, small, since it
# loads a net high in the tree), so that the flops behind it come to the
# middle of the ungated flops' arrival window. The tree builder balances a
# gate's branch only coarsely against the register tree, and keeps the gates
# on a tree of their own that shares no buffer with the flops.
proc clock_balance_gates {buffer_masters} {
  set flops [clock_flops_by_root]
  set ungated {}
  dict for {root members} $flops {
    foreach flop $members {
      if {[clock_ungated_nets $flop] ne ""} {
        dict lappend ungated $root $flop
      }
    }
  }
  set middle [clock_window_middle $ungated]

  # measure each gate's own latency before anything moves
  set groups {}
  set old_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [clock_ungated_path $net] eq ""} continue
    set root [scan_net_root $net]
    if {![dict exists $middle $root]} continue
    set below [clock_flops_below [[$inst findITerm GCLK] getNet]]
    if {$below eq ""} continue
    set gate_arrival [clock_arrival [$inst getName]/CLK]
    set sum 0.0
    foreach flop $below {
      set sum [expr {$sum + [clock_arrival [$flop getName]/CLK]}]
    }
    set latency [expr {$sum / [llength $below] - $gate_arrival}]
    lappend groups [dict create name [$inst getName] iterms [list $clock_pin] root $root \
      target [expr {[dict get $middle $root] - $latency}]]
    lappend old_nets [$net getName]
  }

  # detach the gates and drop the buffers left without loads
  foreach group $groups {
    [lindex [dict get $group iterms] 0] disconnect
  }
  set removed 0
  foreach net [lsort -unique $old_nets] {
    incr removed [clock_remove_idle_buffers $net]
  }
  set count [clock_feed_groups $groups $ungated clock_gate $buffer_masters feed]
  utl::info FLW 945 "clock: $count clock gates moved onto the register tree, $removed idle buffers removed"
}
