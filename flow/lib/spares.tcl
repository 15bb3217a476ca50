# spare cells

proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm CLK] ne "NULL" &&
        ![string match ICG* [$master getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc spare_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc spare_nearest {point centres} {
  set best 0
  set best_distance inf
  set index 0
  lassign $point x y
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc spare_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Centres for K clusters of POINTS: seeded from the point nearest the median
# and then from the point farthest from every centre so far, refined by
# medians (Manhattan k-medians). Returns the centres and the largest distance.
proc spare_centres {points count} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set seed [list [spare_median $xs] [spare_median $ys]]
  set centres [list [lindex $points [lindex [spare_nearest $seed $points] 0]]]
  while {[llength $centres] < $count} {
    set farthest ""
    set farthest_distance -1
    foreach point $points {
      set distance [lindex [spare_nearest $point $centres] 1]
      if {$distance > $farthest_distance} {
        set farthest $point
        set farthest_distance $distance
      }
    }
    lappend centres $farthest
  }

  for {set round 0} {$round < 20} {incr round} {
    array unset members
    foreach point $points {
      lappend members([lindex [spare_nearest $point $centres] 0]) $point
    }
    set moved {}
    set index 0
    foreach centre $centres {
      if {[info exists members($index)]} {
        set xs {}
        set ys {}
        foreach point $members($index) {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
        set centre [list [spare_median $xs] [spare_median $ys]]
      }
      lappend moved $centre
      incr index
    }
    if {$moved eq $centres} break
    set centres $moved
  }

  set radius 0
  foreach point $points {
    set radius [expr {max($radius, [lindex [spare_nearest $point $centres] 1])}]
  }
  return [list $centres $radius]
}

# Fewest centres that bring every point within RADIUS (database units).
proc spare_cover {points radius} {
  for {set count 1} {$count <= [llength $points]} {incr count} {
    lassign [spare_centres $points $count] centres reach
    if {$reach <= $radius} {
      return $centres
    }
  }
  return $points
}

# Free intervals of each row, with fixed cells and blockages taken out.
proc spare_rows {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set height [[lindex $boxes 0] dy]

  # bucket obstacles by row
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  array set bucket {}
  foreach obstacle $obstacles {
    set first [expr {max(0, ([$obstacle yMin] - $bottom) / $height)}]
    set last [expr {([$obstacle yMax] - $bottom - 1) / $height}]
    for {set level $first} {$level <= $last} {incr level} {
      lappend bucket($level) [list [$obstacle xMin] [$obstacle xMax]]
    }
  }

  set rows {}
  foreach row [$block getRows] box $boxes {
    set level [expr {([$box yMin] - $bottom) / $height}]
    set busy {}
    if {[info exists bucket($level)]} {
      foreach interval $bucket($level) {
        if {[lindex $interval 0] < [$box xMax] && [lindex $interval 1] > [$box xMin]} {
          lappend busy $interval
        }
      }
    }
    lappend rows [dict create row $row y [$box yMin] height $height \
      x_min [$box xMin] x_max [$box xMax] site [[$row getSite] getWidth] \
      busy [lsort -integer -index 0 $busy]]
  }
  return $rows
}

# Site-aligned position nearest to X for a cell of WIDTH in ROW, or "".
proc spare_slot {row x width} {
  set x_min [dict get $row x_min]
  set site [dict get $row site]
  set best ""
  set best_distance inf
  set start $x_min
  foreach interval [concat [dict get $row busy] [list [list [dict get $row x_max] [dict get $row x_max]]]] {
    lassign $interval busy_min busy_max
    set first [expr {$x_min + (($start - $x_min + $site - 1) / $site) * $site}]
    set last [expr {$x_min + (($busy_min - $width - $x_min) / $site) * $site}]
    if {$last >= $first} {
      set wanted [expr {$x_min + (($x - $x_min) / $site) * $site}]
      set slot [expr {min(max($wanted, $first), $last)}]
      set distance [expr {abs($slot - $x)}]
      if {$distance < $best_distance} {
        set best $slot
        set best_distance $distance
      }
    }
    set start [expr {max($start, $busy_max)}]
  }
  return $best
}

# Places INST fixed at the free site nearest to CENTRE and marks it busy.
proc spare_place {rows_name inst centre} {
  upvar 1 $rows_name rows
  lassign $centre x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost inf
  set index 0
  foreach row $rows {
    set row_distance [expr {abs([dict get $row y] + [dict get $row height] / 2 - $y)}]
    if {$row_distance < $best_cost} {
      set slot [spare_slot $row [expr {$x - $width / 2}] $width]
      if {$slot ne ""} {
        set cost [expr {$row_distance + abs($slot + $width / 2 - $x)}]
        if {$cost < $best_cost} {
          set best [list $index $slot]
          set best_cost $cost
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName]"
  }

  lassign $best index slot
  set row [lindex $rows $index]
  $inst setOrient [[dict get $row row] getOrient]
  $inst setLocation $slot [dict get $row y]
  $inst setPlacementStatus FIRM
  dict set row busy [lsort -integer -index 0 [concat [dict get $row busy] \
    [list [list $slot [expr {$slot + $width}]]]]]
  lset rows $index $row
}

# Inserts a set of spare cells (KINDS: master and count pairs) for each
# cluster of the registers in GROUPS (name and instance patterns), so that
# every register lies within RADIUS_UM of a cluster centre, Manhattan.
# Inputs are tied low through a tie cell of the cluster's own, outputs stay
# open, and the flops take the clock that most registers of their group have.
proc spare_insert {groups kinds radius_um tie_master report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set radius [expr {round($radius_um * [$block getDbUnitsPerMicron])}]

  # sort registers into groups
  set registers [spare_registers]
  set grouped {}
  foreach group $groups {
    lassign $group name patterns
    set members {}
    set rest {}
    foreach register $registers {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$register getName]]} {
          set matched 1
          break
        }
      }
      if {$matched} {
        lappend members $register
      } else {
        lappend rest $register
      }
    }
    set registers $rest
    lappend grouped $name $members
  }

  # find cluster centres
  set clusters {}
  set all_centres {}
  foreach {name members} $grouped {
    set points {}
    foreach register $members {
      lappend points [spare_point $register]
    }
    set index 0
    foreach centre [spare_cover $points $radius] {
      lappend clusters [list "${name}_$index" $centre $members]
      lappend all_centres $centre
      incr index
    }
  }
  set uncovered {}
  foreach register $registers {
    set point [spare_point $register]
    if {[lindex [spare_nearest $point $all_centres] 1] > $radius} {
      lappend uncovered $point
    }
  }
  set index 0
  foreach centre [spare_cover $uncovered $radius] {
    if {$uncovered eq ""} break
    lappend clusters [list "other_$index" $centre $registers]
    incr index
  }

  # create and place each cluster
  set rows [spare_rows]
  set tie [$db findMaster $tie_master]
  set out [open $report w]
  puts $out "cluster x_um y_um clock cells registers"
  set total 0
  set untouchable {}
  foreach cluster $clusters {
    lassign $cluster name centre members
    set clocks {}
    foreach register $members {
      dict incr clocks [scan_clock_root $register]
    }
    set clock ""
    set votes 0
    dict for {root count} $clocks {
      if {$root ne "" && $count > $votes} {
        set clock $root
        set votes $count
      }
    }
    set clock_net [[$block findBTerm $clock] getNet]

    set tie_inst [odb::dbInst_create $block $tie "spare_${name}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${name}_tie_lo"]
    [$tie_inst findITerm L] connect $tie_net
    spare_place rows $tie_inst $centre
    lappend untouchable $tie_inst

    set cells 0
    foreach {master_name count} $kinds {
      set master [$db findMaster $master_name]
      set kind [string tolower [lindex [split $master_name _] 0]]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$copy"]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        spare_place rows $inst $centre
        if {![$master isSequential]} {
          lappend untouchable $inst
        }
        incr cells
      }
    }
    lappend untouchable $tie_net
    incr total $cells
    set dbu [$block getDbUnitsPerMicron]
    puts $out [format "%s %.3f %.3f %s %d %d" $name [expr {double([lindex $centre 0]) / $dbu}] \
      [expr {double([lindex $centre 1]) / $dbu}] $clock $cells [llength $members]]
  }
  close $out

  # connect supplies before dont_touch
  # global_connect skips dont_touch instances, so their rails are joined first.
  global_connect
  foreach object $untouchable {
    $object setDoNotTouch 1
  }
  utl::info FLW 990 "spares: [llength $clusters] clusters, $total cells within $radius_um um of every register"
}
