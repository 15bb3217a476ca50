# Flat timing across the hierarchy

source [file dirname [info script]]/corner_libraries.tcl

set started [clock milliseconds]
set failures {}

proc fail_now {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc check {condition message} {
  set met [uplevel 1 [list expr $condition]]
  if {!$met} {
    lappend ::failures $message
    puts "flat_timing: MISS $message"
  }
  return $met
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    fail_now "$name: no file $path"
  }
  return $path
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return $found
}

proc show_paths {kind side count} {
  set paths {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $paths] == 0} {
    check 0 "no $kind path found"
    return
  }
  puts "flat_timing: $count worst $kind paths over all clock groups (slack in ps)"
  foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
    puts [format "flat_timing:   %8.1f  %s -> %s" {*}$path]
  }
}

set corner [setting FLAT_CORNER]
if {$corner ni {slow typical fast}} {
  fail_now "FLAT_CORNER is $corner, not slow, typical or fast"
}
set damage none
if {[info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE) ne ""} {
  set damage $::env(FLAT_DAMAGE)
  if {$damage ni {clock parasitics slice_clock ring_clock}} {
    fail_now "FLAT_DAMAGE is $damage, not clock, parasitics, slice_clock or ring_clock"
  }
}

# Limits
# The requirement allows 100 ps of skew. The base revision is held to a
# tighter limit (90 ps), because the ECO may move any sink by 5 ps either way.
set insertion_limit 595.0
set skew_requirement 100.0
set skew_limit [setting FLAT_SKEW_LIMIT]
if {![string is double -strict $skew_limit] || $skew_limit <= 0 || $skew_limit > $skew_requirement} {
  fail_now "FLAT_SKEW_LIMIT is $skew_limit, not a limit of at most $skew_requirement ps"
}

# Parasitics or an explicit development run
# FLAT_TOP_SPEF=none or FLAT_SLICE_SPEF=none times that level without wire
# parasitics, and the last line says so.
set top_spef [setting FLAT_TOP_SPEF]
set slice_spef [setting FLAT_SLICE_SPEF]
if {$top_spef ne "none"} {
  set top_spef [input_file FLAT_TOP_SPEF]
}
if {$slice_spef ne "none"} {
  set slice_spef [input_file FLAT_SLICE_SPEF]
}
set parasitics [expr {$top_spef ne "none" && $slice_spef ne "none"}]
set top_netlist [input_file FLAT_TOP_NETLIST]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set sdc [input_file FLAT_SDC]
set slice_derate [input_file FLAT_SLICE_DERATE]
set slice_hold_file [input_file FLAT_SLICE_HOLD]
puts "flat_timing: corner $corner, top $top_netlist, slice $slice_netlist"

# Read the corner's libraries
if {[catch {read_corner_libraries $corner} libraries]} {
  fail_now $libraries
}
puts "flat_timing: read [llength $libraries] libraries"

# Link both netlists
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design lachute]} {
  fail_now "lachute did not link"
}
set slices [lsort [names [get_cells -filter "ref_name == lachute_slice" *]]]
puts "flat_timing: slice copies [join $slices {, }]"
if {$slices ne {u_slice16 u_slice32 u_slice48 u_slice64}} {
  fail_now "the top places [llength $slices] slices, not u_slice16 to u_slice64"
}

# Read the top's parasitics, then those of every copy
# The order matters. With the top's SPEF read last, the slice half of every
# net that crosses a slice pin had no parasitics (594 drivers partly
# annotated). Read after the top, each copy's port nets join the top's
# networks at the slice pins.
if {$top_spef ne "none"} {
  puts "flat_timing: read_spef $top_spef"
  if {![read_spef $top_spef]} {
    fail_now "$top_spef was not read"
  }
} else {
  puts "flat_timing: no top parasitics are read (development run)"
}
if {$slice_spef ne "none"} {
  foreach copy $slices {
    if {$damage eq "parasitics" && $copy eq "u_slice64"} {
      puts "flat_timing: damage: $slice_spef is not read for $copy"
      continue
    }
    puts "flat_timing: read_spef -path $copy $slice_spef"
    if {![read_spef -path $copy $slice_spef]} {
      fail_now "$slice_spef was not read for $copy"
    }
  }
} else {
  puts "flat_timing: no slice parasitics are read (development run)"
}

# List the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set unannotated {}
set partial {}
foreach line $annotation {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq ""} {
      fail_now "cannot read the parasitic annotation report: $line"
    }
    lappend $section $name
  } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
    fail_now "cannot read the parasitic annotation report: $line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  fail_now "cannot read the parasitic annotation report"
}

