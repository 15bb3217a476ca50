# lachute clock trim on the routed top
#
# The clock gates and the macros (memories and slices) hang on the register
# tree through feed buffers of their own, whose feeds and sizes were chosen
# on the placement estimate after the tree was built (clock_balance.tcl).
# Routed, those estimates were off by up to 20 ps a branch. In run 020 the
# stash gate g_level[1].g_entry[1] brought its flops in up to 407.0 ps (slow,
# flat) and g_level[2].g_entry[1] from 309.8 ps, the slices' clock pins lay
# 25 ps apart (203.3 to 228.5 ps), and the flat skew was 97.2 ps against the
# base's 90 ps.
#
# clock_trim sizes feed buffers again on the extracted wires of the routed
# database, before the timing ECO repairs setup and hold. A group is a feed
# buffer with its sinks: the flops behind a clock gate, a memory's clock
# pins, or a slice's clock pin widened by the earliest and latest insertion
# delay of the slice's own tree (its slow model's clock tree path arcs). The
# buffers of the register tree itself are sized first (clock_trim_tree), and
# its flops then give the middle of the window. Each slice's clock pin is
# brought as close as it can to the arrival that centres the slice's window
# on the middle, so that the four
# slice clock pins come within the plan's 10 ps of each other: its feed
# buffer takes the L buffer of the kit that comes closest, and a slice that
# stays more than 3 ps early gets a second L buffer in series at its pin,
# both sized again. Slices take L buffers only, the tree's own flavour,
# because R buffers scale otherwise between the corners: in the first trial
# (run 021) the slice fed through a BUFx4 R came level with the others at
# SS but 8 ps ahead of them at FF. A clock gate or a memory
# whose sinks reach farther than 35 ps from the middle takes the buffer that
# brings them within 35 ps with the least change of its arrival, or else the
# one that comes closest. The 35 ps leave 10 ps of the base's 90 ps on each
# side to the routes that follow, which moved single sinks by up to 10.6 ps
# between the routed and the final database of run 020. A change is kept
# only if it gains 3 ps. Sizing a buffer keeps its nets, so each trial is
# timed on the routed wire (the SPEF stays annotated).

source $::env(FLOW_LIBRARY)/clock_balance.tcl

# The earliest and latest insertion delay inside a hardened block, from the
# rise arcs min_clock_tree_path and max_clock_tree_path of its slow view.
proc clock_trim_internal_window {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set window {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\""
    if {![regexp $pattern $text -> value]} {
      error "clock trim: no $kind arc in $liberty"
    }
    lappend window $value
  }
  if {[lindex $window 0] > [lindex $window 1]} {
    error "clock trim: $liberty gives a min clock tree path above its max"
  }
  return $window
}

# The groups: a dict from feed buffer name to a list of sinks, each
# {pin early late}, whose window is the pin's arrival plus early to late.
proc clock_trim_groups {slice_window} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clock_gate_buffer_* $name] && ![string match clock_macro_buffer_* $name]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set kind memory
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin "[$load getName]/[[$iterm getMTerm] getName]"
      if {[string match ICG* $master]} {
        set kind gate
        foreach flop [clock_flops_below [[$load findITerm GCLK] getNet]] {
          lappend sinks [list [$flop getName]/CLK 0.0 0.0]
        }
      } elseif {$master eq "lachute_slice"} {
        set kind slice
        lappend sinks [list $pin {*}$slice_window]
      } else {
        lappend sinks [list $pin 0.0 0.0]
      }
    }
    if {$sinks ne ""} {
      dict set groups $name [list [scan_net_root $net] $kind $sinks]
    }
  }
  return $groups
}

# The earliest and latest arrival over a list of sinks, in ps.
proc clock_trim_range {sinks} {
  set low 1e30
  set high -1e30
  foreach sink $sinks {
    lassign $sink pin early late
    set arrival [clock_arrival $pin]
    set low [expr {min($low, $arrival + $early)}]
    set high [expr {max($high, $arrival + $late)}]
  }
  list $low $high
}

# The worst slew at the loads of a buffer's output, in ps.
proc clock_trim_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# The buffers to try: every BUF of the kit in the L and R flavours that
# the flow may use.
proc clock_trim_masters {dont_use} {
  set masters {}
  foreach cell [get_lib_cells {*/BUFx*_ASAP7_75t_L */BUFx*_ASAP7_75t_R}] {
    set name [get_name $cell]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_[LR]$} $name]} continue
    set excluded 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded && $name ni $masters} {
      lappend masters $name
    }
  }
  return $masters
}

