# Last slew repair on the routed top
# The repair rounds judge slew on the wires before their own full route, so a long wire can leave that
# route with its far pin close to the limit (adc2_step_bwd's wire over band 0 is one). Each driver of a
# net with a load pin over SLEW_TARGET (ps, slow corner) takes the smallest wider cell of its kind and
# flavour that brings the net under the target. Only the resized cells are legalized, among locked
# ones, and only their nets are routed again.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] routing_layers_top.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(STAGE_REPORTS)
set target $::env(SLEW_TARGET)

# parasitics
# The last routed round's SPEF, since the SLVT swap after it moved no wire and extraction here would
# drop the router's patches (eco_top.tcl).
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLEW_SPEF)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses_before [sta::max_slew_violation_count]

# Only standard cells' pins are held to the target. The partitions' views carry no slew limit, since
# sign-off reads the partitions flat, and the SRAMs' pins keep their own, which the check at the end covers.
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# nets over the target
# Clock nets are left as they are, because a wider cell on the built tree would move the arrivals that
# the tree stages balanced. The check at the end still holds their pins to the limit.
set over {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "is_clock == 1"]]} continue
  set slew [worst_load_slew $net]
  if {$slew > $target} { lappend over [list $net $slew] }
}
utl::info FLW 941 [format "%d nets with a load pin over %.0f ps at SS, %d pins over the limit" \
  [llength $over] $target $misses_before]

# Every cell as it stands, so that the resized ones can be found and the rest locked.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
top_routing_layers
global_route -start_incremental

# stronger drivers
# A cell's kind is its name up to the drive strength (BUF in BUFx2_ASAP7_75t_SL); candidates keep the
# kind and flavour, are not in DONT_USE_CELLS, and are tried by area.
set unresolved {}
foreach entry $over {
  lassign $entry net slew
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    lappend unresolved [get_full_name $net]
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set name [[$inst getMaster] getName]
  if {[$inst isFixed] || ![regexp {^([A-Za-z0-9]+)x[0-9p]+f?(_ASAP7_75t_(?:L|R|SL))$} $name -> kind suffix]} {
    lappend unresolved [get_full_name $net]
    continue
  }
  set candidates {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {![regexp "^${kind}x\[0-9p\]+f?$suffix\$" $candidate]} continue
      if {[$master getWidth] <= [[$inst getMaster] getWidth]} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate]} { set barred 1 }
      }
      if {!$barred} { lappend candidates [list $master [$master getWidth]] }
    }
  }
  set original [$inst getMaster]
  set resized 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    set master [lindex $candidate 0]
    if {![$inst swapMaster $master]} continue
    set after [worst_load_slew $net]
    if {$after <= $target} {
      utl::info FLW 942 [format "%s: %s becomes %s, load slew %.1f ps, then %.1f ps" \
        [get_full_name $net] [$inst getName] [$master getName] $slew $after]
      set resized 1
      break
    }
  }
  if {!$resized} {
    $inst swapMaster $original
    lappend unresolved [get_full_name $net]
  }
}
# A net whose slew comes from its wire rather than its driver stays as it is. The check after routing
# holds every pin to its limit.
if {[llength $unresolved]} {
  utl::warn FLW 943 "[llength $unresolved] nets stay over $target ps: [lrange $unresolved 0 9]"
}

# legalization among locked cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || ![dict exists $cells $name]} continue
  if {[lindex [dict get $cells $name] 1] eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# A net that reaches a resized or moved cell loses its old wire. With SLEW_REROUTE_SIGNALS set every
# signal wire goes, since an incremental route on this top can stop with DRT-1231 at a pin of a cell
# that did not move (top-28), and the error ends the session.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $cells $name] status master location
  $inst setPlacementStatus $status
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
if {[info exists ::env(SLEW_REROUTE_SIGNALS)] && $::env(SLEW_REROUTE_SIGNALS)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
utl::info FLW 944 "$changed cells resized or moved, [dict size $touched] nets to route again"
global_connect

# routing
global_route -end_incremental -congestion_report_file $reports/slew_congestion.rpt
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set markers [detail_route_round $reports/slew_drc.rpt]
if {$markers > 0} {
  utl::error FLW 945 "$markers detailed route markers after the resizing, see $reports/slew_drc.rpt"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  utl::error FLW 946 "[llength $unrouted] nets without a wire after the resizing: [lrange $unrouted 0 9]"
}
write_db $::env(STAGE_OUTPUT)

# summary on the new wires
set spef [file rootname [file rootname $::env(STAGE_OUTPUT)]].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses_after [sta::max_slew_violation_count]
set summary [open $reports/slew_summary.txt w]
puts $summary [format "before: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" $setup_before \
  $hold_before $misses_before]
puts $summary [format "after: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d cells resized" \
  $setup_after $hold_after $misses_after $changed]
close $summary
puts [exec cat $reports/slew_summary.txt]
report_check_types -max_slew -max_count 5 > $reports/slew_checks.rpt
if {$misses_after > 0} {
  utl::error FLW 947 "$misses_after pins over the slew limit after the resizing, see $reports/slew_checks.rpt"
}
