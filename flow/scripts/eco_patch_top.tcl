# Second repair round on the routed top, routed incrementally: hold in one mode a run, and slew in the
# run that routes. The first round (eco_top.tcl) routes the whole top again, and that alone moved
# hold by up to 17 ps on top-10 (the shift stage left -12.0 ps at SS after repairing with 5 ps of
# margin), so this round keeps every wire that it does not touch.
# The func run legalizes its buffers among locked cells, takes the wires off the nets it touched and
# lists those nets beside its database. The shift run starts an incremental global route, marks the
# listed nets as changed, repairs, and routes only what changed, globally and then in detail.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] clock_tree_top.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] routing_layers_top.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set mode $::env(ECO_MODE)
set route $::env(ECO_ROUTE)
set output_base [file rootname [file rootname $::env(STAGE_OUTPUT)]]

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

# Every cell as it stands before this round. Cells that the trims and repairs below add, resize or
# move are legalized and routed again, and the others are locked.
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}
set trim_nets {}

# incremental global route, from the guides in the database
# Both runs keep it open while they change the netlist, so that every net that they add gets its
# guides. In top-15 the func run did without it, and the shift run, which marks the listed nets,
# left the 22 nets that the func run had added (trim, offset and hold buffers) without guides and
# unrouted (sign-off's routing check: 22 opens).
top_routing_layers
global_route -start_incremental

# partition branches on the routed tree (trim_partition_branches in clock_tree_top.tcl), core_clk in
# the func run and scan_clk, ahead of balance by the scan lead, in the shift runs
if {$mode eq "func"} {
  set trim_nets [trim_partition_branches core_clk [top_register_mean core_clk]]
}

# long clock leaves
# A leaf of the register tree can reach a group of its registers over a long wire on thin layers. In
# top-20, one leaf of band 3's write buffer ran about 80 um through M2 and M3 to ten registers, and
# their clock pins reached 91 ps of slew at TT against sign-off's 60 ps. When ECO_CLOCK_SLEW is set,
# the func run gives every group of register clock pins over that slew (slow corner, ps) a buffer of
# its own at the group's centre, fed from the same leaf. Pins within 12 um of each other form a group.
# The sinks of a scheduled offset are left to the offset trim below, which keeps them on one leaf: in
# top-27 this step put 21 of the joint phase offset's 32 sinks behind two such buffers after the trim,
# and they arrived from +78.5 to +120.2 ps against +75.
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

if {!$route && [info exists ::env(ECO_CLOCK_SLEW)]} {
  set reach [expr {round(12.0 * [$block getDbUnitsPerMicron])}]
  set offset_patterns [offset_sink_patterns]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max_rise] <= $::env(ECO_CLOCK_SLEW)} continue
    set pin_name [string map {\\/ /} [get_full_name $pin]]
    if {[lsearch -exact [lmap pattern $offset_patterns { string match $pattern $pin_name }] 1] >= 0} continue
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set slew_buffers 0
  dict for {net_name pins} $leaves {
    set groups {}
    foreach pin $pins {
      lassign [pin_location $pin] x y
      set joined -1
      for {set index 0} {$index < [llength $groups]} {incr index} {
        foreach other [lindex $groups $index] {
          lassign [pin_location $other] other_x other_y
          if {abs($x - $other_x) + abs($y - $other_y) <= $reach} { set joined $index }
        }
      }
      if {$joined < 0} {
        lappend groups [list $pin]
      } else {
        lset groups $joined [concat [lindex $groups $joined] [list $pin]]
      }
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $group {
        lassign [pin_location $pin] x y
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
      set before [tcl::mathfunc::max {*}[lmap pin $group { get_property $pin slew_max_rise }]]
      incr slew_buffers
      insert_buffer -net [get_nets -of_objects [lindex $group 0]] -load_pins $group \
        -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name clock_slew_$slew_buffers -location $location
      [[sta::sta_to_db_pin [lindex $group 0]] getNet] setSigType CLOCK
      utl::info FLW 919 [format "%s: %d clock pins up to %.1f ps of slew get a buffer at %s um" $net_name \
        [llength $group] $before $location]
    }
  }
  utl::info FLW 920 "$slew_buffers clock slew buffers for clock pins over $::env(ECO_CLOCK_SLEW) ps"
}

