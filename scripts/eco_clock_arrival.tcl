# Clock arrival at every top sink

proc fail_now {message} {
  puts "eco_clock_arrival: FAIL $message"
  exit 1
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

set corner [setting ARRIVAL_CORNER]
if {$corner ni {slow fast}} {
  fail_now "ARRIVAL_CORNER is $corner, not slow or fast"
}
set corner_lib [dict get {slow SS fast FF} $corner]
set limit 5.0
set netlist [input_file ARRIVAL_NETLIST]
set spef [input_file ARRIVAL_SPEF]
set sdc [input_file ARRIVAL_SDC]
set slice_lib [input_file ARRIVAL_SLICE_LIB]
set output [setting ARRIVAL_OUT]
puts "eco_clock_arrival: corner $corner, netlist $netlist"

# read the standard cells of the corner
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

# read the macros and the slice view of the corner
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  if {![file isfile $library_dir/$macro.lib]} {
    fail_now "no Liberty for $macro"
  }
  lappend libraries $library_dir/$macro.lib
}
lappend libraries $slice_lib
foreach library $libraries {
  read_liberty $library
}

# link the top and read its parasitics
read_verilog $netlist
if {![link_design lachute]} {
  fail_now "lachute did not link"
}
if {![read_spef $spef]} {
  fail_now "$spef was not read"
}
# count the loaded drivers without parasitics
# Dummy clock loads and unused macro outputs drive no net, so the
# annotation report lists them too, and they are left out here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail_now "cannot read the parasitic annotation report"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail_now "cannot find the listed driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"
      || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue
  incr unannotated
  if {$unannotated <= 5} {
    puts "eco_clock_arrival: $name drives loads without parasitics"
  }
}
puts "eco_clock_arrival: $listed drivers without parasitics, $unannotated of them with loads"
if {$unannotated > 0} {
  fail_now "$unannotated loaded drivers have no parasitics"
}

# read the constraints with the tree built
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# damage the copy
# The self-test slows the clock buffer ahead of one flop sixfold.
if {[info exists ::env(ARRIVAL_DAMAGE)] && $::env(ARRIVAL_DAMAGE)} {
  set flop [lindex [get_cells -filter "ref_name =~ SDFH*" u_list/u_out/*] 0]
  set victim [get_pins -of_objects $flop -filter "direction == input && name == CLK"]
  set driver [get_pins -of_objects [get_nets -of_objects $victim] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set_timing_derate -early -cell_delay 6.0 $buffer
  set_timing_derate -late -cell_delay 6.0 $buffer
  puts "eco_clock_arrival: damage: [get_full_name $buffer] ahead of [get_full_name $victim] slowed sixfold"
}

# collect the sinks
# all_registers lists the clock gates too, which belong to the tree, and one
# pin a macro, so every macro and slice clock pin is added by name.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $cell_name] && ![string match fake* $cell_name]
      && $cell_name ne "lachute_slice"} {
    lappend sinks $pin
  }
}
set flops [llength $sinks]
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend sinks $pin
    }
  }
}
set macros [expr {[llength $sinks] - $flops}]
foreach cell [get_cells -filter "ref_name == lachute_slice"] {
  lappend sinks [get_pins -of_objects $cell -filter "name == clk"]
}
set slices [expr {[llength $sinks] - $flops - $macros}]
puts "eco_clock_arrival: $flops flop, $macros macro and $slices slice clock pins"
if {$flops == 0 || $macros != 40 - 32 || $slices != 4} {
  fail_now "expected flops, 8 macro clock pins and 4 slice clock pins"
}

# read the arrivals
set file [open $output w]
set arrivals {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    fail_now "no clock arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  dict set arrivals $name [list $late $early]
  puts $file [format "%s\t%.3f\t%.3f" $name $late $early]
}
close $file
puts "eco_clock_arrival: [dict size $arrivals] arrivals written to $output"

# compare with the base
if {![info exists ::env(ARRIVAL_BASE)] || $::env(ARRIVAL_BASE) eq ""} {
  exit 0
}
set base_file [input_file ARRIVAL_BASE]
set base {}
set handle [open $base_file]
while {[gets $handle line] >= 0} {
  if {[llength [split $line \t]] != 3} {
    fail_now "cannot read the line '$line' of $base_file"
  }
  lassign [split $line \t] name late early
  dict set base $name [list $late $early]
}
close $handle
set missing 0
set worst 0.0
set worst_pin ""
set over 0
dict for {name values} $base {
  if {![dict exists $arrivals $name]} {
    incr missing
    if {$missing <= 5} {
      puts "eco_clock_arrival: base sink $name is missing"
    }
    continue
  }
  lassign $values base_late base_early
  lassign [dict get $arrivals $name] late early
  set change [expr {max(abs($late - $base_late), abs($early - $base_early))}]
  if {$change > $worst} {
    set worst $change
    set worst_pin $name
  }
  if {$change > $limit} {
    incr over
    if {$over <= 5} {
      puts [format "eco_clock_arrival: %s moved %.1f ps (late %.1f to %.1f, early %.1f to %.1f)" \
        $name $change $base_late $late $base_early $early]
    }
  }
}
set extra [expr {[dict size $arrivals] - ([dict size $base] - $missing)}]
puts [format "eco_clock_arrival: %s corner, %d sinks, largest change %.2f ps at %s (at most %.0f ps)" \
  $corner [dict size $base] $worst $worst_pin $limit]
if {$missing > 0 || $extra > 0 || $over > 0} {
  fail_now "$over sinks moved more than $limit ps, $missing base sinks missing, $extra new sinks"
}
puts "eco_clock_arrival: PASS at the $corner corner"
