# lachute clock leaf cloning
#
# The tree builder splits the sinks of a clock net into leaves by count (at
# most 15 a leaf), and its 20 um clusters did not bound the leaves below the
# clock gates. Below the stash gates, whose flops lie spread over the list
# engine, leaves of 13 to 16 flops then spanned up to 60 x 34 um, and their clock pins saw
# up to 105.8 ps of slew at typical on the tree's own placement estimate
# (193.6 ps once routed, in runs/009), against the 60 ps limit.
#
# clock_clone_leaves replaces the buffer of each such leaf by one copy for
# each cluster of its sinks, each copy fed from the net that fed the buffer,
# and moves a leaf buffer that the tree builder left far from its sinks (on
# the tree's branch point) to them.
# The level count stays the same, so the insertion delay changes only by
# the wires. It runs before the clock gates are balanced, which measure each
# gate's latency afresh.

# The centre of an instance, in database units.
proc clock_leaf_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split a list of {iterm x y} into clusters whose bounding box is at most
# span on each side, halving along the longer side at the median.
proc clock_leaf_clusters {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width <= $span && $height <= $span) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [clock_leaf_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [clock_leaf_clusters [lrange $sorted $half end] $span]
}

# The loads of a clock leaf as a list of {iterm x y}, or an empty list when
# the net is no leaf: a leaf is driven by a buffer, has at least one
# register clock pin among its loads and no buffer or inverter that drives
# loads of its own. The tree builder's dummy loads, which drive nothing,
# count like a sink. A mixed net, which feeds the next level of the tree as
# well as registers, is left as the tree builder balanced it: in run 025 the
# clones of 13 such nets of the register tree (clknet_5_*) hung 2 to 6
# buffers each on the level above, and the tree's two halves came out 50 ps
# apart (335 to 386 against 362 to 447 ps at SS on the routed top).
# Nets that feed a clock gate are left to the gate balancing.
proc clock_leaf_sinks {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![scan_is_buffer [$output getInst]]} {
    return {}
  }
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    set name [[$load getMaster] getName]
    if {[string match ICG* $name]} {
      return {}
    }
    if {![scan_is_buffer $load] && ![string match INV* $name]} {
      incr registers
    } else {
      set next [[$load findITerm Y] getNet]
      if {$next ne "NULL" && [llength [$next getITerms]] > 1} {
        return {}
      }
    }
    lassign [clock_leaf_centre $load] x y
    lappend sinks [list $iterm $x $y]
  }
  if {$registers == 0 || [llength $sinks] < 2} {
    return {}
  }
  return $sinks
}

# The width and height of the sinks' bounding box and the driver's distance
# (x plus y) from its middle, in database units.
proc clock_leaf_extent {driver sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  lassign [clock_leaf_centre $driver] dx dy
  list [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [expr {abs($dx - ($x0 + $x1) / 2) + abs($dy - ($y0 + $y1) / 2)}]
}

# The number of buffers and inverters above a net up to the first other
# driver, so that leaves can be taken from the root down.
proc clock_leaf_depth {net} {
  set depth 0
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} break
    set driver [$output getInst]
    if {![scan_is_buffer $driver] && ![string match INV* [[$driver getMaster] getName]]} break
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  return $depth
}

# Clone the buffer of every clock leaf whose sinks span more than limit um
# into one copy a cluster of at most span um, each at the middle of its
# cluster, and move a leaf buffer that stands more than span um (x plus y)
# from the middle of its sinks there. Leaves are taken from the root down
# and their sinks read again when their turn comes, since cloning a mixed
# net moves the buffers of the level below. Returns the number of leaves
# changed.
proc clock_clone_leaves {limit span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit_dbu [expr {round($limit * $dbu)}]
  set span_dbu [expr {round($span * $dbu)}]

  # find the leaves
  set leaves {}
  foreach net [$block getNets] {
    set sinks [clock_leaf_sinks $net]
    if {$sinks eq ""} continue
    lassign [clock_leaf_extent [[$net getFirstOutput] getInst] $sinks] width height away
    if {$width <= $limit_dbu && $height <= $limit_dbu && $away <= $span_dbu} continue
    lappend leaves [list [clock_leaf_depth $net] [$net getName] $net]
  }

  # clone or move their buffers, from the root down
  set index 0
  set added 0
  set moved 0
  foreach leaf [lsort -integer -index 0 $leaves] {
    lassign $leaf depth name net
    set sinks [clock_leaf_sinks $net]
    if {$sinks eq ""} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [clock_leaf_extent $driver $sinks] width height away
    set feed [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set clusters [clock_leaf_clusters $sinks $span_dbu]
    if {[llength $clusters] < 2} {
      if {$away <= $span_dbu} continue
      # one cluster: the buffer moves to the middle of its sinks
      set sx 0
      set sy 0
      foreach sink $sinks {
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
      }
      set count [llength $sinks]
      $driver setLocation [expr {$sx / $count - [$master getWidth] / 2}] \
        [expr {$sy / $count - [$master getHeight] / 2}]
      utl::info FLW 952 [format "clock: leaf buffer of %s moved %.1f um to its %d sinks" \
        $name [expr {$away / double($dbu)}] $count]
      incr moved
      continue
    }
    foreach cluster $clusters {
      set buffer [odb::dbInst_create $block $master "clock_leaf_buffer_$added"]
      set leaf_net [odb::dbNet_create $block "clock_leaf_net_$added"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $leaf_net
      set sx 0
      set sy 0
      foreach sink $cluster {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $leaf_net
        incr sx $x
        incr sy $y
      }
      set count [llength $cluster]
      $buffer setLocation [expr {$sx / $count - [$master getWidth] / 2}] \
        [expr {$sy / $count - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    utl::info FLW 950 [format "clock: leaf %s (%d sinks over %.1f x %.1f um) cloned into %d" \
      $name [llength $sinks] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
      [llength $clusters]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr index
  }

  # Every flop must still trace back to a clock port. The root cache is
  # keyed by net and nets were destroyed, so it starts afresh.
  set ::scan_clock_roots {}
  foreach flop [scan_flops] {
    if {[scan_clock_root $flop] eq ""} {
      error "clock: [$flop getName] reaches no clock port after the leaves were cloned"
    }
  }
  global_connect
  utl::info FLW 951 "clock: $index clock leaves cloned into $added buffers, $moved leaf buffers moved"
  return [expr {$index + $moved}]
}
