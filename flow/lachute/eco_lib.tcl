# lachute ECO helpers
# Sourced by both ECO stages on the routed top: the timing ECO
# (route_eco.tcl) and the revised floorplan (eco_revision.tcl). They find
# what an edit changed, so that only those cells are legalised.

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

# eco_route_all BLOCK TOUCHED DRC_REPORT
# Give the touched nets (names) new global routes, then remove every signal
# wire and route every net in detail from its guides.
# With only the touched nets unrouted and the others' guides set aside, the
# router could not move the untouched wires next to the new cells, and the
# timing ECO's run on the layout of runs/011 stalled at 531 violations (76 of
# them M1 spacing) for five passes. The earlier form also kept the untouched
# wires and met DRT-1231 on an untouched pin (runs/011). With every signal
# wire removed and every net keeping its guides, the router works as in the
# stage that routed the base, from the first global route plus the
# incremental one for the touched nets, and finds pin access for every pin
# afresh, so a failure here is a fault of its own.
proc eco_route_all {block touched drc_report} {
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
  utl::info FLW 981 "eco: wires of $unrouted more nets removed, every net keeps its guides"

  set route_args [list -output_drc $drc_report {*}$::env(DETAILED_ROUTE_ARGS)]
  if {[catch {detailed_route {*}$route_args} message]} {
    utl::error FLW 964 "eco: detailed route failed: $message"
  }
  if {![design_is_routed]} {
    utl::error FLW 967 "eco: nets are left unrouted"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  utl::info FLW 968 "eco: $violations routing violations"
}

# eco_reroute_near BLOCK TOUCHED REGIONS MARGIN DRC_REPORT LOG
# Route the touched nets (names) again, with the signal nets whose global
# route on M1 to M3 passes within MARGIN um of one of the regions (boxes of
# new or resized cells and moved pins), so that the router can move them
# aside. The clock nets and every other wire stay as they were routed. A
# reroute of every net (runs/014) moved a ring-clock arrival by 5.6 ps,
# lengthened an untouched net past the slew limit and left a marker at a
# port wire. The caller has opened the incremental global route, which this
# closes. KEPT names signal nets whose wires stay too, as the clock nets'.
proc eco_reroute_near {block touched_names regions margin_um drc_report log {kept_names {}}} {
  set dbu [$block getDbUnitsPerMicron]
  array set touched {}
  foreach name $touched_names {
    set touched($name) 1
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # mark the bins around the regions
  # A bin spans two cells of the global route's grid (0.57 um).
  set bin [expr {round(1.14 * $dbu)}]
  set margin [expr {round($margin_um * $dbu)}]
  array set near {}
  foreach box $regions {
    for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
        set near($x,$y) 1
      }
    }
  }
  utl::info FLW 984 "eco: [llength $regions] edited cells and pins mark [array size near] bins"

  # remove the wires that pass the edits
  array set kept {}
  foreach name $kept_names {
    set kept($name) 1
  }
  set removed 0
  set clocks_kept 0
  set signals_kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [info exists touched([$net getName])]} continue
    set hit 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 3} continue
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $bin}]} {!$hit && $x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
          if {[info exists near($x,$y)]} {
            set hit 1
            break
          }
        }
      }
      if {$hit} break
    }
    if {!$hit} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks_kept
      continue
    }
    if {[info exists kept([$net getName])]} {
      incr signals_kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  utl::info FLW 985 "eco: wires of [llength $touched_names] touched and $removed nearby nets removed, $clocks_kept clock nets and $signals_kept listed nets near the edits kept"

  # remove the wires of the nets that an earlier run could not reach
  set unreached_file [file rootname $drc_report]_unreached.txt
  set unreached {}
  if {[file exists $unreached_file]} {
    set channel [open $unreached_file]
    set unreached [split [string trim [read $channel]] "\n"]
    close $channel
  }
  set cleared 0
  foreach name $unreached {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$unreached ne ""} {
    utl::info FLW 989 "eco: wires of $cleared of [llength $unreached] nets listed in $unreached_file removed"
  }

  # route the removed nets
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    utl::error FLW 963 "eco: $unguided nets have no global route"
  }
  # A pin next to the edits can be left without access by a kept wire of its
  # own net (DRT-1231, seen on a trial of the revision on the base of run
  # 013). The router stops, and it keeps the design that it read for every
  # later detailed_route of the session, so a wire removed from the database
  # afterwards stays in the router and a second route in the same session
  # ends with violations at it. The stage therefore lists those nets and
  # stops, and its next run removes their wires before the router reads the
  # design. This OpenROAD names the pin in the log only, so the stage reads
  # its log.
  if {[catch {detailed_route -output_drc $drc_report {*}$::env(DETAILED_ROUTE_ARGS)} message]} {
    set text ""
    if {[file exists $log]} {
      set channel [open $log]
      set text [read $channel]
      close $channel
    }
    set fresh {}
    foreach {match pin_name} [regexp -all -inline -- {Pin (\S+) does not have access point} $text] {
      set split [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$split - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set name [[$iterm getNet] getName]
      if {[lsearch -exact $unreached $name] < 0 && [lsearch -exact $fresh $name] < 0} {
        lappend fresh $name
      }
    }
    if {![string match *DRT-1231* $message] || $fresh eq ""} {
      utl::error FLW 964 "eco: detailed route failed: $message"
    }
    set channel [open $unreached_file a]
    puts $channel [join $fresh "\n"]
    close $channel
    utl::error FLW 986 "eco: DRT-1231 on pins of [join $fresh {, }], listed in $unreached_file; run the stage again to route them from their global routes"
  }
  if {![design_is_routed]} {
    utl::error FLW 967 "eco: nets are left unrouted"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  utl::info FLW 968 "eco: $violations routing violations"

  # A route that ends with violations is not handed on. The nets that the
  # report names are listed as for DRT-1231, and the stage's next run removes
  # their wires before the router reads the design, so that they are routed
  # afresh. In run 028 the second slew pass left one M3 spacing violation
  # between scan_in[91] and the u_slice48 obstruction. Violations on nets
  # that an earlier run listed already end the stage.
  if {$violations > 0} {
    set report [open $drc_report]
    set text [read $report]
    close $report
    set fresh [eco_violation_nets $block $text $unreached]
    if {$fresh eq ""} {
      utl::error FLW 982 "eco: $violations routing violations left on nets that were already routed afresh"
    }
    set channel [open $unreached_file a]
    puts $channel [join $fresh "\n"]
    close $channel
    utl::error FLW 983 "eco: $violations routing violations on [join $fresh {, }], listed in $unreached_file; run the stage again to route them afresh"
  }
}

# eco_violation_nets BLOCK TEXT LISTED
# The nets that a router violation report names (srcs: net:NAME), found in
# the block and not in LISTED, each once.
proc eco_violation_nets {block text listed} {
  set fresh {}
  foreach {match name} [regexp -all -inline -- {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {[lsearch -exact $listed $name] < 0 && [lsearch -exact $fresh $name] < 0} {
      lappend fresh $name
    }
  }
  return $fresh
}

# eco_legalise BLOCK NAMES
# Legalise the named instances alone, every other placed cell locked.
proc eco_legalise {block names} {
  array set moving {}
  foreach name $names {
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
}

# eco_port_geometry BLOCK
# Set what eco_port_exit reads: the die, the slices' boxes and halo, a
# clearance of 0.5 um and the row height, all in database units.
proc eco_port_geometry {block} {
  set ::dbu [$block getDbUnitsPerMicron]
  set ::die [$block getDieArea]
  set ::slice_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lachute_slice"} {
      lappend ::slice_boxes [$inst getBBox]
    }
  }
  set ::slice_halo [expr {round($::env(SLICE_HALO) * $::dbu)}]
  set ::clearance [expr {round(0.5 * $::dbu)}]
  set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
}

# Return the point where a wire from an edge pin leaves the slices in front
# of it, a little inside the die if no slice stands there.
proc eco_port_exit {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$::die yMin]} {
    set edge south
    set y [expr {[$::die yMin] + $::clearance}]
  } elseif {[$box yMax] >= [$::die yMax]} {
    set edge north
    set y [expr {[$::die yMax] - $::clearance - $::row_height}]
  } elseif {[$box xMin] <= [$::die xMin]} {
    set edge west
    set x [expr {[$::die xMin] + $::clearance}]
  } else {
    set edge east
    set x [expr {[$::die xMax] - $::clearance}]
  }
  foreach slice $::slice_boxes {
    set h $::slice_halo
    if {$x < [$slice xMin] - $h || $x > [$slice xMax] + $h
        || $y < [$slice yMin] - $h || $y > [$slice yMax] + $h} continue
    switch $edge {
      south {set y [expr {[$slice yMax] + $h + $::clearance}]}
      north {set y [expr {[$slice yMin] - $h - $::clearance - $::row_height}]}
      west {set x [expr {[$slice xMax] + $h + $::clearance}]}
      east {set x [expr {[$slice xMin] - $h - $::clearance}]}
    }
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