# scheduled offsets on the routed tree
# The tree stage builds each offset to its target at placement estimates, and the routed tree can
# land it further off than the 15 ps that the offset check allows (top-12's joint phase offset came
# out at +56.5 to +63.6 ps for +75 ps at detailed route, top-27's at +89.9 ps on average). On the
# extracted wires the func run first gives the offset's leaf buffer a stronger one when its sinks
# exceed ECO_CLOCK_SLEW, so that they stay on one leaf. It then adds SLVT BUFx2 delay cells (about
# 15 ps) ahead of the leaf while the sinks' mean arrival is more than 8 ps early. With ECO_OFFSET_RETRIM
# set, it also takes LVT delay buffers (about 25 ps each at SS) out of the offset's chain while the
# mean is more than half a buffer late, and makes them SLVT ones (about 8 ps less) while it is more
# than 4 ps late. Their nets are routed with the rest in the shift run.
if {!$route} {
  set retrim [expr {[info exists ::env(ECO_OFFSET_RETRIM)] && $::env(ECO_OFFSET_RETRIM)}]
  set channel [open $::env(CLOCK_OFFSETS)]
  set offset_rows [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set slvt_delay [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  foreach line $offset_rows {
    if {![regexp {^([^,]*),ofdmrx,([^,]*),([^,]*),([^,]*),built,} $line -> name clock_name patterns target]} continue
    lassign [offset_sinks $clock_name $patterns] sinks others
    if {![llength $sinks]} {
      utl::error FLW 916 "offset $name: $patterns matches no clock pin of $clock_name"
    }
    set leaf [[[sta::sta_to_db_pin [lindex $sinks 0]] getNet] getFirstOutput]
    set leaf_inst [$leaf getInst]
    set leaf_input [get_pins [$leaf_inst getName]/A]
    lassign [$leaf getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set nominal [mean_arrival $others]
    set before [expr {[mean_arrival $sinks] - $nominal}]

    set slew [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin slew_max_rise }]]
    set leaf_master [[$leaf_inst getMaster] getName]
    if {[info exists ::env(ECO_CLOCK_SLEW)] && $slew > $::env(ECO_CLOCK_SLEW)} {
      $leaf_inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
      utl::info FLW 921 [format "offset %s: sinks up to %.1f ps of slew, leaf %s becomes BUFx12f, %.1f ps after" \
        $name $slew $leaf_master [tcl::mathfunc::max {*}[lmap pin $sinks { get_property $pin slew_max_rise }]]]
    }

    set removed 0
    set added_delay 0
    set swapped 0
    for {set step 0} {$step < 8} {incr step} {
      set late [expr {[mean_arrival $sinks] - $nominal - $target}]
      set chain {}
      set driver [[[$leaf_inst findITerm A] getNet] getFirstOutput]
      while {$driver ne "NULL" && [string match offset_${name}_delay* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      set lvt_cells [lmap inst $chain {
        if {[[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"} continue
        set inst
      }]
      if {$retrim && $late > 12.5 && [llength $chain]} {
        lappend trim_nets [bypass_buffer [lindex $chain 0]]
        incr removed
      } elseif {$late < -8.0 && $added_delay < 3} {
        insert_buffer -net [get_nets -of_objects $leaf_input] -load_pins $leaf_input \
          -buffer_cell BUFx2_ASAP7_75t_SL -buffer_name offset_${name}_trim -location $location
        incr added_delay
      } elseif {$retrim && $late > 4.0 && [llength $lvt_cells]} {
        [lindex $lvt_cells 0] swapMaster $slvt_delay
        incr swapped
      } else {
        break
      }
    }
    utl::info FLW 917 [format "offset %s: %+.1f ps from nominal %.1f ps before, %+.1f ps after (%d delay buffers out, %d delay cells in, %d to SLVT), target %+.1f ps" \
      $name $before $nominal [expr {[mean_arrival $sinks] - $nominal}] $removed $added_delay $swapped $target]
  }
}

# Nets that the func run changed are marked by taking one pin off and putting it back.
if {$route} {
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
  if {$mode eq "shift"} {
    set trim_nets [trim_partition_branches scan_clk [expr {[top_register_mean scan_clk] - $::scan_lead}]]
  }
}

# repair
# Slew first, in the run that routes, with a wider margin than round one's 10% (its repairs on
# extracted wires were up to 21 ps over after routing). repair_design passes over constant nets, so
# test_mode's case is lifted while it runs. Cells that no repair has changed are then locked, so that
# only new and resized cells move.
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

# With ECO_REROUTE_SIGNALS set, the run that routes takes the wires of every signal net out and keeps
# the clock wires and every net's guides. On top-28 the incremental routes of the second and third
# rounds stopped with DRT-1231 (a pin without access point) at cells that had not moved, such as the
# scan enable of g_band_input[3].pilot_q_held[13], also with the wires of every cell beside the new
# ones taken out, and the error ends the session.
if {$route && [info exists ::env(ECO_REROUTE_SIGNALS)] && $::env(ECO_REROUTE_SIGNALS)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# A net that a trim joined by taking a buffer out loses its old wire too.
foreach name $trim_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} continue
  dict set touched $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 914 "$added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_connect

if {!$route} {
  global_route -end_incremental -congestion_report_file $reports/eco_patch_func_congestion.rpt
  set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
  set list [open $output_base.nets w]
  puts $list [join [dict keys $touched] "\n"]
  close $list
  write_db $::env(STAGE_OUTPUT)
  exit
}

# routing of what changed
global_route -end_incremental -congestion_report_file $reports/eco_patch_congestion.rpt
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set markers [detail_route_round $reports/eco_patch_drc.rpt]
if {$markers > 0} {
  utl::error FLW 915 "$markers detailed route markers after the patch, see $reports/eco_patch_drc.rpt"
}

# A net without guides gets no wire and no marker, so every net of two pins or more must have a wire.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  utl::error FLW 918 "[llength $unrouted] nets without a wire after the patch: [lrange $unrouted 0 9]"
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
