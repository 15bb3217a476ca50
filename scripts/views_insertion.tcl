# Clock insertion of the timing models from flat timing
#
# Generator, not a check: times the level flat at one corner (the netlists
# and parasitics of the routed build, the signed-off constraints with their
# port drivers and derates) and writes the insertion of every clock edge into
# the min_clock_tree_path and max_clock_tree_path of each model named. The
# latency report of the session that writes the model leaves out the
# memories' write clock pins and, at the top, takes the slices' insertion
# from the flow's slice models, so its late figures fell short of flat
# timing once a slice memory's wclk was the latest sink. scripts/views_models.tcl compares the written models
# with flat timing again, in a session of its own.

source [file dirname [info script]]/corner_libraries.tcl

set started [clock milliseconds]

proc fail_now {message} {
  puts "views_insertion: FAIL $message"
  exit 1
}

# check CONDITION MESSAGE
# Any miss here stops the run before a model is written.
proc check {condition message} {
  set met [uplevel 1 [list expr $condition]]
  if {!$met} {
    fail_now $message
  }
  return $met
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    fail_now "no file $path"
  }
  return $path
}

set level [setting MODELS_LEVEL]
if {$level ni {lachute lachute_slice}} {
  fail_now "MODELS_LEVEL is $level, not lachute or lachute_slice"
}
set corner [setting MODELS_CORNER]
set models [setting MODELS_LIBERTY]
foreach model $models {
  input_file $model
}
puts "views_insertion: $level at the $corner corner, [llength $models] models"

# Read the corner's libraries
if {[catch {read_corner_libraries $corner} libraries]} {
  fail_now $libraries
}
puts "views_insertion: read [llength $libraries] libraries"

# Link the netlists and read their parasitics
# As in flat timing, the top's SPEF is read before that of each slice copy.
set slice_netlist [input_file [setting MODELS_SLICE_NETLIST]]
set slice_spef [input_file [setting MODELS_SLICE_SPEF]]
read_verilog $slice_netlist
if {$level eq "lachute"} {
  set top_netlist [input_file [setting MODELS_TOP_NETLIST]]
  set top_spef [input_file [setting MODELS_TOP_SPEF]]
  read_verilog $top_netlist
  if {![link_design lachute]} {
    fail_now "lachute did not link"
  }
  puts "views_insertion: read_spef $top_spef"
  if {![read_spef $top_spef]} {
    fail_now "$top_spef was not read"
  }
  set copies {}
  foreach cell [get_cells -filter "ref_name == lachute_slice" *] {
    lappend copies [get_full_name $cell]
  }
  if {[llength $copies] != 4} {
    fail_now "the top places [llength $copies] slices, not four"
  }
  foreach copy [lsort $copies] {
    puts "views_insertion: read_spef -path $copy $slice_spef"
    if {![read_spef -path $copy $slice_spef]} {
      fail_now "$slice_spef was not read for $copy"
    }
  }
} else {
  if {![link_design lachute_slice]} {
    fail_now "lachute_slice did not link"
  }
  puts "views_insertion: read_spef $slice_spef"
  if {![read_spef $slice_spef]} {
    fail_now "$slice_spef was not read"
  }
}

# Read the constraints as signed off
# The port drivers stay in, because the flat figures are measured with them.
set ::clock_tree_built 1
foreach sdc [setting MODELS_SDC] {
  source [input_file $sdc]
}
set_propagated_clock [all_clocks]

# Collect the sinks of each clock
# As in flat timing, clock gates are left out and every macro clock pin is
# a sink. A macro pin counts for the clock whose paths reach it.
sta::worst_slack_cmd max
set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend macro_pins $pin
    }
  }
}
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock_pins -clock $name] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell_name] && ![string match fake* $cell_name]} {
      lappend pins $pin
    }
  }
  dict set sinks $name $pins
}

# Measure the flat insertion of each clock edge
# Each figure is the latency from the clock's edge at its pin, early for the
# earliest sink and late for the latest, over every transition that edge
# causes at a sink.
proc measure {pin name port} {
  set clock [sta::find_clock $name]
  set reached 0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_clock mark]} {
            continue
          }
          if {$path_clock ne $name} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set latency [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
          set key [list $port $edge $side]
          if {![dict exists $::flat $key]} {
            dict set ::flat $key $latency
          } else {
            dict set ::flat $key [tcl::mathfunc::$side [dict get $::flat $key] $latency]
          }
          set reached 1
        }
        $paths finish
      }
    }
  }
  return $reached
}

set flat {}
set macros_reached {}
dict for {name pins} $sinks {
  set sources [get_property [get_clocks $name] sources]
  if {[llength $sources] != 1} {
    fail_now "clock $name has [llength $sources] source pins"
  }
  set port [get_full_name [lindex $sources 0]]
  set counted 0
  foreach pin $pins {
    incr counted [measure $pin $name $port]
  }
  set macros 0
  foreach pin $macro_pins {
    if {[measure $pin $name $port]} {
      incr macros
      dict set macros_reached [get_full_name $pin] 1
    }
  }
  puts "views_insertion: clock $name from pin $port reaches $counted of [llength $pins] flops and $macros macro clock pins"
  check {$counted == [llength $pins]} "[expr {[llength $pins] - $counted}] flops of $name have no propagated clock"
  foreach edge {rise fall} {
    foreach side {min max} {
      if {![dict exists $flat [list $port $edge $side]]} {
        fail_now "no $side latency of the $edge edge of $name"
      }
    }
    puts [format "views_insertion: flat %s %s: earliest early %.1f ps, latest late %.1f ps" $port $edge \
      [dict get $flat [list $port $edge min]] [dict get $flat [list $port $edge max]]]
  }
}
check {[dict size $macros_reached] == [llength $macro_pins]} \
  "[expr {[llength $macro_pins] - [dict size $macros_reached]}] of [llength $macro_pins] macro clock pins have no clock"

# Write the figures into every model
# Each clock pin has one min and one max clock tree path, with a scalar value
# for each edge. Every one of them must be replaced, and every clock of the
# flat session must be a pin of the model.
foreach model $models {
  set channel [open $model r]
  set lines [split [read $channel] "\n"]
  close $channel
  set replaced {}
  set pin ""
  set side ""
  set edge ""
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {
    } elseif {[regexp {timing_type\s*:} $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\s*\(\s*(\w+)\s*\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        fail_now "$model: pin $pin, ${side}_clock_tree_path has cell_$edge ($template), not a scalar"
      }
    } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\s*\(\s*")[^"]*("\s*\)\s*;\s*)$} $line -> head tail]} {
      set key [list $pin $edge $side]
      if {![dict exists $flat $key]} {
        fail_now "$model: pin $pin carries a clock tree path but is no clock pin in flat timing"
      }
      set line [format "%s%.5f%s" $head [dict get $flat $key] $tail]
      dict lappend replaced $pin "$side $edge"
      set edge ""
    }
    lappend output $line
  }
  foreach port [lsort -unique [lmap key [dict keys $flat] {lindex $key 0}]] {
    if {![dict exists $replaced $port] || [llength [dict get $replaced $port]] != 4} {
      fail_now "$model: the clock tree paths of $port were not all replaced"
    }
    foreach edge {rise fall} {
      puts [format "views_insertion: %s %s %s insertion %.2f to %.2f ps" [file tail $model] $port $edge \
        [dict get $flat [list $port $edge min]] [dict get $flat [list $port $edge max]]]
    }
  }
  set channel [open $model w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
}

puts [format "views_insertion: run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "views_insertion: wrote $level at the $corner corner"
