# Top scan chains by clock branch

# The clock gate that a flop sits behind, or the clock port for a free flop.
# Before the tree is built a gated flop hangs straight on its gate's output.
proc scan_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [scan_net_driver $net] kind driver
    if {$kind ne "inst"} {
      return $driver
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Share chains out over branches by size, at least one a branch, so that no
# chain crosses from one branch to another.
proc scan_share_chains {sizes count} {
  set total 0
  dict for {branch size} $sizes {
    incr total $size
  }
  if {$count < [dict size $sizes]} {
    error "scan: $count chains for [dict size $sizes] clock branches"
  }
  set shares {}
  set left $count
  dict for {branch size} $sizes {
    set share [expr {max(1, int(double($size) * $count / $total))}]
    dict set shares $branch $share
    incr left -$share
  }

  # hand the rest to the branches with the longest chains
  while {$left != 0} {
    set pick ""
    set worst 0.0
    dict for {branch share} $shares {
      set length [expr {double([dict get $sizes $branch]) / $share}]
      if {$left < 0} {
        if {$share > 1 && ($pick eq "" || $length < $worst)} {
          set pick $branch
          set worst $length
        }
      } elseif {$pick eq "" || $length > $worst} {
        set pick $branch
        set worst $length
      }
    }
    if {$left > 0} {
      dict incr shares $pick
      incr left -1
    } else {
      dict incr shares $pick -1
      incr left
    }
  }
  return $shares
}

proc scan_centre {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

proc scan_distance {inst point} {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# Stitch the flops of one clock into chains that each stay behind one clock
# gate, and give each chain the port pair nearest to it, its head at the end
# nearest to scan_in. Shift hold between branches whose arrivals differ then
# never arises inside a chain, and no lockup latch is needed.
proc scan_stitch_by_branch {flops ports asynchronous_ports report} {
  set block [ord::get_db_block]
  set band [expr {5 * [$block getDbUnitsPerMicron]}]

  # group flops by branch
  set groups {}
  foreach flop $flops {
    dict lappend groups [scan_branch $flop] $flop
  }
  set sizes {}
  dict for {branch members} $groups {
    dict set sizes $branch [llength $members]
  }
  set shares [scan_share_chains $sizes [llength $ports]]

  # cut each branch along its serpentine
  set chains {}
  dict for {branch members} $groups {
    set ordered [scan_order_by_location $members $band]
    set share [dict get $shares $branch]
    set total [llength $ordered]
    for {set part 0} {$part < $share} {incr part} {
      set first [expr {$part * $total / $share}]
      set last [expr {($part + 1) * $total / $share - 1}]
      lappend chains [list $branch [lrange $ordered $first $last]]
    }
  }

  # pair chains with ports from west to east
  set keyed {}
  foreach chain $chains {
    lappend keyed [list [lindex [scan_centre [lindex $chain 1]] 0] $chain]
  }
  set chains {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend chains [lindex $item 1]
  }
  set keyed {}
  foreach pair $ports {
    set box [[$block findBTerm [lindex $pair 0]] getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] $pair]
  }
  set ports {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ports [lindex $item 1]
  }

  set channel [open $report w]
  puts $channel "# chain scan_in scan_out flops first last branch"
  set index 0
  foreach chain $chains pair $ports {
    lassign $chain branch members
    lassign $pair scan_in scan_out

    # start at the end nearest to the scan_in buffer
    set head [scan_input_net $scan_in]
    set driver [$head getFirstOutput]
    if {$driver ne "NULL"} {
      set point [[$driver getInst] getLocation]
    } else {
      set box [[$block findBTerm $scan_in] getBBox]
      set point [list [$box xMin] [$box yMin]]
    }
    if {[scan_distance [lindex $members end] $point] < [scan_distance [lindex $members 0] $point]} {
      set members [lreverse $members]
    }

    # keep a synchroniser's first stage away from the end of the chain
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

    set previous $head
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $flop]
    }
    scan_connect_output $scan_out $previous
    puts $channel "$index $scan_in $scan_out [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName] $branch"
    utl::info FLW 906 "scan: chain $scan_in -> $scan_out holds [llength $members] flops behind $branch"
    incr index
  }
  close $channel
}
