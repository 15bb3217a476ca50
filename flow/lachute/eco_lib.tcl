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
