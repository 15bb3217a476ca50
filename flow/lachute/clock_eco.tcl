# lachute clock ECO on the routed top, after the slew passes
#
# The timing ECO's trim and the slew passes balance the clock on the flow's
# own timing, in which the slices are their models. Flat timing, which reads
# the slices' netlists, judges the skew (90 ps in the base, which keeps
# 10 ps of the requirement's 100 ps for the revision). On run 029's base it
# read 90.1 ps at FF: the latest sinks were the register files of u_slice64
# and u_slice32 (287.6 and 287.3 ps), and the earliest the list filter's
# level 1 flops behind four leaf buffers of the gate
# u_list/u_filter/g_level[1].u_gate (197.5 to 199.6 ps; 55 sinks under
# 200.5 ps). At SS (88.1 ps) and TT (85.7 ps) it passed.
# This stage swaps the threshold voltage of named cells on the routed
# database. A swap between the kit's L, R and SL cells of one size keeps
# the layout but for the implant layers, so every wire stays and no route
# is needed. Each swap names the master it expects, and the stage fails on
# any other or on a master of another layout; a cell that already has its
# new master is left as it is, so the stage can run again on its own result.
#
# The four leaf buffers, BUFx24 L -> R: in flat timing of run 029's final
# database (OpenSTA with the swaps made in the session) the skew fell to
# 86.9 ps at FF (earliest sink 200.7 ps, behind leaf 47) and 82.4 ps at TT,
# and stayed 88.1 ps at SS, where the earliest sink lies elsewhere
# (u_list/u_engine/read_word[92], 326.2 ps); the worst flat hold stayed
# +2.2 ps at FF. A first trial slowed the gate's own feed
# (clock_gate_buffer_20, BUFx2 L -> R) instead: the skew came to 84.5 ps at
# FF, but all the gate's flops moved about 21.5 ps at SS. The flow's
# constraints refer the port budgets to one of them (the register nearest
# the mean clock arrival when they were written), so the flow read -14.0 ps
# of setup at SS on the scan_in[5] path; sign-off chooses that register
# again on the layout, but the mean itself moves with so many sinks, and
# sign-off had left that path +0.3 ps before the swap.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]

set swaps {
  {clkbuf_leaf_49_u_list/u_filter/g_level[1].gated_clk BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R}
  {clkbuf_leaf_44_u_list/u_filter/g_level[1].gated_clk BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R}
  {clkbuf_leaf_31_u_list/u_filter/g_level[1].gated_clk BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R}
  {clkbuf_leaf_48_u_list/u_filter/g_level[1].gated_clk BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R}
}

# The same layout: equal size and the same pins with the same shapes.
proc same_layout {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} {
      return 0
    }
  }
  return 1
}

set swapped 0
foreach swap $swaps {
  lassign $swap name from to
  # the timer's name, since the database escapes the brackets
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    utl::error FLW 930 "clock eco: no instance $name"
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {$master eq $to} {
    utl::info FLW 930 "clock eco: $name is $to already"
    continue
  }
  if {$master ne $from} {
    utl::error FLW 930 "clock eco: $name is $master, not $from"
  }
  set new [$db findMaster $to]
  if {$new eq "NULL" || ![same_layout [$inst getMaster] $new]} {
    utl::error FLW 930 "clock eco: $to does not share the layout of $from"
  }
  $inst swapMaster $new
  utl::info FLW 930 "clock eco: $name $from -> $to"
  incr swapped
}
utl::info FLW 930 "clock eco: $swapped cells swapped"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
