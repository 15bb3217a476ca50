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
