# Standalone slice hold

source [file dirname [info script]]/corner_libraries.tcl

proc fail_now {message} {
  puts "slice_hold: FAIL $message"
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

set corner [setting FLAT_CORNER]
set netlist [input_file FLAT_SLICE_NETLIST]
set sdc [input_file FLAT_SLICE_SDC]
set output [setting FLAT_SLICE_HOLD]
set spef [setting FLAT_SLICE_SPEF]
if {$spef ne "none"} {
  set spef [input_file FLAT_SLICE_SPEF]
}

# Read the corner and the slice
if {[catch {read_corner_libraries $corner} libraries]} {
  fail_now $libraries
}
puts "slice_hold: corner $corner, [llength $libraries] libraries, slice $netlist"
read_verilog $netlist
if {![link_design lachute_slice]} {
  fail_now "lachute_slice did not link"
}
if {$spef ne "none"} {
  if {![read_spef $spef]} {
    fail_now "$spef was not read"
  }
} else {
  puts "slice_hold: no parasitics are read (development run)"
}

# Apply the slice's own constraints with the tree built
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Write the hold slack of every register and macro data pin
set endpoints [all_registers -data_pins]
if {[llength $endpoints] == 0} {
  fail_now "the slice has no register data pins"
}
file mkdir [file dirname $output]
set partial_output $output.[pid]
set channel [open $partial_output w]
set unconstrained 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e20} {
    incr unconstrained
    continue
  }
  puts $channel [format "%s %.2f" [get_full_name $pin] $slack]
}
close $channel
file rename -force $partial_output $output
set written [expr {[llength $endpoints] - $unconstrained}]
puts "slice_hold: $written data pins written to $output, $unconstrained without a hold check"
