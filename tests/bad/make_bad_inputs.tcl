# Bad inputs for check_floorplan.tcl, derived from a good placed database

# Every case spoils one thing, in a copy of the database or in the flow settings, and the check
# must then exit nonzero with that case's item marked FAIL. The item must pass on the case's base,
# or the case shows nothing. The chain cases are stitched here from the good database, and their
# base is the same database stitched without a fault.

set design $::env(CHECK_DESIGN)
set good $::env(CHECK_PLACED)
set bad_dir $::env(BAD_DIR)
set report_path $::env(BAD_REPORT)
set check_script [file normalize [file join [file dirname [info script]] ../../scripts/check_floorplan.tcl]]
source [file join [file dirname $check_script] floorplan_targets.tcl]
set goal [dict get $targets $design]
file mkdir $bad_dir

# running the check
proc run_check {placed {settings {}}} {
  set saved [dict create]
  foreach {name value} [concat [list CHECK_PLACED $placed] $settings] {
    if {![dict exists $saved $name]} {
      dict set saved $name [expr {[info exists ::env($name)] ? [list $::env($name)] : {}}]
    }
    set ::env($name) $value
  }
  set status [catch {exec openroad -exit -no_init -threads 1 $::check_script 2>@1} output options]
  dict for {name value} $saved {
    if {[llength $value]} { set ::env($name) [lindex $value 0] } else { unset ::env($name) }
  }
  set code 0
  if {$status} {
    set code [expr {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" ? \
      [lindex [dict get $options -errorcode] 2] : "crash"}]
  }
  set verdicts [dict create]
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL|N/A) } $line]} {
      set item [string trim [string range $line 6 29]]
      dict set verdicts $item [list [string trim [string range $line 0 3]] [string trim [string range $line 31 end]]]
    }
  }
  return [list $code $verdicts]
}

# deriving a database
# Fixed macros are unlocked for the change and locked again, so that a case spoils one thing only.
proc derive {name body} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::good
  set ::block [[$db getChip] getBlock]
  set ::tech [$db getTech]
  set ::unlocked {}
  uplevel #0 $body
  foreach inst $::unlocked { $inst setPlacementStatus LOCKED }
  set path [file join $::bad_dir $name.odb]
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  return $path
}

proc um_to_dbu {value} { return [expr {round($value * [$::block getDbUnitsPerMicron])}] }

proc move_pin {port edge {layer_name ""}} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [expr {$layer_name eq "" ? [$box getTechLayer] : [$::tech findLayer $layer_name]}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set die [$::block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  switch $edge {
    keep { set corner [list [$box xMin] [$box yMin]] }
    south { set corner [list $middle_x [$die yMin]] }
    north { set corner [list $middle_x [expr {[$die yMax] - $height}]] }
    west { set corner [list [$die xMin] $middle_y] }
  }
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  lassign $corner x y
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

proc signal_wire {layer_name x0 y0 x1 y1} {
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} break
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  $encoder addPoint [um_to_dbu $x0] [um_to_dbu $y0]
  $encoder addPoint [um_to_dbu $x1] [um_to_dbu $y1]
  $encoder end
}

proc unlock {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst setPlacementStatus PLACED
  lappend ::unlocked $inst
  return $inst
}

proc some_cell {} {
  foreach inst [$::block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
  }
  error "no buffer to move"
}

# scan stitching for the chain cases
# Flops are grouped by the functional clock port that reaches their clock pin forwards through the
# clock network, independently of the check's own backward trace, and stitched in name order.
proc clock_groups {clock_ports} {
  set groups [dict create]
  foreach port $clock_ports {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "no clock port $port" }
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [$net getName] in $seen} continue
      lappend seen [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
          dict lappend groups $port $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK" || [regexp {^(BUF|INV|HB|AO22)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
          }
        }
      }
    }
  }
  return $groups
}
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}
proc first_stage {inst} {
  global module_of
  set name [$inst getName]
  set parent [string range $name 0 [expr {[string last / $name] - 1}]]
  return [expr {[dict exists $module_of $parent] && [string match synchronizer* [dict get $module_of $parent]] \
    && [string match meta* [lindex [split $name /] end]]}]
}
proc stitch {chain_clocks {fault ""}} {
  global module_of
  set module_of [dict create]
  foreach modinst [$::block getModInsts] {
    dict set module_of [$modinst getHierarchicalName] [[$modinst getMaster] getName]
  }
  set groups [clock_groups $chain_clocks]
  set chains {}
  foreach clock $chain_clocks {
    set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $clock]]
    while {[first_stage [lindex $flops end]]} { set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]] }
    lappend chains $flops
  }
  switch $fault {
    mixed {
      lset chains 0 [linsert [lindex $chains 0] 1 [lindex $chains 1 0]]
      lset chains 1 [lrange [lindex $chains 1] 1 end]
    }
    first_stage_end {
      set flops [lindex $chains 0]
      set index [lsearch -exact -integer [lmap flop $flops {first_stage $flop}] 1]
      if {$index < 0} { error "no synchronizer first stage on chain 0" }
      lset chains 0 [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    open {
      lset chains 0 [lreplace [lindex $chains 0] 1 1]
    }
  }
  set index 0
  foreach flops $chains {
    set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    set output [$::block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] { $iterm disconnect }
      $output disconnect
      odb::dbNet_destroy $old
    }
    $output connect $previous
    incr index
  }
}

