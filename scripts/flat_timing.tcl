# Flat timing across the hierarchy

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

set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
  fail_now "FLAT_CORNER is $corner, not slow or fast"
}
set corner_lib [dict get {slow SS fast FF} $corner]
set insertion_limit 595.0
set skew_limit 100.0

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
puts "flat_timing: corner $corner, top $top_netlist, slice $slice_netlist"

# Read the standard cells of the corner
# These are the flow's corner lists for ASAP7_USE_VT = LVT RVT SLVT. The kit
# holds a second, newer SIMPLE library that the flow does not read.
suppress_msg 1212
set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${corner_lib}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail_now "expected one $family $vt $corner_lib library of $release in $library_dir, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}

# Read the macros, which have a typical view only
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  if {![file isfile $library_dir/$macro.lib]} {
    fail_now "no Liberty for $macro"
  }
  lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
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

# Read the parasitics of every copy and of the top
if {$slice_spef ne "none"} {
  foreach copy $slices {
    puts "flat_timing: read_spef -path $copy $slice_spef"
    if {![read_spef -path $copy $slice_spef]} {
      fail_now "$slice_spef was not read for $copy"
    }
  }
} else {
  puts "flat_timing: no slice parasitics are read (development run)"
}
if {$top_spef ne "none"} {
  puts "flat_timing: read_spef $top_spef"
  if {![read_spef $top_spef]} {
    fail_now "$top_spef was not read"
  }
} else {
  puts "flat_timing: no top parasitics are read (development run)"
}

# Count the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_now "cannot read the parasitic annotation report: $annotation"
}
puts "flat_timing: $unannotated drivers without parasitics, $partial partly without"
if {$parasitics} {
  check {$unannotated == 0 && $partial == 0} "$unannotated drivers without parasitics, $partial partly without"
}

# Read the constraints with the tree built
# The top's derate file covers its own macros only, so the slice's file adds
# the 10% on the sketch banks.
set ::clock_tree_built 1
source $sdc
source $slice_derate
set_propagated_clock [all_clocks]

# Damage the copy
# The self-test slows the clock buffer ahead of one flop of u_slice64 sixfold,
# which must fail the skew check.
if {[info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE)} {
  set flop [lindex [get_cells -filter "ref_name =~ SDFH*" u_slice64/*] 0]
  if {$flop eq ""} {
    set flop [lindex [get_cells -filter "ref_name =~ DFF*" u_slice64/*] 0]
  }
  set victim [get_pins -of_objects $flop -filter "direction == input && name == CLK"]
  set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set_timing_derate -early -cell_delay 6.0 $buffer
  set_timing_derate -late -cell_delay 6.0 $buffer
  puts "flat_timing: damage: [get_full_name $buffer] ahead of [get_full_name $victim] slowed sixfold"
}

# Report setup and hold
foreach {kind side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    check 0 "no $kind path found"
    continue
  }
  set slack [format %.1f [get_property $path slack]]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts "flat_timing: worst $kind slack $slack ps from $startpoint to $endpoint"
  check {$slack >= 0} "$kind slack $slack ps"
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

puts "flat_timing: 10 latest sinks (late, early arrival in ps)"
foreach item [lrange [lreverse $by_late] 0 9] {
  puts [format "flat_timing:   %8.1f %8.1f  %s" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
}
puts "flat_timing: 10 earliest sinks (late, early arrival in ps)"
foreach item [lrange $by_late 0 9] {
  puts [format "flat_timing:   %8.1f %8.1f  %s" [lindex $item 1] [lindex $item 2] [lindex $item 0]]
}

# Judge insertion delay and skew
puts [format "flat_timing: insertion delay %.1f to %.1f ps (earliest early arrival %.1f ps) over %d sinks" \
  $earliest $latest $early_min [llength $arrivals]]
puts [format "flat_timing: skew %.1f ps" $skew]
if {$corner eq "slow"} {
  check {$latest <= $insertion_limit} [format "insertion delay %.1f ps over %.0f ps" $latest $insertion_limit]
  check {$skew <= $skew_limit} [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
} else {
  puts "flat_timing: the insertion and skew targets hold at the slow corner, so they are reported only here"
}

# Give the verdict
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL $corner corner, [llength $failures] checks missed"
  exit 1
}
if {!$parasitics} {
  puts "flat_timing: PASS at the $corner corner without all parasitics (development run, no sign-off result)"
} else {
  puts "flat_timing: PASS at the $corner corner"
}
