# Top-level hold repair in scan shift, on the built tree

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] slack_band.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# partition scan clock branches
# In shift the partitions clock their registers from their own scan_clk pins, while the top's registers
# take scan_clk through the core clock mux and the core tree. Each partition's scan_clk pin therefore
# gets a branch of its own from the scan clock's port buffer, delayed as the core_clk branches are.
source [file join [file dirname [info script]] clock_tree_top.tcl]
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} { set scan_root [[[$iterm getInst] findITerm Y] getNet] }
}

# Placement's repair strung buffers along the scan_clk net from the west edge to the partition pins, and
# a branch built below them arrived up to 95 ps after its target (top-6, u_band1). They are taken out,
# so that every branch starts at the port buffer.
set removed 1
while {$removed} {
  set removed 0
  foreach iterm [$scan_root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set buffer_net [[$inst findITerm Y] getNet]
    foreach load [$buffer_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $scan_root
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffer_net
    incr removed
  }
}
estimate_parasitics -placement
set scan_branches [build_branches [get_nets [$scan_root getName]] [lmap pin [get_pins u_band*/scan_clk] { get_full_name $pin }]]
repair_clock_nets
estimate_parasitics -placement
# The pins are set 40 ps ahead of balance (::scan_lead). Shift has 10 ns for setup, and the converter inputs of band 1
# and band 3 come from south pins under a partition, where no hold buffer can be placed near them. With the
# pins balanced, those inputs came within the hold margin at FF, and their buffers went to the channel
# between the partition columns, with wires across band 1 that global route could not fit (top-6).
delay_branches $scan_branches [expr {[register_mean scan_clk] - [partition_tree_mean scan_clk] - $::scan_lead}]
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
estimate_parasitics -placement

# hold repair
# The shift constraints leave scan_en free, so the paths behind the clock gates are timed here too.
# Every register is on scan_clk in this mode, so paths between the functional domains get a hold
# check as well.
set_dont_use $::env(SETUP_REPAIR_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 611 "illegal placement after shift hold repair: $message"
}
global_connect

# hold buffer share
# Hold repair names its buffers hold<n> inside the module it mends, so the share counts those of both
# modes by name.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

# reports
estimate_parasitics -placement
set summary [open $reports/cts_shift_summary.txt w]
foreach {corner delay} {slow max fast min slow min} {
  puts $summary "clock scan_clk [expr {$delay eq "max" ? "setup" : "hold"}] $corner: [clock_slack scan_clk $corner $delay]"
}
puts $summary [format "hold repair in both modes: %d cells, %.1f um2, %.2f%% of standard-cell area (at most 8%%)" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}]]
close $summary
puts [exec cat $reports/cts_shift_summary.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/cts_shift_hold.rpt

write_db $::env(STAGE_OUTPUT)