# Bring each slice's clock pin (each group of kind slice, one pin) to the
# target arrival (ps, SS late). masters are the L buffers to try. Returns
# the number of buffers sized or added.
proc clock_trim_slices {groups root target masters} {
  set block [ord::get_db_block]
  set changed 0
  set index 0
  dict for {name group} $groups {
    lassign $group group_root kind sinks
    if {$group_root ne $root || $kind ne "slice"} continue
    set pin_name [lindex $sinks 0 0]
    set pin [get_pins $pin_name]
    set feed [$block findInst $name]
    set from [[$feed getMaster] getName]
    set before [get_property $pin arrival_max_rise]
    set slew_limit [expr {max([clock_trim_slew $feed], 60.0)}]

    # size the feed buffer
    set best $from
    set best_miss [expr {abs($before - $target)}]
    foreach master $masters {
      replace_cell [get_cells $name] $master
      if {[clock_trim_slew $feed] > $slew_limit} continue
      set miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
      if {$miss < $best_miss} {
        set best $master
        set best_miss $miss
      }
    }
    replace_cell [get_cells $name] $best
    set after [get_property $pin arrival_max_rise]
    set added ""

    # a slice still early gets a second buffer at its pin
    if {$after < $target - 3.0} {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell [lindex $masters 0] -load_pins [list $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_trim_buffer_$index -net_name clock_trim_net_$index
      incr index
      # insert_buffer may number the names it is given, so the new buffer is
      # found as the driver of the pin
      set series [[[$iterm getNet] getFirstOutput] getInst]
      if {$series eq $feed || ![string match clock_trim_buffer_* [$series getName]]} {
        error "clock trim: the buffer in front of $pin_name was not added"
      }
      set added [$series getName]
      set best_pair [list $best [[$series getMaster] getName]]
      set best_miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
      foreach feed_master $masters {
        replace_cell [get_cells $name] $feed_master
        if {[clock_trim_slew $feed] > $slew_limit} continue
        foreach series_master $masters {
          replace_cell [get_cells $added] $series_master
          if {[clock_trim_slew $series] > $slew_limit} continue
          set miss [expr {abs([get_property $pin arrival_max_rise] - $target)}]
          if {$miss < $best_miss} {
            set best_pair [list $feed_master $series_master]
            set best_miss $miss
          }
        }
      }
      lassign $best_pair best series_best
      replace_cell [get_cells $name] $best
      replace_cell [get_cells $added] $series_best
      set after [get_property $pin arrival_max_rise]
      incr changed
      set added " and $added $series_best"
    }
    if {$best ne $from} {
      incr changed
    }
    utl::info FLW 956 [format "clock trim: %s fed by %s %s -> %s%s, %.1f ps -> %.1f ps, target %.1f ps" \
      $pin_name $name $from $best $added $before $after $target]
  }
  return $changed
}

# The register tree below a clock port: a dict from buffer name to
# {depth pins}, where pins are the clock pins of the flops below the buffer
# through buffers and inverters only. The feed buffers of the clock gates,
# memories and slices, and the trim's own series buffers, are left out:
# their groups are trimmed after the tree.
proc clock_trim_tree_walk {net depth nodes_var} {
  upvar 1 $nodes_var nodes
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $name/CLK
      }
    } elseif {[scan_is_buffer $inst] || [string match INV* $master]} {
      if {[string match clock_gate_buffer_* $name] || [string match clock_macro_buffer_* $name]
          || [string match clock_trim_buffer_* $name]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set below [clock_trim_tree_walk $output [expr {$depth + 1}] nodes]
      if {$below ne ""} {
        dict set nodes $name [list $depth $below]
        lappend pins {*}$below
      }
    }
  }
  return $pins
}

proc clock_trim_tree_nodes {root} {
  set bterm [[ord::get_db_block] findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock trim: no net on clock port $root"
  }
  set nodes [dict create]
  set pins [clock_trim_tree_walk [$bterm getNet] 0 nodes]
  return [list $nodes $pins]
}

