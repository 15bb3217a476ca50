# Clock insertion of the timing models against flat timing

source [file dirname [info script]]/corner_libraries.tcl

set started [clock milliseconds]
set failures {}

proc fail_now {message} {
  puts "views_models: FAIL $message"
  exit 1
}

proc check {condition message} {
  set met [uplevel 1 [list expr $condition]]
  if {!$met} {
    lappend ::failures $message
    puts "views_models: MISS $message"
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

# clock_tree_paths FILE
# Returns {pin {min|max {rise ps fall ps}}} for every pin of the model's one
# cell that carries min_clock_tree_path or max_clock_tree_path. Any clock
# tree group that does not read as one scalar per edge fails the run.
proc clock_tree_paths {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail_now "$path does not give time in ps"
  }
  if {[llength [regexp -all -inline {\mcell\s*\(} $text]] != 1} {
    fail_now "$path does not hold exactly one cell"
  }
  set found {}
  set pin ""
  set depth 0
  set pin_depth -1
  set group {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
    }
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list depth $depth type "" rise "" fall ""]
      set edge ""
    }
    if {[dict size $group] > 0} {
      if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        dict set group type $type
      } elseif {[regexp {^\s*cell_(rise|fall)\s*\(\s*(\w+)\s*\)} $line -> edge template]} {
        if {$template ne "scalar"} {
          dict set group unread "cell_$edge ($template)"
        }
      } elseif {[regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;} $line -> value] && $edge ne ""} {
        dict set group $edge $value
        set edge ""
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[dict size $group] > 0 && $depth <= [dict get $group depth]} {
      set type [dict get $group type]
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        if {[dict exists $group unread]} {
          fail_now "$path: pin $pin, $type has [dict get $group unread], not a scalar"
        }
        foreach edge {rise fall} {
          if {![string is double -strict [dict get $group $edge]]} {
            fail_now "$path: pin $pin, $type has no cell_$edge value"
          }
        }
        set side [string range $type 0 2]
        if {[dict exists $found $pin $side]} {
          fail_now "$path: pin $pin carries $type twice"
        }
        dict set found $pin $side [dict create rise [dict get $group rise] fall [dict get $group fall]]
      }
      set group {}
    }
    if {$pin_depth >= 0 && $depth <= $pin_depth} {
      set pin ""
      set pin_depth -1
    }
  }
  if {$depth != 0} {
    fail_now "$path: unbalanced braces"
  }
  return $found
}

set level [setting MODELS_LEVEL]
if {$level ni {lachute lachute_slice}} {
  fail_now "MODELS_LEVEL is $level, not lachute or lachute_slice"
}
set corner [setting MODELS_CORNER]
set tolerance [setting MODELS_TOLERANCE]
if {![string is double -strict $tolerance] || $tolerance < 0} {
  fail_now "MODELS_TOLERANCE is $tolerance, not a tolerance in ps"
}
set models [setting MODELS_LIBERTY]
set damage [expr {[info exists ::env(MODELS_DAMAGE)] && $::env(MODELS_DAMAGE) ne ""}]
if {$damage && $::env(MODELS_DAMAGE) ne "swap"} {
  fail_now "MODELS_DAMAGE is $::env(MODELS_DAMAGE), not swap"
}
puts "views_models: $level at the $corner corner, [llength $models] models, tolerance $tolerance ps"

# Read every model first
# A model that cannot be read fails before the long flat session.
set figures {}
foreach model $models {
  set paths [clock_tree_paths [input_file $model]]
  if {[dict size $paths] == 0} {
    fail_now "$model carries no clock tree path"
  }
  dict set figures $model $paths
}

# Swap the figures of the first model
# The self-test exchanges the early and late figures of its first clock pin,
# which the order check must catch.
if {$damage} {
  set model [lindex $models 0]
  set pin [lindex [dict keys [dict get $figures $model]] 0]
  set early [dict get $figures $model $pin min]
  set late [dict get $figures $model $pin max]
  dict set figures $model $pin min $late
  dict set figures $model $pin max $early
  puts "views_models: damage: min and max clock tree path of $pin swapped in $model"
}

# Read the corner's libraries
if {[catch {read_corner_libraries $corner} libraries]} {
  fail_now $libraries
}
puts "views_models: read [llength $libraries] libraries"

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
  puts "views_models: read_spef $top_spef"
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
    puts "views_models: read_spef -path $copy $slice_spef"
    if {![read_spef -path $copy $slice_spef]} {
      fail_now "$slice_spef was not read for $copy"
    }
  }
} else {
  if {![link_design lachute_slice]} {
    fail_now "lachute_slice did not link"
  }
  puts "views_models: read_spef $slice_spef"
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
  puts "views_models: clock $name from pin $port reaches $counted of [llength $pins] flops and $macros macro clock pins"
  check {$counted == [llength $pins]} "[expr {[llength $pins] - $counted}] flops of $name have no propagated clock"
  foreach edge {rise fall} {
    foreach side {min max} {
      if {![dict exists $flat [list $port $edge $side]]} {
        fail_now "no $side latency of the $edge edge of $name"
      }
    }
    puts [format "views_models: flat %s %s: earliest early %.1f ps, latest late %.1f ps" $port $edge \
      [dict get $flat [list $port $edge min]] [dict get $flat [list $port $edge max]]]
  }
}
check {[dict size $macros_reached] == [llength $macro_pins]} \
  "[expr {[llength $macro_pins] - [dict size $macros_reached]}] of [llength $macro_pins] macro clock pins have no clock"

# Compare every model with the flat figures
# min_clock_tree_path stands for the earliest early arrival and
# max_clock_tree_path for the latest late one.
foreach model $models {
  puts "views_models: model $model"
  set paths [dict get $figures $model]
  foreach port [lsort -unique [lmap key [dict keys $flat] {lindex $key 0}]] {
    check {[dict exists $paths $port]} "$model has no clock tree path on $port"
  }
  dict for {port sides} $paths {
    foreach side {min max} {
      if {![dict exists $sides $side]} {
        check 0 "$model: $port has no ${side}_clock_tree_path"
      }
    }
    if {![dict exists $flat [list $port rise min]]} {
      check 0 "$model: $port carries a clock tree path but is no clock pin in flat timing"
      continue
    }
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      continue
    }
    foreach edge {rise fall} {
      set early [dict get $sides min $edge]
      set late [dict get $sides max $edge]
      set flat_early [dict get $flat [list $port $edge min]]
      set flat_late [dict get $flat [list $port $edge max]]
      puts [format "views_models:   %-8s %s  min %7.2f (flat %7.2f, %+5.2f)  max %7.2f (flat %7.2f, %+5.2f)" \
        $port $edge $early $flat_early [expr {$early - $flat_early}] $late $flat_late [expr {$late - $flat_late}]]
      check {$early <= $late} [format "%s: %s %s min %.1f ps above max %.1f ps" $model $port $edge $early $late]
      check {abs($early - $flat_early) <= $tolerance} [format "%s: %s %s min %.1f ps, flat %.1f ps" \
        $model $port $edge $early $flat_early]
      check {abs($late - $flat_late) <= $tolerance} [format "%s: %s %s max %.1f ps, flat %.1f ps" \
        $model $port $edge $late $flat_late]
    }
  }
}

# Give the verdict
puts [format "views_models: run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failures] > 0} {
  puts "views_models: FAIL $level at the $corner corner, [llength $failures] checks missed"
  exit 1
}
puts "views_models: PASS $level at the $corner corner"
