# Top-level hold repair on the routed database, on extracted wires, one mode a run. The detailed router
# routes the whole design again whatever the change (about 20 minutes at the top), so the first run only
# legalizes its buffers and the second routes both runs' changes, globally and then in detail.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] routing_layers_top.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set mode $::env(ECO_MODE)

# parasitics
# The routed wires are extracted and read back through a SPEF, which serves both corners because the
# kit has one set of extraction rules.
set_propagated_clock [all_clocks]
set spef [file rootname [file rootname $::env(STAGE_OUTPUT)]].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 901 [format "%s on extracted wires: setup %.1f ps, hold %.1f ps, %d slew misses" $mode \
  $setup_before $hold_before [sta::max_slew_violation_count]]

# repair
# In the run that does not route, the cells that the repairs leave as they were are locked while the new
# and resized ones are legalized, so that no other routed net loses its pins. The run that routes
# everything again also repairs slew on the extracted wires with 20% of margin (top-9 broke the limit
# at 17 pins, and top-10 still at 5 after a repair with 10%), and leaves the cells free, since a
# resized cell may need its neighbours to move. repair_design passes
# over constant nets, so test_mode's case is lifted while it runs. Setup is repaired first where the
# extracted wires miss it (the joint phase CORDIC's inputs had 3.6 ps to spare on top-9, and missed by
# 8.5 ps at top-10's route estimates), without taking buffers out, since a removed buffer would leave
# its neighbour's old wire on a merged net.
set slew_before [sta::max_slew_violation_count]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}

# The resizer's changes reach the global router through database callbacks, which need the router's
# nets. Without them the first setup repair on a routed top (top-12, -11.6 ps) crashed in
# GlobalRouter::addDirtyNet, so an incremental global route from the database's guides stays open
# while the repairs run. The router's layers are those of the global route stage.
top_routing_layers
global_route -start_incremental
# A buffer move needs the net's tree from the global route. On top-28 one net in the joint phase loop
# (u_joint_phase/_0182_) had guides that reached only one of its two pins, and the repair stopped with
# RSZ-0074, so the repair is then run again without buffering.
if {$setup_before < 0} {
  if {[catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning} message]} {
    utl::warn FLW 903 "setup repair stopped ($message), repeated without buffering"
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning -skip_buffering
  }
}
if {$::env(ECO_ROUTE)} {
  set test_mode [get_ports test_mode]
  unset_case_analysis $test_mode
  repair_design -slew_margin 20
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $test_mode
} else {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![dict exists $routed $name]} continue
    if {[lindex [dict get $routed $name] 1] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
  }
}
set_dont_use $::env(SETUP_REPAIR_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
global_route -end_incremental

# A net that reaches a new, resized or moved cell loses its old wire and is routed again.
set added 0
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] status master location
    $inst setPlacementStatus $status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
utl::info FLW 902 "$added cells added, $changed resized or moved, [dict size $rerouted] nets to route again"
global_connect
if {!$::env(ECO_ROUTE)} {
  write_db $::env(STAGE_OUTPUT)
  exit
}

# routing
# The router's layers stay those set ahead of the repairs.
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt

# The detailed router took the old wires for obstacles beside the new guides (364,828 violations at
# 40% in top-9's shift repair), so every signal wire is taken out and the whole top is routed again.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set markers [detail_route_round $reports/eco_drc.rpt]
if {$markers > 0} {
  utl::error FLW 903 "$markers detailed route markers after the repairs, see $reports/eco_drc.rpt"
}

# The database is written before the extraction of the summary, which drops the router's patches
# (top-10's first repair round wrote it after, and sign-off found about 2,500 corner spacing markers).
write_db $::env(STAGE_OUTPUT)

# summary on the new wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set summary [open $reports/eco_${mode}_summary.txt w]
puts $summary [format "%s before: setup %.1f ps, hold %.1f ps, %d slew misses" $mode $setup_before \
  $hold_before $slew_before]
puts $summary [format "%s after: setup %.1f ps, hold %.1f ps, %d slew misses, %d cells added" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] $added]
close $summary
puts [exec cat $reports/eco_${mode}_summary.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/eco_${mode}_hold.rpt
