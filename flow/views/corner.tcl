# Hand-off views at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set directory $::env(VIEWS_DIR)
file mkdir $directory

# read libraries
# Only this corner is loaded. With several corners in one session the fast
# model took the slow clock-to-output. The top reads the slice as the model
# that its own flow was built with.
set kit_libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
if {$design eq "lachute"} {
  set libraries [concat $::env($kit_libraries) $::env(MEMORY_LIBS) \
    $::env(VIEWS_SLICE_DIR)/lachute_slice_$corner.lib]
} else {
  set libraries [concat $::env($kit_libraries) $::env(ADDITIONAL_LIBS)]
}
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_INPUT)/6_final.odb

# extract wires
# The kit has one set of extraction rules, so every corner gets the same
# resistance and capacitance. The slice ships the parasitics of its own
# flow, so its model is timed with those.
if {$design eq "lachute"} {
  puts "views: extracting $design for the $corner corner"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $directory/${design}_$corner.spef
  write_spef $spef
  file delete $design.totCap
} else {
  set spef $::env(VIEWS_SLICE_DIR)/lachute_slice.spef
}

# read constraints
# block_view leaves the port drivers out of the SDC, because
# write_timing_model would add the clock port's driver to every arc. scan_en
# is left free, as in the flow, so that the one model also carries the shift
# arcs. The SPEF is read after the SDC, so that the output loads are timed
# with it.
set ::block_view 1
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# write timing model
puts "views: writing the $corner timing model of $design"
set model $directory/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner $model

# drive the clock pins as sign-off does
# write_timing_model divides the derates out of the clock tree paths, which
# OpenSTA does not apply again to a model, and without drivers it times the
# tree from an ideal edge (42 ps short of flat timing at SS). The clock pins
# get the constraints' input driver once the arcs are written, and the
# insertion is measured again with the derates.
set clock_pins {}
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_ports [get_full_name $source]]
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_pins

# measure clock insertion
# The latency report counts the slices' own insertion from their models, as
# write_timing_model does. Each clock edge keeps the earliest early and the
# latest late arrival over every transition that it causes at a sink.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set report [sta::redirect_string_end]
set insertion {}
set clock_name ""
set edge ""
foreach line [split $report "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> clock_name]} {
    set edge ""
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    if {$clock_name eq "" || $edge eq ""} {
      error "views: latency line outside a clock edge: $line"
    }
    foreach side {min max} value [list $early $late] {
      set key [list $clock_name $edge $side]
      if {[dict exists $insertion $key]} {
        set value [tcl::mathfunc::$side $value [dict get $insertion $key]]
      }
      dict set insertion $key $value
    }
  }
}

# write the insertion into the model
# Each clock pin has one min and one max clock tree path, with a scalar
# value for each edge. Every one of them must be replaced.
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
  } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\s*\(\s*scalar\s*\)} $line -> edge]} {
  } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\s*\(\s*")[^"]*("\s*\)\s*;\s*)$} $line -> head tail]} {
    set key [list [expr {[dict exists $clock_of $pin] ? [dict get $clock_of $pin] : ""}] $edge $side]
    if {![dict exists $insertion $key]} {
      error "views: no measured $side insertion for the $edge edge at $pin"
    }
    set line [format "%s%.5f%s" $head [dict get $insertion $key] $tail]
    dict lappend replaced $pin "$side $edge"
    set edge ""
  }
  lappend output $line
}
foreach clock [all_clocks] {
  set pin [get_full_name [lindex [get_property $clock sources] 0]]
  if {![dict exists $replaced $pin] || [llength [dict get $replaced $pin]] != 4} {
    error "views: the clock tree paths of $pin were not all replaced in $model"
  }
  foreach edge {rise fall} {
    puts [format "views: %s %s insertion %.1f to %.1f ps" $pin $edge \
      [dict get $insertion [list [get_name $clock] $edge min]] [dict get $insertion [list [get_name $clock] $edge max]]]
  }
}
set channel [open $model w]
puts -nonewline $channel [join $output "\n"]
close $channel

# write abstract and netlist once
if {$design eq "lachute" && $corner eq "slow"} {
  puts "views: writing the abstract and netlist of $design"
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $directory/$design.v
}
