# Macro clock balancing

source $::env(FLOW_LIBRARY)/clock.tcl

# The nets from a flop's clock pin up to the clock port, or an empty list
# when a clock gate lies on the way, since a macro must not hang below one.
proc clock_ungated_nets {flop} {
  set nets {}
  set net [[$flop findITerm CLK] getNet]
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

# Hang each detached macro clock pin on the register tree through a buffer
# of its own. Every ungated net from the nearest flop up to the port is
# tried, and the one that brings the macro's sinks closest to the middle of
# the flops' arrival window is kept. internal_latency maps a master to the
# latency of its own tree.
proc clock_balance_macro_pins {internal_latency} {
  if {![info exists ::clock_detached]} {
    error "clock: no macro clock pins were detached"
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]

  # measure the flops' arrival window on each clock
  set flops {}
  set earliest {}
  set latest {}
  foreach flop [scan_flops] {
    set root [scan_clock_root $flop]
    dict lappend flops $root $flop
    set arrival [clock_arrival [$flop getName]/CLK]
    if {![dict exists $earliest $root] || $arrival < [dict get $earliest $root]} {
      dict set earliest $root $arrival
    }
    if {![dict exists $latest $root] || $arrival > [dict get $latest $root]} {
      dict set latest $root $arrival
    }
  }
  dict for {root value} $earliest {
    utl::info FLW 940 [format "clock: %s flops from %.1f to %.1f ps" $root $value [dict get $latest $root]]
  }

  # group detached pins by instance
  set pins {}
  foreach item $::clock_detached {
    lassign $item iterm root_name
    dict lappend pins [[$iterm getInst] getName] $item
  }

  set index 0
  dict for {name items} $pins {
    set inst [$block findInst $name]
    set inst_master [[$inst getMaster] getName]
    set latency 0.0
    if {[dict exists $internal_latency $inst_master]} {
      set latency [dict get $internal_latency $inst_master]
    }
    lassign [lindex $items 0] first root_name
    set root [clock_port_of $root_name]
    set target [expr {([dict get $earliest $root] + [dict get $latest $root]) / 2.0 - $latency}]
    set box [$first getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # find the nearest flop with an ungated path to the port
    set candidates {}
    set best_distance 0
    foreach flop [dict get $flops $root] {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$candidates ne "" && $distance >= $best_distance} continue
      set nets [clock_ungated_nets $flop]
      if {$nets eq ""} continue
      set candidates $nets
      set best_distance $distance
    }
    if {$candidates eq ""} {
      error "clock: no ungated flop shares the clock of $name"
    }

    # add the macro's own buffer
    set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach item $items {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # keep the two feeds whose drivers switch last before the target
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
      if {[lindex $item 1] <= $target} {
        lappend early [lindex $item 0]
      }
    }
    if {$early eq ""} {
      set trials [list [lindex $ranked 0 0]]
    } else {
      set trials [lrange $early end-1 end]
    }

    # try those feeds and keep the closer to the target
    set best ""
    set best_error 0
    foreach feed $trials {
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $feed
      estimate_parasitics -placement
      set arrival [clock_arrival $name/[[$first getMTerm] getName]]
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < $best_error} {
        set best $feed
        set best_error $miss
        set best_arrival $arrival
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    utl::info FLW 941 [format "clock: %s fed from %s at %.1f ps, target %.1f ps" \
      $name [$best getName] $best_arrival $target]
    incr index
  }
  global_connect
  estimate_parasitics -placement
  utl::info FLW 942 "clock: $index macros clocked through buffers of their own"
}
