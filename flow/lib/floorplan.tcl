# Floorplan helpers

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Port names that match a glob, in bit order.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place a macro at a location in microns and fix it there.
proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Place pins in a row along one die edge, from start (microns) in steps of
# step, taking the layers in turn so that neighbours sit on different layers.
proc place_pin_row {pins side start step layers} {
  set tech [[ord::get_db] getTech]
  set die [[ord::get_db_block] getDieArea]
  set position $start
  set index 0
  foreach pin $pins {
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set width [microns [$layer getWidth]]
    set depth [expr {max(0.3, [$layer getArea] / $width)}]
    switch $side {
      bottom { set location [list $position [microns [$die yMin]]]; set size [list $width $depth] }
      top { set location [list $position [microns [$die yMax]]]; set size [list $width $depth] }
      left { set location [list [microns [$die xMin]] $position]; set size [list $depth $width] }
      right { set location [list [microns [$die xMax]] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $pin -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

# Whether x (microns) falls on a pair of supply straps of the given pitch,
# offset, and span across both straps, with a margin for the pin itself.
proc on_strap {x pitch offset span} {
  set phase [expr {fmod($x - $offset + 0.2, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  expr {$phase < $span + 0.4}
}

# Place pins along a horizontal edge around a centre, on one layer, skipping
# the supply straps. The pin at anchor (the middle by default) takes the slot
# nearest the centre.
proc place_pin_span {pins side centre step layer pitch offset span {anchor ""}} {
  if {$anchor eq ""} {
    set anchor [expr {[llength $pins] / 2}]
  }
  set slots {}
  set x $centre
  while {[on_strap $x $pitch $offset $span]} {
    set x [expr {$x + $step}]
  }
  set anchor_x $x
  set x $anchor_x
  for {set index [expr {$anchor - 1}]} {$index >= 0} {incr index -1} {
    set x [expr {$x - $step}]
    while {[on_strap $x $pitch $offset $span]} {
      set x [expr {$x - $step}]
    }
    set slots [linsert $slots 0 $x]
  }
  lappend slots $anchor_x
  set x $anchor_x
  for {set index [expr {$anchor + 1}]} {$index < [llength $pins]} {incr index} {
    set x [expr {$x + $step}]
    while {[on_strap $x $pitch $offset $span]} {
      set x [expr {$x + $step}]
    }
    lappend slots $x
  }
  foreach pin $pins x $slots {
    place_pin_row [list $pin] $side $x $step [list $layer]
  }
}
