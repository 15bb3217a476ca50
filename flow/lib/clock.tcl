# Clock tree helpers

source $::env(FLOW_LIBRARY)/scan.tcl

# Take the clock pins of the named macros off their nets and remember them.
# The tree builder would otherwise give the macros a tree of their own,
# clocked well ahead of the flops.
proc clock_detach_macro_pins {masters pins} {
  set ::clock_detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend ::clock_detached [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 930 "clock: detached [llength $::clock_detached] macro clock pins"
}

# Give each macro with detached clock pins a buffer of its own, fed from the
# net one level above the leaf of its nearest flop, so that the macro sees
# about the flops' insertion delay without loading their leaf buffer.
proc clock_attach_macro_pins {} {
  if {![info exists ::clock_detached]} return
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  set pins {}
  foreach item $::clock_detached {
    lassign $item iterm root_name
    dict lappend pins [[$iterm getInst] getName] $item
  }
  set index 0
  dict for {name items} $pins {
    set inst [$block findInst $name]
    lassign [lindex $items 0] first root_name
    set root [clock_port_of $root_name]
    set box [$first getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # find the nearest flop on the same clock
    set leaf ""
    set best_distance 0
    foreach flop [scan_flops] {
      if {[scan_clock_root $flop] ne $root} continue
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$leaf eq "" || $distance < $best_distance} {
        set leaf [[$flop findITerm CLK] getNet]
        set best_distance $distance
      }
    }
    if {$leaf eq ""} {
      error "clock: no flop shares the clock of $name"
    }
    set feed $leaf
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }

    # add the macro's own buffer
    set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach item $items {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  global_connect
  utl::info FLW 931 "clock: $index macros clocked through buffers of their own"
}

# The clock port behind a net name from before the tree was built.
proc clock_port_of {net_name} {
  scan_net_root [[ord::get_db_block] findNet $net_name]
}