# cases: name, item that must fail, settings, the change to the database and its base
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $good
set block [[$base_db getChip] getBlock]
set tech [$base_db getTech]
set level_above [expr {[[$tech findLayer [dict get $goal signal_layer]] getRoutingLevel] + 1}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level_above} { set layer_above [$layer getName] }
}
set die [$block getDieArea]
set die_width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
set chain_clocks [expr {$design eq "ofdmrx" ? {core_clk ring_clk} : {core_clk smp_clk}}]
odb::dbDatabase_destroy $base_db

set cases {}
lappend cases [list missing_database database {} {}]
lappend cases [list routing_layer_setting_raised "setting routing layer" [list TOP_ROUTING_LAYER $layer_above] {}]
lappend cases [list placement_density_low "utilization placed" {PLACE_DENSITY 0.15} {}]
lappend cases [list die_notched "die rectangular" {} {
  set points [odb::new_Points]
  set width [[$block getDieArea] dx]
  set height [[$block getDieArea] dy]
  foreach {x y} [list 0 0 $width 0 $width [expr {$height / 2}] [expr {$width / 2}] [expr {$height / 2}] \
      [expr {$width / 2}] $height 0 $height] {
    $points push [odb::new_Point $x $y]
  }
  $block setDieArea [odb::new_Polygon $points]
}]
lappend cases [list database_layer_raised "routing layer setting" {} {
  $block setMaxRoutingLayer $level_above
}]
lappend cases [list signal_wire_raised "signal wires" {} {
  signal_wire $layer_above 2.0 2.0 2.0 10.0
}]
lappend cases [list power_above_highest "highest layer" {} {
  set top_layer [dict get $goal highest_layer]
  set level [expr {[[$tech findLayer $top_layer] getRoutingLevel] + 1}]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} { set high $layer }
  }
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $swire $high [um_to_dbu 2.0] [um_to_dbu 2.0] [um_to_dbu 3.0] [um_to_dbu 20.0] STRIPE
}]

