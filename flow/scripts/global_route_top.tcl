# Top-level global route, antenna check and timing at route estimates

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] slack_band.tcl]
source [file join [file dirname [info script]] routing_layers_top.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set_wire_rc -clock -layer M5

# routing
# global_route stops on any overflow that its congestion iterations leave.
top_routing_layers
clear_keepout_edge
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# antennas
# The kit's technology LEF has no antenna rules and the kit has no diode cell, so this check must
# find nothing and there is nothing to repair with.
if {[check_antennas -report_file $reports/groute_antenna.rpt] > 0} {
  utl::error FLW 701 "antenna violations at global route, see $reports/groute_antenna.rpt"
}

# slew and timing at route estimates
# A repair here changes cells and nets, so the routes of the touched nets are redone incrementally.
# On routed wires, top-9 broke the slew limit at 17 pins (register file decoders, and the ring clock
# mux's select, whose test_mode net grew when the tree placed the mux): repair_design runs on route
# estimates, with the mode ports' cases lifted as in placement, since it passes over constant nets.
# scan_clk keeps its case: its branches are built by the shift stage and must not be buffered again.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
utl::info FLW 702 [format "global route estimates: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $hold_worst]]
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 $mode_ports
utl::info FLW 704 "global route estimates: $slew_misses slew misses"
if {$setup_worst < 0 || $hold_worst < 0 || $slew_misses > 0} {
  global_route -start_incremental
  unset_case_analysis $mode_ports
  repair_design -slew_margin 10
  set_case_analysis 0 $mode_ports
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  set_dont_use $::env(SETUP_REPAIR_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
}

# reports
set summary [open $reports/groute_summary.txt w]
foreach clock [get_clocks *] {
  puts $summary "clock [get_name $clock] setup slow: [clock_slack $clock slow max]"
  puts $summary "clock [get_name $clock] hold fast: [clock_slack $clock fast min]"
}
close $summary
puts [exec cat $reports/groute_summary.txt]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_drv.rpt

# the database keeps the planned layer range
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
write_db $::env(STAGE_OUTPUT)
