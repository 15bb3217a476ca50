# Flow checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
puts "check_flow: $::env(DESIGN_NAME) $stage in $mode mode"

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "check_flow: FAIL $message"
}

# catch names that match nothing
# Wrap the object queries before the SDC is read, so that any query in it
# that finds nothing is reported with its arguments.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0} {
      fail "QUERY $args matches nothing"
    }
    return $found
  }]
}

# read the sign-off constraints
# The flow runs with scan_en free, so drop that setting to read the SDC as
# sign-off does.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
if {[catch {read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc} message]} {
  fail "reading the SDC stops: $message"
}

# find unconstrained endpoints and unclocked registers
# OpenSTA passes no clock edge through an ICG whose SE is held high, so in
# shift mode the registers behind clock gates, and the scan outputs that they
# drive, read as unconstrained. Those are counted apart, and sign-off times them.
proc behind_clock_gate {inst} {
  set net NULL
  foreach pin {CLK clk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc endpoint_behind_clock_gate {name} {
  if {[endpoint_flop_behind_clock_gate $name]} {
    return 1
  }

  # An endpoint whose every start point is behind a clock gate is untimed too.
  set pins [checked_get_pins -quiet $name]
  if {![llength $pins]} {
    return 0
  }
  set starts [get_fanin -to $pins -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_property $start is_port] || ![endpoint_flop_behind_clock_gate [get_full_name $start]]} {
      return 0
    }
  }
  return 1
}

proc endpoint_flop_behind_clock_gate {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        return [behind_clock_gate $inst]
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        return 0
      }
      set net [$input getNet]
    }
    return 0
  }
  # The timer prints instance names without the escapes that the database keeps.
  set path [string range $name 0 [expr {[string last / $name] - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $path]]
  if {$inst eq "NULL"} {
    return 0
  }
  return [behind_clock_gate $inst]
}

set setup_report $::env(REPORTS_DIR)/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set channel [open $setup_report]
set lines [split [read $channel] \n]
close $channel
set gated 0
set problems {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match Warning* $line]} continue
  if {$mode eq "shift" && [endpoint_behind_clock_gate $line]} {
    incr gated
    continue
  }
  lappend problems $line
}
if {[llength $problems]} {
  fail "[llength $problems] unconstrained endpoints or unclocked registers, see $setup_report"
  puts [join [lrange $problems 0 20] \n]
} else {
  puts "check_flow: every endpoint is constrained and every register clocked"
}
if {$gated} {
  puts "check_flow: note: $gated endpoints behind clock gates are left to sign-off in shift mode"
}

# check macro placement
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check_flow: [llength $macros] macros checked"

# check supply connections
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}
puts "check_flow: supply pins and grid checked"

if {$::failures} {
  puts "check_flow: $::failures failures"
  exit 1
}
puts "check_flow: PASS"
