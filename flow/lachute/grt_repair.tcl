# lachute timing repair on the global routes
#
# Sourced after the global route (POST_GLOBAL_ROUTE_TCL). The placement
# estimate was 89 ps too kind on the worst paths of the routed top and the
# global-route estimate 18 ps (runs/009), so slew, setup and hold are
# repaired here, on the global routes' parasitics, with SETUP_SLACK_MARGIN
# (50 ps) for setup. The flow's own
# repair step is left out (SKIP_INCREMENTAL_REPAIR): its incremental reroute
# runs no congestion iterations and stopped with GRT-0232. Here the
# incremental reroute may end with overflow, and a full global route then
# clears it, as the first one did.

proc grt_repair_overflow {} {
  # The global router writes the report only when overflow remains, with a
  # line for each overflowing edge.
  set report $::env(REPORTS_DIR)/congestion_grt_repair.rpt
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      incr count
    }
  }
  close $channel
  return $count
}

proc grt_repair_report {label} {
  utl::info FLW 960 "grt repair: $label"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
grt_repair_report "before repair (global-route parasitics)"

file delete -force $::env(REPORTS_DIR)/congestion_grt_repair.rpt
# The flag is set for the whole incremental session: the resizer reroutes
# the nets it changes as it goes, and without it the first repair stopped
# the stage with GRT-0232 (runs/011).
global_route -start_incremental -allow_congestion
repair_design_helper
repair_timing_helper -setup
# Hold repair is bounded to 1% of the instances in buffers: in runs/011 it
# took the hold TNS from -2,198 to -582 ps with its first 543 buffers and then
# added one buffer an iteration at read_word registers of the list engine
# without gaining. The bound ends the pass with RSZ-0060, which would stop the
# stage, so what is left is reported and goes to the ECO on the routed
# database.
if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
  utl::warn FLW 963 "grt repair: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt

set overflow [grt_repair_overflow]
utl::info FLW 961 "grt repair: incremental reroute left $overflow congestion report lines"
if {$overflow > 0} {
  # A full route with the flow's arguments clears what the incremental one
  # left, or stops the stage.
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_full.rpt
}

estimate_parasitics -global_routing
grt_repair_report "after repair"
