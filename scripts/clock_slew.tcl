# Clock-pin slew at one corner, by leaf net
#
# Run in the flow's environment (make ... run RUN_SCRIPT=...) with
#   SLEW_ODB      the database to read
#   SLEW_CORNER   slow, typical or fast (default typical)
#   SLEW_WIRES    placement or the path of a SPEF
#   SLEW_SLICE    the folder of the slice's Liberty views
#   SLEW_LIMIT_PS the limit to count against (default 60, the ASAP7 clock-pin
#                 slew limit at typical of the sign-off specification)
# It prints every leaf net whose register clock pins exceed the limit, with
# its driver, fanout, bounding box and worst pin, and a summary line. It is
# a diagnostic for the flow; sign-off's clocks check is the judge.

source $::env(SCRIPTS_DIR)/load.tcl

set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "typical"}]
set limit [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : 60.0}]
set kit_libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
define_corners $corner
foreach library [concat $::env($kit_libraries) $::env(MEMORY_LIBS) \
  $::env(SLEW_SLICE)/lachute_slice_$corner.lib] {
  read_liberty -corner $corner $library
}
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set wires $::env(SLEW_WIRES)
if {$wires eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $wires
}

# clock pins by leaf net
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set count 0
set worst 0.0
set nets {}
foreach pin [all_registers -clock_pins] {
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew > $worst} {
    set worst $slew
  }
  if {$slew <= $limit} continue
  incr count
  set net [get_net -of_objects $pin]
  set name [get_full_name $net]
  if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
    dict set nets $name $slew
    set db_nets($name) [sta::sta_to_db_net $net]
  }
}
puts [format "clock_slew: corner %s wires %s: %d clock pins over %.1f ps, worst %.1f ps, %d leaf nets" \
  $corner $wires $count $limit $worst [dict size $nets]]
set rows {}
dict for {name slew} $nets {
  lappend rows [list $name $slew]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row name slew
  set db_net $db_nets($name)
  set driver "-"
  set master "-"
  set fanout 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
    } else {
      incr fanout
    }
  }
  set box [$db_net getTermBBox]
  puts [format "clock_slew: %-60s %6.1f ps  driver %s (%s)  fanout %d  box %.1f x %.1f um" \
    $name $slew $driver $master $fanout \
    [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
    [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
}
