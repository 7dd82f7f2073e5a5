# Second repair round on the routed top, routed incrementally: hold in one mode a run, and slew in the
# run that routes. The first round (eco_top.tcl) routes the whole top again, and that alone moved
# hold by up to 17 ps on top-10 (the shift stage left -12.0 ps at SS after repairing with 5 ps of
# margin), so this round keeps every wire that it does not touch.
# The func run legalizes its buffers among locked cells, takes the wires off the nets it touched and
# lists those nets beside its database. The shift run starts an incremental global route, marks the
# listed nets as changed, repairs, and routes only what changed, globally and then in detail.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set mode $::env(ECO_MODE)
set route $::env(ECO_ROUTE)
set output_base [file rootname [file rootname $::env(STAGE_OUTPUT)]]

# The global router's layer range is that of the global route stage, one closed layer above M7.
proc routing_layers {} {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(TOP_ROUTING_LAYER)] getRoutingLevel]
  set closed_layer [[$tech findRoutingLayer [expr {$top_level + 1}]] getName]
  set_routing_layers -signal M2-$closed_layer -clock M4-$closed_layer
  set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment $closed_layer 1.0
}

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# parasitics
# The first round's extraction of the routed top is read back. Extracting here would drop the router's
# patches from the wires that this round keeps. Nets that this round has split or added have none.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_before [sta::max_slew_violation_count]
utl::info FLW 911 [format "%s on extracted wires: setup %.1f ps, hold %.1f ps, %d slew misses" $mode \
  $setup_before $hold_before $slew_before]

# incremental global route, from the guides in the database
# Nets that the func run changed are marked by taking one pin off and putting it back.
if {$route} {
  routing_layers
  global_route -start_incremental
  set marked 0
  set list [open $::env(ECO_NETS)]
  foreach name [split [string trim [read $list]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 912 "listed net $name is not in the database" }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr marked
  }
  close $list
  utl::info FLW 913 "$marked nets of the func run marked for routing"
}

# repair
# Slew first, in the run that routes, with a wider margin than round one's 10% (its repairs on
# extracted wires were up to 21 ps over after routing). repair_design passes over constant nets, so
# test_mode's case is lifted while it runs. Cells that no repair has changed are then locked, so that
# only new and resized cells move.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
if {$route} {
  set test_mode [get_ports test_mode]
  unset_case_analysis $test_mode
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $test_mode
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || ![dict exists $cells $name]} continue
  if {[lindex [dict get $cells $name] 1] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
}
set_dont_use $::env(SETUP_REPAIR_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# A net that reaches a new, resized or moved cell loses its old wire.
set added 0
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] status master location
    $inst setPlacementStatus $status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
utl::info FLW 914 "$added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_connect

if {!$route} {
  set list [open $output_base.nets w]
  puts $list [join [dict keys $touched] "\n"]
  close $list
  write_db $::env(STAGE_OUTPUT)
  exit
}

# routing of what changed
global_route -end_incremental -congestion_report_file $reports/eco_patch_congestion.rpt
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
detailed_route -output_drc $reports/eco_patch_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $reports/eco_patch_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/eco_patch_drc.rpt]]
}
if {$markers > 0} {
  utl::error FLW 915 "$markers detailed route markers after the patch, see $reports/eco_patch_drc.rpt"
}

# The database is written before the extraction of the summary, which drops the router's patches
# (top-10's first repair round wrote it after, and sign-off found about 2,500 corner spacing markers).
write_db $::env(STAGE_OUTPUT)

# summary on the new wires
read_extraction $output_base.spef
set summary [open $reports/eco_patch_summary.txt w]
puts $summary [format "%s before: setup %.1f ps, hold %.1f ps, %d slew misses" $mode $setup_before \
  $hold_before $slew_before]
puts $summary [format "%s after: setup %.1f ps, hold %.1f ps, %d slew misses, %d cells added" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] $added]
close $summary
puts [exec cat $reports/eco_patch_summary.txt]
