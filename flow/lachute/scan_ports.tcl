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
    # The first block in the way is the slice under the pin, which the
    # buffer clears inwards. A block met beyond it (a table macro standing
    # on the spine edge) is passed sideways, towards its nearer end, so that
    # the buffer stays on the spine edge: climbing over a table left 106 um
    # of port wire and the flow's wire buffers legalised into the channel
    # between the slices (runs/011).
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set crossed 0
    set side ""
    set clear 0
    set tries 0
    while {!$clear} {
      set clear 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $width && $x <= $x1 && $y >= $y0 - $height && $y <= $y1} {
          set clear 0
          if {!$crossed} {
            switch $step {
              {0 1} { set y [expr {$y1 + 1}] }
              {0 -1} { set y [expr {$y0 - 1 - $height}] }
              {1 0} { set x [expr {$x1 + 1}] }
              {-1 0} { set x [expr {$x0 - 1 - $width}] }
              default { error "scan: $port is not on a die edge" }
            }
            set crossed 1
          } elseif {[lindex $step 0] == 0} {
            if {$side eq ""} {
              set side [expr {$x - $x0 < $x1 - $x ? "low" : "high"}]
            }
            set x [expr {$side eq "low" ? $x0 - 1 - $width : $x1 + 1}]
          } else {
            if {$side eq ""} {
              set side [expr {$y - $y0 < $y1 - $y ? "low" : "high"}]
            }
            set y [expr {$side eq "low" ? $y0 - 1 - $height : $y1 + 1}]
          }
        }
      }
      if {[incr tries] > 20} {
        error "scan: no free place on the spine edge for the buffer of $port"
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 907 "scan: $moved port buffers moved clear of the blocks"
}

# Keep each scan port's wire to its port buffer alone
# The port nets are marked do-not-touch, so that neither the flow's wire
# buffers nor hold buffers go on the stretch over a slice, where no row is
# free and legalising moved them up to 80 um into the channel between the
# slices (runs/011: scan_in[19] through two wire buffers and a hold buffer
# there, 60 fF on the port, -147.3 ps in func mode). Hold delay then goes
# after the input buffers, in the spine. The output buffers drive the port
# wire and the port load without the flow's help, so they are made
# BUFx4f: a BUFx2 there gave up to 0.40 ns of slew (runs/011).
proc scan_keep_port_nets {inputs outputs} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set kept 0
  foreach port [concat $inputs $outputs] {
    set net [[$block findBTerm $port] getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[scan_is_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] != 1 || [llength $buffers] != 1} {
      error "scan: $port does not reach exactly one port buffer"
    }
    if {$port in $outputs} {
      [lindex $buffers 0] swapMaster $strong
    }
    $net setDoNotTouch 1
    incr kept
  }
  utl::info FLW 908 "scan: $kept port nets kept to their port buffers"
}
