# Scan insertion

# ASAP7 has no scan twin for DFFHQx4 or any flop with a reset, and the
# SDFH cells have only QN, so every chain inverts from one flop to the next.
proc scan_replace_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set replaced 0

  # Take a copy of the instance list, since the loop rebuilds instances.
  set instances {}
  foreach inst [$block getInsts] {
    lappend instances $inst
  }
  foreach inst $instances {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"
          && ![string match ICG* $master]} {
        error "scan: $master ([$inst getName]) has no scan replacement"
      }
      continue
    }

    # Rebuild the flop on the scan master, keeping its name and nets.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr replaced
  }
  utl::info FLW 901 "scan: replaced $replaced flops with SDFH cells"
  return $replaced
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The driver of a net as {port NAME} or {inst INSTANCE}, empty if none.
proc scan_net_driver {net} {
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    return [list inst [$output getInst]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The clock port that reaches a flop, traced back through buffers and ICGs.
# Roots are kept by net, since thousands of flops share a few clock nets.
set ::scan_clock_roots {}
proc scan_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {![dict exists $::scan_clock_roots $net]} {
    dict set ::scan_clock_roots $net [scan_net_root $net]
  }
  return [dict get $::scan_clock_roots $net]
}

proc scan_net_root {net} {
  while {$net ne "NULL"} {
    lassign [scan_net_driver $net] kind driver
    if {$kind ne "inst"} {
      return $driver
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[scan_is_buffer $driver] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose D comes, through buffers and inverters only, from an
# asynchronous port or from a flop of another clock is the first stage of a
# synchroniser. The SDFH flops have only QN, so a source flop reaches the
# first stage through an inverter.
proc scan_is_first_stage {flop asynchronous_ports} {
  set root [scan_clock_root $flop]
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {$driver in $asynchronous_ports}]
    }
    if {$kind ne "inst"} {
      return 0
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [expr {[scan_clock_root $driver] ne $root}]
    }
    if {![scan_is_buffer $driver] && ![string match INV* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Order flops along a serpentine of horizontal bands, so that neighbours in
# a chain are neighbours on the die.
proc scan_order_by_location {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The net that a chain starts from: the scan_in port net, or the output of
# its port buffer.
proc scan_input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[scan_is_buffer $inst]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Hand scan_out from its tie cell to the last flop of the chain. A port
# buffer, if present, stays and takes the flop output instead of the tie.
proc scan_connect_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set load $bterm
  set current [$bterm getNet]
  set driver {}
  while {$current ne "NULL"} {
    lassign [scan_net_driver $current] kind driver
    if {$kind ne "inst" || ![scan_is_buffer $driver]} break
    set load [$driver findITerm A]
    set current [$load getNet]
  }
  $load disconnect
  $load connect $net

  # Remove the tie cell once nothing else uses it.
  if {$current ne "NULL" && $kind eq "inst" && [string match TIE* [[$driver getMaster] getName]]
      && [llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $current
  }
}

# The net on a flop output, created when the output is open.
proc scan_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch flops into chains of equal length, one for each port pair, and write
# the chain list for the checks.
proc scan_stitch {flops ports asynchronous_ports report} {
  set count [llength $ports]
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ordered [scan_order_by_location $flops $band]
  set total [llength $ordered]
  set channel [open $report w]
  puts $channel "# chain scan_in scan_out flops first last"
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # Keep a synchroniser's first stage away from the end of the chain.
    set end [expr {[llength $members] - 1}]
    set swap $end
    while {$swap > 0 && [scan_is_first_stage [lindex $members $swap] $asynchronous_ports]} {
      incr swap -1
    }
    if {$swap != $end} {
      set moved [lindex $members $swap]
      set members [lreplace $members $swap $swap [lindex $members $end]]
      set members [lreplace $members $end $end $moved]
    }

    set previous [scan_input_net $scan_in]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $flop]
    }
    scan_connect_output $scan_out $previous
    puts $channel "$chain $scan_in $scan_out [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    utl::info FLW 902 "scan: chain $scan_in -> $scan_out holds [llength $members] flops"
  }
  close $channel
}

# Give each scan output a buffer of its own. Timing-driven placement removes
# the port buffers while scan_out is still tied low, so the stitch leaves a
# port on its last flop's output, which also feeds logic. A port that already
# has a buffer of its own is left alone.
proc scan_buffer_outputs {ports} {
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
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "inst" && [scan_is_buffer $driver] && [llength [$net getITerms]] == 1} continue

    set name [string map {\[ _ \] _} $port]
    set buffer [odb::dbInst_create $block $port_buffer "${name}buffer"]
    set port_net [odb::dbNet_create $block "${name}net"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net

    # place it at the nearest point of the core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 904 "scan: $added scan outputs buffered"
}