# Set aside drivers without a load
# An output left open (the tree's dummy loads) or alone on its net (unused
# macro read bits) has no wire, so no extractor writes it. The test is that
# no wire arc leaves the pin in the flat timing graph. Every other
# unannotated driver is a miss.
set loadless 0
set missing {}
if {$parasitics} {
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail_now "the annotation report names $name, which is not one pin"
    }
    if {[llength [get_timing_edges -from $pin]] == 0} {
      incr loadless
    } else {
      lappend missing $name
    }
  }
}
puts "flat_timing: [llength $unannotated] drivers without parasitics, $loadless of them without a load"
puts "flat_timing: [llength $partial] drivers partly without parasitics"
if {$parasitics} {
  foreach name [lrange [concat $missing $partial] 0 9] {
    puts "flat_timing:   $name"
  }
  check {[llength $missing] == 0 && [llength $partial] == 0} \
    "[llength $missing] drivers with a load but without parasitics, [llength $partial] partly without"
}

# Read the constraints with the tree built
# The top's derate file covers its own macros only, so the slice's file adds
# the 10% on the sketch banks.
set ::clock_tree_built 1
source $sdc
source $slice_derate
set_propagated_clock [all_clocks]

# Damage the clock of one flop
# The self-test slows the clock buffer ahead of one flop of u_slice64
# twentyfold, which must fail the insertion and skew checks.
if {$damage eq "clock"} {
  set flop [lindex [get_cells -filter "ref_name =~ SDFH*" u_slice64/*] 0]
  if {$flop eq ""} {
    set flop [lindex [get_cells -filter "ref_name =~ DFF*" u_slice64/*] 0]
  }
  set victim [get_pins -of_objects $flop -filter "direction == input && name == CLK"]
  set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set before [get_property $victim arrival_max_rise]
  set_timing_derate -early -cell_delay 20.0 $buffer
  set_timing_derate -late -cell_delay 20.0 $buffer
  puts [format "flat_timing: damage: %s ahead of %s slowed twentyfold, arrival %.1f ps, before %.1f ps" \
    [get_full_name $buffer] [get_full_name $victim] [get_property $victim arrival_max_rise] $before]
}

# Damage the clock pin of one slice
# The self-test slows the cell that drives u_slice64's clock pin threefold,
# which must fail the check of the slice clock pins.
# The clock pin of a copy is a hierarchical pin, which has no arrival of its
# own: its arrival is read at the leaf pins that the pin's net reaches inside
# the copy.
proc slice_clock_loads {copy} {
  set net [get_nets -quiet $copy/clk]
  if {[llength $net] != 1} {
    return {}
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

if {$damage eq "slice_clock"} {
  set victim [lindex [slice_clock_loads u_slice64] 0]
  if {$victim eq ""} {
    fail_now "u_slice64/clk reaches no leaf pin inside the copy"
  }
  set driver {}
  foreach edge [get_timing_edges -to $victim] {
    lappend driver [get_property $edge from_pin]
  }
  if {[llength $driver] != 1} {
    fail_now "the clock of u_slice64 has [llength $driver] drivers"
  }
  set buffer [get_cells -of_objects $driver]
  set before [get_property $victim arrival_max_rise]
  set_timing_derate -early -cell_delay 3.0 $buffer
  set_timing_derate -late -cell_delay 3.0 $buffer
  puts [format "flat_timing: damage: %s ahead of %s slowed threefold, arrival %.1f ps, before %.1f ps" \
    [get_full_name $buffer] [get_full_name $victim] [get_property $victim arrival_max_rise] $before]
}

# Damage the ring clock of one flop
# The self-test slows the clock buffer ahead of one ring_clk flop twentyfold,
# which must fail the ring clock's skew check.
if {$damage eq "ring_clock"} {
  set victim ""
  foreach pin [all_registers -clock_pins -clock ring_clk] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set victim $pin
      break
    }
  }
  if {$victim eq ""} {
    fail_now "ring_clk reaches no flop to damage"
  }
  set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set before [get_property $victim arrival_max_rise]
  set_timing_derate -early -cell_delay 20.0 $buffer
  set_timing_derate -late -cell_delay 20.0 $buffer
  puts [format "flat_timing: damage: %s ahead of %s slowed twentyfold, arrival %.1f ps, before %.1f ps" \
    [get_full_name $buffer] [get_full_name $victim] [get_property $victim arrival_max_rise] $before]
}

# Report setup and hold
# These are for information, because sign-off judges slack.
show_paths setup max 5
show_paths hold min 5

# Compare hold inside each copy with the slice alone
set standalone [dict create]
set channel [open $slice_hold_file r]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
    fail_now "cannot read $slice_hold_file: $line"
  }
  dict set standalone $name $slack
}
close $channel
if {[dict size $standalone] == 0} {
  fail_now "$slice_hold_file holds no slack"
}
set changes {}
set unchecked {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(u_slice\d+)/(.+)$} $name -> copy inner] || ![dict exists $standalone $inner]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e20} {
    lappend unchecked $name
    continue
  }
  lappend changes [list $name [expr {$slack - [dict get $standalone $inner]}] $slack [dict get $standalone $inner]]
}
set expected [expr {[llength $slices] * [dict size $standalone]}]
puts "flat_timing: hold compared on [llength $changes] of $expected slice data pins,\
  [llength $unchecked] with a hold check alone but none flat"
foreach name [lrange $unchecked 0 4] {
  puts "flat_timing:   no hold check flat at $name"
}
check {[llength $changes] > 0} "hold inside the slices could not be compared"
set changes [lsort -real -index 1 $changes]
foreach copy $slices {
  set worse 0
  set flat_worst 1e30
  foreach item $changes {
    if {[string match $copy/* [lindex $item 0]]} {
      if {[lindex $item 1] <= -0.1} {
        incr worse
      }
      set flat_worst [expr {min($flat_worst, [lindex $item 2])}]
    }
  }
  puts [format "flat_timing: %s hold worst %.1f ps flat, %d data pins at least 0.1 ps worse than alone" \
    $copy $flat_worst $worse]
}
puts [format "flat_timing: slice alone hold worst %.1f ps, change flat against alone %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $standalone]] [lindex $changes 0 1] [lindex $changes end 1]]
puts "flat_timing: 10 largest hold losses flat against alone (change, flat, alone in ps)"
foreach item [lrange $changes 0 9] {
  puts [format "flat_timing:   %8.1f %8.1f %8.1f  %s" [lindex $item 1] [lindex $item 2] [lindex $item 3] [lindex $item 0]]
}

# Collect the clock sinks
# Flop clock pins come from all_registers, which also lists clock gates and
# one pin a macro, so those are taken out and every macro clock pin is added.
set sinks {}
foreach pin [all_registers -clock_pins -clock clk] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell_name] && ![string match fake* $cell_name]} {
    lappend sinks $pin
  }
}
set flops [llength $sinks]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend sinks $pin
    }
  }
}
set macro_pins [expr {[llength $sinks] - $flops}]
puts "flat_timing: clk sinks: $flops flop pins and $macro_pins macro clock pins"
check {$flops > 0 && $macro_pins > 0} "clk reaches $flops flops and $macro_pins macro clock pins"
foreach copy $slices {
  set inside [llength [lsearch -all [names $sinks] $copy/*]]
  puts "flat_timing: $copy holds $inside sinks"
  check {$inside > 0} "no clk sink inside $copy"
}

# Measure the insertion delay of each sink
# The late arrival at the active rising edge is the insertion delay, and the
# skew is the spread of those arrivals.
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "flat_timing: no clock arrival at [get_full_name $pin]"
    }
    continue
  }
  lappend arrivals [list [get_full_name $pin] $late $early]
}
check {$unclocked == 0} "$unclocked clk sinks have no clock arrival"
if {[llength $arrivals] == 0} {
  fail_now "no clock arrival could be read"
}
set by_late [lsort -real -index 1 $arrivals]
set latest [lindex $by_late end 1]
set earliest [lindex $by_late 0 1]
set skew [expr {$latest - $earliest}]
set early_min [lindex [lsort -real -index 2 $arrivals] 0 2]

# write every arrival when asked
if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS) ne ""} {
  set channel [open $::env(FLAT_ARRIVALS) w]
  foreach item $by_late {
    puts $channel [join $item " "]
  }
  close $channel
  puts "flat_timing: arrivals written to $::env(FLAT_ARRIVALS)"
}

puts "flat_timing: 10 latest sinks (late, early arrival in ps)"
foreach item [lrange [lreverse $by_late] 0 9] {
  puts [format "flat_timing:   %8.1f %8.1f  %s" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
}
puts "flat_timing: 10 earliest sinks (late, early arrival in ps)"
foreach item [lrange $by_late 0 9] {
  puts [format "flat_timing:   %8.1f %8.1f  %s" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
}

# Judge insertion delay and skew
puts [format "flat_timing: insertion delay %.1f to %.1f ps (earliest early arrival %.1f ps) over %d sinks, limit %.0f ps" \
  $earliest $latest $early_min [llength $arrivals] $insertion_limit]
puts [format "flat_timing: skew %.1f ps, limit %.0f ps (requirement %.0f ps less %.0f ps kept for the ECO)" \
  $skew $skew_limit $skew_requirement [expr {$skew_requirement - $skew_limit}]]
check {$latest <= $insertion_limit} [format "insertion delay %.1f ps over %.0f ps" $latest $insertion_limit]
check {$skew <= $skew_limit} [format "skew %.1f ps over the limit of %.0f ps" $skew $skew_limit]

# Judge the slice clock pins
# The plan gives the top at most 300 ps from its clock pin to each slice
# clock pin, and the four within 10 ps of each other, so that the slices'
# sinks share one window.
set slice_pin_limit 300.0
set slice_pin_spread_limit 10.0
set pin_arrivals {}
foreach copy $slices {
  set loads [slice_clock_loads $copy]
  set late ""
  foreach load $loads {
    set arrival [get_property $load arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e20 && ($late eq "" || $arrival > $late)} {
      set late $arrival
    }
  }
  if {$late eq ""} {
    check 0 "no clock arrival behind $copy/clk ([llength $loads] leaf pins)"
    continue
  }
  lappend pin_arrivals $late
  puts [format "flat_timing: %s/clk at %.1f ps (latest of %d leaf pins behind it: %s)" $copy $late \
    [llength $loads] [join [names $loads] {, }]]
}
if {[llength $pin_arrivals] == [llength $slices]} {
  set pin_low [tcl::mathfunc::min {*}$pin_arrivals]
  set pin_high [tcl::mathfunc::max {*}$pin_arrivals]
  puts [format "flat_timing: slice clock pins from %.1f to %.1f ps (%.1f ps apart), limits %.0f ps and %.0f ps apart" \
    $pin_low $pin_high [expr {$pin_high - $pin_low}] $slice_pin_limit $slice_pin_spread_limit]
  check {$pin_high <= $slice_pin_limit} [format "slice clock pin at %.1f ps, over %.0f ps" $pin_high $slice_pin_limit]
  check {$pin_high - $pin_low <= $slice_pin_spread_limit} \
    [format "slice clock pins %.1f ps apart, over %.0f ps" [expr {$pin_high - $pin_low}] $slice_pin_spread_limit]
}

# Judge the ring clock
# ring_clk clocks only flops of the top (the ring node, its register file
# and the ring halves of the crossings), and is held to the same insertion
# and skew limits, measured from the ring_clk pin.
set ring_arrivals {}
foreach pin [all_registers -clock_pins -clock ring_clk] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell_name]} continue
  if {[string match fake* $cell_name] || $cell_name eq "lachute_slice"} {
    check 0 "ring_clk reaches the macro pin [get_full_name $pin], which this check does not measure"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) > 1e20} {
    check 0 "no ring_clk arrival at [get_full_name $pin]"
    continue
  }
  lappend ring_arrivals [list [get_full_name $pin] $late]
}
if {[llength $ring_arrivals] == 0} {
  check 0 "ring_clk reaches no flop"
} else {
  set ring_sorted [lsort -real -index 1 $ring_arrivals]
  set ring_earliest [lindex $ring_sorted 0 1]
  set ring_latest [lindex $ring_sorted end 1]
  set ring_skew [expr {$ring_latest - $ring_earliest}]
  puts [format "flat_timing: ring_clk insertion delay %.1f to %.1f ps over %d flops (earliest %s, latest %s)" \
    $ring_earliest $ring_latest [llength $ring_arrivals] [lindex $ring_sorted 0 0] [lindex $ring_sorted end 0]]
  puts [format "flat_timing: ring_clk skew %.1f ps, limit %.0f ps" $ring_skew $skew_limit]
  check {$ring_latest <= $insertion_limit} [format "ring_clk insertion delay %.1f ps over %.0f ps" $ring_latest $insertion_limit]
  check {$ring_skew <= $skew_limit} [format "ring_clk skew %.1f ps over the limit of %.0f ps" $ring_skew $skew_limit]
}

# Give the verdict
puts [format "flat_timing: run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL $corner corner, [llength $failures] checks missed"
  exit 1
}
if {!$parasitics} {
  puts "flat_timing: PASS at the $corner corner without all parasitics (development run, no sign-off result)"
} else {
  puts "flat_timing: PASS at the $corner corner"
}
