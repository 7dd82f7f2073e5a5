# Top-level timing on extracted parasitics, one mode a session

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] slack_band.tcl]
source [file join [file dirname [info script]] clock_tree_top.tcl]
set reports $::env(STAGE_REPORTS)
set mode $::env(REPORT_MODE)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The extraction reaches the timer only through a SPEF. The kit has one set of rules, so both
# corners read the same file.
set spef $reports/final_${mode}.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set summary [open $reports/final_${mode}_summary.txt w]
foreach clock [get_clocks *] {
  foreach {corner delay} {slow max fast max slow min fast min} {
    puts $summary "$mode clock [get_name $clock] [expr {$delay eq "max" ? "setup" : "hold"}] $corner:\
      [clock_slack $clock $corner $delay]"
  }
}
close $summary
if {$mode eq "func"} {
  write_clock_summary $reports/final_clock.txt
  puts [exec cat $reports/final_clock.txt]
}
report_clock_latency > $reports/final_${mode}_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/final_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/final_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_drv.rpt
puts [exec cat $reports/final_${mode}_summary.txt]