# Size the buffers of the register tree itself, level by level from the
# root. The tree builder balanced the tree on the placement estimate; on the
# routed wires of run 025 the ungated flops of its two halves came at 335.1
# to 386.1 and 362.2 to 447.2 ps (SS), and single leaves of one branch 30 ps
# apart, which no feed buffer below the tree can mend. A buffer whose flops
# reach farther than reach (ps) from the middle of the window of every tree
# flop tries each L buffer (the tree's flavour, which scales with the
# corners as the rest of the tree does) and takes the one that narrows that
# whole window most, if by 1 ps or more and with its middle within drift
# (ps) of where it started. The whole window is the judge, and not the
# buffer's own flops, because a buffer's input load moves every branch of
# the net above it. The feeds of the gates, memories and slices are trimmed
# after the tree, towards its middle. A buffer above every flop would shift
# them all and is left alone. The trim needs extracted parasitics, which
# sizing keeps: on a placement estimate, replace_cell drops the estimate of
# the buffer's nets, and a leaf's arrival read 286.6 ps after a buffer above
# it was sized and sized back, against 303.5 ps before. A probe of this trim
# on the slice's routed database (its SPEF, SS, reach 5 ps) narrowed the
# slice's flops from 47.6 to 29.8 ps by sizing 9 buffers; the slice keeps its
# own tree as built. The slew at the buffer's loads stays within what
# it had or 60 ps. Returns the number of buffers sized.
proc clock_trim_tree {root masters reach drift} {
  lassign [clock_trim_tree_nodes $root] nodes pins
  if {$pins eq ""} {
    error "clock trim: no flop hangs on the register tree of $root"
  }
  set all {}
  foreach pin $pins {
    lappend all [list $pin 0.0 0.0]
  }
  set depth_max 0
  dict for {name node} $nodes {
    set depth_max [expr {max($depth_max, [lindex $node 0])}]
  }
  lassign [clock_trim_range $all] low_start high_start
  set middle_start [expr {($low_start + $high_start) / 2.0}]
  set low_all $low_start
  set high_all $high_start
  set block [ord::get_db_block]
  set sized 0
  for {set depth 0} {$depth <= $depth_max} {incr depth} {
    set level_sized 0
    dict for {name node} $nodes {
      lassign $node node_depth node_pins
      if {$node_depth != $depth || [llength $node_pins] == [llength $pins]} continue
      set middle [expr {($low_all + $high_all) / 2.0}]
      set sinks {}
      foreach pin $node_pins {
        lappend sinks [list $pin 0.0 0.0]
      }
      lassign [clock_trim_range $sinks] low high
      if {max($high - $middle, $middle - $low) <= $reach} continue
      set inst [$block findInst $name]
      set from [[$inst getMaster] getName]
      set slew_limit [expr {max([clock_trim_slew $inst], 60.0)}]
      set best $from
      set best_range [list $low_all $high_all]
      set best_spread [expr {$high_all - $low_all - 1.0}]
      foreach master $masters {
        if {$master eq $from} continue
        replace_cell [get_cells $name] $master
        if {[clock_trim_slew $inst] > $slew_limit} continue
        lassign [clock_trim_range $all] trial_low trial_high
        if {abs(($trial_low + $trial_high) / 2.0 - $middle_start) > $drift} continue
        if {$trial_high - $trial_low < $best_spread} {
          set best $master
          set best_range [list $trial_low $trial_high]
          set best_spread [expr {$trial_high - $trial_low}]
        }
      }
      replace_cell [get_cells $name] $best
      if {$best eq $from} {
        utl::info FLW 957 [format "clock trim: tree %s %s stays, its flops %.1f to %.1f ps, all %.1f to %.1f ps" \
          $name $from $low $high $low_all $high_all]
        continue
      }
      lassign [clock_trim_range $sinks] after_low after_high
      utl::info FLW 958 [format "clock trim: tree %s %s -> %s, its flops %.1f to %.1f ps -> %.1f to %.1f ps, all %.1f to %.1f ps -> %.1f to %.1f ps" \
        $name $from $best $low $high $after_low $after_high $low_all $high_all {*}$best_range]
      lassign $best_range low_all high_all
      incr level_sized
    }
    utl::info FLW 959 [format "clock trim: %s tree level %d, %d buffers sized, flops from %.1f to %.1f ps" \
      $root $depth $level_sized $low_all $high_all]
    incr sized $level_sized
  }
  lassign [clock_trim_range $all] low_end high_end
  utl::info FLW 949 [format "clock trim: %s tree, %d buffers sized, %d flops from %.1f to %.1f ps (%.1f ps) -> %.1f to %.1f ps (%.1f ps)" \
    $root $sized [llength $pins] $low_start $high_start [expr {$high_start - $low_start}] \
    $low_end $high_end [expr {$high_end - $low_end}]]
  return $sized
}

