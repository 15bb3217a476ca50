# Stock timing of the hand-off views

source [file dirname [info script]]/corner_libraries.tcl

set started [clock milliseconds]

proc fail_now {message} {
  puts "views_stock_timing: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
  return $::env($name)
}

proc views_file {name} {
  set path $::views/$name
  if {![file isfile $path]} {
    fail_now "no file $path"
  }
  return $path
}

set views [setting STOCK_VIEWS]
set mode [setting STOCK_MODE]
set corner [setting STOCK_CORNER]
if {$mode ni {func shift}} {
  fail_now "STOCK_MODE is $mode, not func or shift"
}
if {$corner ni {slow typical fast}} {
  fail_now "STOCK_CORNER is $corner, not slow, typical or fast"
}
set damage [expr {[info exists ::env(STOCK_DAMAGE)] && $::env(STOCK_DAMAGE) ne ""}]
set netlist [views_file lachute.v]
set slice_model [views_file lachute_slice_$corner.lib]
set parasitics [views_file lachute_$corner.spef]
set constraints [views_file lachute.$mode.sdc]
set label "[file tail [file normalize $views]] $mode $corner"
puts "views_stock_timing: $label from $views"

# Read the corner's libraries and the slice model
if {[catch {read_corner_libraries $corner} libraries]} {
  fail_now $libraries
}
if {![read_liberty $slice_model]} {
  fail_now "$slice_model was not read"
}
puts "views_stock_timing: read [llength $libraries] kit libraries and the slice model"

# Link the top
read_verilog $netlist
if {![link_design lachute]} {
  fail_now "lachute did not link"
}
set slices [llength [get_cells -filter "ref_name == lachute_slice" *]]
if {$slices != 4} {
  fail_now "the netlist places $slices slices, not 4"
}

# Read the parasitics
if {![read_spef $parasitics]} {
  fail_now "$parasitics was not read"
}

# Put back the release 1.0 scan enable
# The self-test holds scan_en at 1 on the port again, as the first shift
# constraints did, which leaves the registers behind the clock gates unclocked.
if {$damage} {
  if {$mode ne "shift"} {
    fail_now "STOCK_DAMAGE applies to the shift mode only"
  }
  set channel [open $constraints r]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_case_analysis 1 \[get_pins } $line] || [regexp {^set_disable_timing -from \{CLK\} -to \{SE\} } $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  if {$dropped == 0} {
    fail_now "the damage found no scan flop case analysis or clock gate setting in $constraints"
  }
  lappend kept {set_case_analysis 1 [get_ports {scan_en}]}
  set constraints [file join [setting STOCK_WORK] lachute.shift.damaged.sdc]
  file mkdir [file dirname $constraints]
  set channel [open $constraints w]
  puts $channel [join $kept "\n"]
  close $channel
  puts "views_stock_timing: damage: $dropped scan enable lines replaced by the port case analysis in $constraints"
}

# Read the constraints as written into the views
if {[catch {read_sdc $constraints} message]} {
  fail_now "reading $constraints stops: $message"
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
if {$clocks ne {clk ring_clk}} {
  fail_now "the constraints give the clocks {$clocks}, not clk and ring_clk"
}

# Find unclocked registers and unconstrained endpoints
# Each warning heads a list of names, two spaces in. Any other line stops
# the check, so a new kind of message cannot pass unread.
sta::redirect_string_begin
set status [catch {check_setup -verbose -no_clock -unconstrained_endpoints} message]
set report [sta::redirect_string_end]
if {$status} {
  fail_now "check_setup stops: $message"
}
set counts [dict create]
set names [dict create]
set kind ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set names $kind {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && $kind ne ""} {
    dict lappend names $kind $name
  } elseif {[string trim $line] ne ""} {
    fail_now "cannot read check_setup: $line"
  }
}
set misses 0
dict for {kind count} $counts {
  if {$count != [llength [dict get $names $kind]]} {
    fail_now "check_setup counts $count $kind but lists [llength [dict get $names $kind]]"
  }
  incr misses $count
}

# Sort the misses by what they stand on
set registers [dict create]
set register_pins 0
set slice_pins 0
set ports 0
set other 0
dict for {kind listed} $names {
  foreach name $listed {
    if {[llength [get_ports -quiet $name]] == 1} {
      incr ports
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail_now "check_setup names $name, which is not one pin or port"
    }
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {$reference eq "lachute_slice"} {
      incr slice_pins
    } elseif {[string match SDFH* $reference] || [string match DFF* $reference] || [string match ICG* $reference]} {
      incr register_pins
      dict set registers [get_full_name $cell] 1
    } else {
      incr other
    }
  }
}
puts "views_stock_timing: $label check_setup: $misses unclocked or unconstrained,\
  $register_pins pins of [dict size $registers] registers, $slice_pins slice pins, $ports ports, $other others"
dict for {kind listed} $names {
  foreach name [lrange $listed 0 4] {
    puts "views_stock_timing:   $kind: $name"
  }
}

# Report the worst slack
# Slack is printed beside sign-off's figures, which judge it.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  fail_now "$label has no timed setup or hold path"
}
foreach {side kind} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts [format "views_stock_timing: %s worst %s %.2f ps at %s" $label $kind \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts [format "views_stock_timing: run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# Give the verdict
if {$misses > 0} {
  puts [format "views_stock_timing: FAIL %s: %d registers unclocked or with unconstrained data pins, %d pins and ports in all (setup %.2f ps, hold %.2f ps)" \
    $label [dict size $registers] $misses $setup $hold]
  exit 1
}
puts [format "views_stock_timing: PASS %s: setup %.2f ps, hold %.2f ps" $label $setup $hold]
