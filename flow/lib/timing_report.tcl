# Stage timing report

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIBRARY)/floorplan.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# hold scan_en low
# The flow leaves scan_en free for hold repair. The report holds it low, as
# functional sign-off does, so the worst paths are the functional ones.
set_case_analysis 0 [get_ports scan_en]
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

set report $::env(REPORTS_DIR)/timing_$stage.rpt
set summary $::env(REPORTS_DIR)/timing_$stage.summary
puts "timing: writing $report"

# write summary figures
set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_wns [sta::worst_slack_scene [sta::find_scene fast] min]
set channel [open $summary w]
puts $channel "stage $stage"
puts $channel "setup_wns_ps [format %.1f [sta::time_sta_ui $setup_wns]]"
puts $channel "setup_tns_ps [format %.1f [sta::time_sta_ui $setup_tns]]"
puts $channel "hold_wns_ps [format %.1f [sta::time_sta_ui $hold_wns]]"
puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts $channel "cell_area_um2 [format %.1f $area]"
close $channel
puts "timing: [string map {\n {, }} [string trim [exec cat $summary]]]"

# report worst paths
# Each endpoint appears once, so a wide bus does not fill the report.
set channel [open $report w]
puts $channel "Setup at the slow corner, worst endpoints"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} >> $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
check_setup -verbose -unconstrained_endpoints > $report.unconstrained
if {[string index $stage 0] >= 4} {
  report_clock_skew >> $report
  report_clock_latency >> $report
}