if {$design eq "ofdmrx_band"} {
  lappend cases [list core_utilization_setting "setting utilization" {CORE_UTILIZATION 0.62} {}]
  lappend cases [list floorplan_core_shrunk "utilization floorplan" [list CHECK_FLOORPLAN $bad_dir/floorplan_core_shrunk_scan.odb] {}]
  lappend cases [list adc_pin_north "pins south" {} { move_pin {adc_data[0]} north }]
  lappend cases [list sc_pin_south "pins north" {} { move_pin {sc_data[0]} south }]
  lappend cases [list pin_raised "signal pins" {} [list move_pin {sc_data[1]} keep $layer_above]]
} else {
  lappend cases [list channel_setting_wide "setting channel" {CHANNEL_WIDTH 14.0} {}]
  lappend cases [list port_without_side "pins with a side" {} {
    set bterm [odb::dbBTerm_create [odb::dbNet_create $block spare_in] spare_in]
    $bterm setIoType INPUT
  }]
  lappend cases [list adc_pin_north "pins south" {} { move_pin {adc0_data[0]} north }]
  lappend cases [list dm_pin_south "pins north" {} { move_pin {dm_data[0]} south }]
  lappend cases [list core_clk_pin_north "pins west" {} { move_pin core_clk north }]
  lappend cases [list pin_raised "signal pins" {} [list move_pin {dm_data[1]} keep $layer_above]]
  lappend cases [list die_grown "die outline" {} {
    $block setDieArea [odb::new_Rect 0 0 [um_to_dbu [expr {$die_width + 0.432}]] [um_to_dbu $die_height]]
  }]
  lappend cases [list keepout_blockage_removed "keep-out blockage" {} {
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  }]
  lappend cases [list keepout_m4_obstruction_removed "keep-out obstructions" {} {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} { odb::dbObstruction_destroy $obstruction }
    }
  }]
  lappend cases [list cell_in_keepout "keep-out cells" {} {
    set inst [some_cell]
    $inst setLocation [um_to_dbu [expr {$die_width * 0.9}]] [um_to_dbu [expr {$die_height * 0.1}]]
  }]
  lappend cases [list wire_in_keepout "keep-out routing" {} {
    signal_wire M3 [expr {$die_width * 0.85}] 5.0 [expr {$die_width * 0.85}] 20.0
  }]
  lappend cases [list partition_flipped "partitions" {} {
    [unlock u_band3] setOrient MX
  }]
  lappend cases [list partitions_swapped "partition block" {} {
    set first [unlock u_band0]
    set second [unlock u_band2]
    set location [$first getLocation]
    $first setLocation {*}[$second getLocation]
    $second setLocation {*}$location
  }]
  lappend cases [list channel_widened "channels" {} {
    foreach partition {u_band1 u_band3} {
      set inst [unlock $partition]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + [um_to_dbu 4.0]}] $y
    }
  }]
  lappend cases [list sram_unflipped "sram pairs" {} {
    foreach inst [$block getInsts] {
      if {[string match *sram_a0* [$inst getName]]} { [unlock [$inst getName]] setOrient R0 }
    }
  }]
}
lappend cases [list plain_flop "scan flops" {} {
  set inst [odb::dbInst_create $block [[$block getDataBase] findMaster DFFHQNx1_ASAP7_75t_R] spare_plain_flop]
}]
lappend cases [list chains_claimed_open chains {CHECK_STITCHED 1} {
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL"} { $scan_input disconnect }
  }
}]
lappend cases [list chain_flop_left_out "chains stitched" {} [list stitch $chain_clocks open] stitched]
lappend cases [list chain_mixed_clocks "chain clocks" {} [list stitch $chain_clocks mixed] stitched]
lappend cases [list chain_ends_on_first_stage "chain ends" {} [list stitch $chain_clocks first_stage_end] stitched]

# bases
set bases [dict create placed [run_check $good]]
set stitched_path [derive stitched [list stitch $chain_clocks]]
dict set bases stitched [run_check $stitched_path]
if {$design eq "ofdmrx_band"} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set core [$floorplan_block getCoreArea]
  $floorplan_block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round(0.9 * [$core dx])}] [$core yMax]]
  odb::write_db $floorplan_db $bad_dir/floorplan_core_shrunk_scan.odb
  odb::dbDatabase_destroy $floorplan_db
}

# runs
set report [open $report_path w]
puts $report "check_floorplan bad inputs for $design, derived from $good"
puts $report [format "%-32s %-22s %-6s %-6s %s" case item base result figure]
set misses 0
foreach entry $cases {
  lassign $entry name item settings body base_name
  if {$base_name eq ""} { set base_name placed }
  lassign [dict get $bases $base_name] base_code base_verdicts
  set base [expr {[dict exists $base_verdicts $item] ? [lindex [dict get $base_verdicts $item] 0] : "none"}]
  if {$name eq "missing_database"} {
    set path [file join $bad_dir missing.odb]
    file delete $path
    set base PASS
  } elseif {$body eq ""} {
    set path $good
  } elseif {[catch {derive $name $body} path]} {
    set line [format "%-32s %-22s %-6s %-6s %s" $name $item $base none "NOT SHOWN, could not derive: $path"]
    puts $line
    puts $report $line
    incr misses
    continue
  }
  lassign [run_check $path $settings] code verdicts
  lassign [expr {[dict exists $verdicts $item] ? [dict get $verdicts $item] : {none "item not printed"}}] verdict figure
  # An item that the good database does not print at all (the unstitched chains item on a stitched
  # database) counts as passing there.
  if {$base ni {PASS N/A none}} {
    set outcome "not shown, the base already gives $base"
    incr misses
  } elseif {$verdict ne "FAIL" || $code == 0} {
    set outcome "NOT CAUGHT (exit $code)"
    incr misses
  } else {
    set outcome "failed (exit $code)"
  }
  set line [format "%-32s %-22s %-6s %-6s %s: %s" $name $item $base $verdict $outcome $figure]
  puts $line
  puts $report $line
}
puts $report "[llength $cases] cases, $misses not shown"
close $report
puts "[llength $cases] cases, $misses not shown, report in $report_path"
exit [expr {$misses > 0 ? 1 : 0}]