# Trim every group of the clock root. reach is the distance from the middle
# (ps) within which a gate's or memory's sinks may stay; gate_slew is the
# highest slew (ps) allowed at a clock gate's clock pin, and a macro's pin
# keeps 60 ps or what it had. Returns the number of buffers sized.
proc clock_trim {root slice_views dont_use reach gate_slew} {
  set block [ord::get_db_block]
  set slice_window [clock_trim_internal_window $slice_views/lachute_slice_slow.lib]
  utl::info FLW 950 [format "clock trim: slice tree from %.1f to %.1f ps" {*}$slice_window]
  set groups [clock_trim_groups $slice_window]
  set masters [clock_trim_masters $dont_use]

  # the register tree itself
  set tree_masters {}
  foreach master $masters {
    if {[string match *_ASAP7_75t_L $master]} {
      lappend tree_masters $master
    }
  }
  set tree_sized [clock_trim_tree $root $tree_masters [expr {$reach / 2.0}] 10.0]

  # the window of the register tree's own flops
  set fixed {}
  foreach flop [scan_flops] {
    if {[scan_clock_root $flop] ne $root} continue
    if {[clock_ungated_nets $flop] eq ""} continue
    lappend fixed [list [$flop getName]/CLK 0.0 0.0]
  }
  if {$fixed eq ""} {
    error "clock trim: no flop hangs on the register tree of $root"
  }
  lassign [clock_trim_range $fixed] fixed_low fixed_high
  set middle [expr {($fixed_low + $fixed_high) / 2.0}]
  utl::info FLW 951 [format "clock trim: %s, %d flops on the register tree from %.1f to %.1f ps, middle %.1f ps" \
    $root [llength $fixed] $fixed_low $fixed_high $middle]

  # the slices first
  set slice_masters {}
  foreach master $masters {
    if {[string match *_ASAP7_75t_L $master]} {
      lappend slice_masters $master
    }
  }
  set slice_target [expr {$middle - ([lindex $slice_window 0] + [lindex $slice_window 1]) / 2.0}]
  set sized [expr {$tree_sized + [clock_trim_slices $groups $root $slice_target $slice_masters]}]

  # then the gates and memories
  dict for {name group} $groups {
    lassign $group group_root kind sinks
    if {$group_root ne $root || $kind eq "slice"} continue
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    lassign [clock_trim_range $sinks] low high
    set distance [expr {max($high - $middle, $middle - $low)}]
    set best $from
    set best_range [list $low $high]
    if {$distance > $reach} {
      set slew_before [clock_trim_slew $inst]
      set slew_limit [expr {$kind eq "gate" ? max($slew_before, $gate_slew) : max($slew_before, 60.0)}]
      set trials {}
      foreach master $masters {
        if {$master ne $from} {
          replace_cell [get_cells $name] $master
        }
        lassign [clock_trim_range $sinks] trial_low trial_high
        if {$master eq $from || [clock_trim_slew $inst] <= $slew_limit} {
          set trial [expr {max($trial_high - $middle, $middle - $trial_low)}]
          set shift [expr {abs($trial_low + $trial_high - $low - $high) / 2.0}]
          lappend trials [list $master $trial $shift $trial_low $trial_high]
        }
      }
      # Of the trials that gain 3 ps: the least shift that comes within
      # reach, or else the closest.
      set eligible {}
      foreach trial $trials {
        if {[lindex $trial 1] <= $distance - 3.0} {
          lappend eligible $trial
        }
      }
      set within {}
      foreach trial $eligible {
        if {[lindex $trial 1] <= $reach} {
          lappend within $trial
        }
      }
      if {$within ne ""} {
        set choice [lindex [lsort -real -index 2 $within] 0]
      } else {
        set choice [lindex [lsort -real -index 1 $eligible] 0]
      }
      if {$choice ne ""} {
        lassign $choice best - - trial_low trial_high
        set best_range [list $trial_low $trial_high]
      }
      replace_cell [get_cells $name] $best
    }
    if {$best ne $from} {
      incr sized
      utl::info FLW 952 [format "clock trim: %s %s -> %s, %.1f to %.1f ps -> %.1f to %.1f ps" \
        $name $from $best $low $high {*}$best_range]
    } else {
      utl::info FLW 953 [format "clock trim: %s %s stays, %.1f to %.1f ps" $name $from $low $high]
    }
  }

  # the whole window once every buffer has its size
  lassign [clock_trim_range $fixed] low_all high_all
  dict for {name group} $groups {
    lassign $group group_root kind sinks
    if {$group_root ne $root} continue
    lassign [clock_trim_range $sinks] low high
    set low_all [expr {min($low_all, $low)}]
    set high_all [expr {max($high_all, $high)}]
  }
  utl::info FLW 954 [format "clock trim: %s, %d buffers sized, every sink from %.1f to %.1f ps (%.1f ps)" \
    $root $sized $low_all $high_all [expr {$high_all - $low_all}]]
  return $sized
}
