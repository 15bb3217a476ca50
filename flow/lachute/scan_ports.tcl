# Top scan input buffers

# Give each scan input a buffer of its own. The stitch joins a port straight
# to the first flop of its chain, which leaves the port without a buffer and
# the hold repair without a net that it can delay.
proc scan_buffer_inputs {ports} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "scan: no port $port"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} continue

    set name [string map {\[ _ \] _} $port]
    set buffer [odb::dbInst_create $block $port_buffer "${name}buffer"]
    set load_net [odb::dbNet_create $block "${name}net"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net

    # place it at the nearest point of the core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 905 "scan: $added scan inputs buffered"
}

# Move each scan port's buffer inwards from its pin until it clears every
# block and its halo. The south pins lie over the slices, whose rows are
# not the top's, so the nearest free place is the spine edge above them.
proc scan_move_port_buffers {ports} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {round($::env(SLICE_HALO) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set moved 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[scan_is_buffer [$iterm getInst]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "scan: $port has no port buffer"
    }

    # walk in from the pin's edge
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    set step [list 0 0]
    if {[$pin yMax] <= [[$block getDieArea] yMin] + $halo} { set step {0 1} }
    if {[$pin yMin] >= [[$block getDieArea] yMax] - $halo} { set step {0 -1} }
    if {[$pin xMax] <= [[$block getDieArea] xMin] + $halo} { set step {1 0} }
    if {[$pin xMin] >= [[$block getDieArea] xMax] - $halo} { set step {-1 0} }
    set clear 0
    while {!$clear} {
      set clear 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set clear 0
          switch $step {
            {0 1} { set y [expr {$y1 + 1}] }
            {0 -1} { set y [expr {$y0 - 1 - [[$buffer getMaster] getHeight]}] }
            {1 0} { set x [expr {$x1 + 1}] }
            {-1 0} { set x [expr {$x0 - 1 - [[$buffer getMaster] getWidth]}] }
            default { error "scan: $port is not on a die edge" }
          }
        }
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 907 "scan: $moved scan port buffers moved clear of the blocks"
}
