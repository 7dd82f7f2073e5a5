# Top-level placement: timing-driven global placement, repair, detailed placement and the top's reports

source [file join [file dirname [info script]] load_timing.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# constraints cover every endpoint
# Two findings are let through until the chains are stitched: open scan inputs of the top's own flops,
# and scan_out ports behind a partition whose view was written before its chains were stitched (its
# scan_out pin then has no timing arc). Every other item of check_setup stops the stage.
proc unstitched_partition_output {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || ![string match scan_out* $name] || [$port getNet] eq "NULL"} { return 0 }
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "ofdmrx_band"} { return 1 }
  }
  return 0
}

# The partition's view holds the arcs of both modes, so in each mode the arcs on the other mode's clock
# pin, which the mode holds constant, show as unclocked pins and unconstrained endpoints. Such a pin is
# let through when it is that held clock pin, or an input whose setup arcs all come from held or clocked
# partition clock pins, at least one of them clocked.
proc held_partition_clock {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "ofdmrx_band"
                && [sta::pin_sim_logic_value $pin] in {0 1}}]
}
proc other_mode_partition_pin {pin} {
  if {[held_partition_clock $pin]} { return 1 }
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "ofdmrx_band"} { return 0 }
  set clocked 0
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] ne "setup"} continue
    set clock_pin [$edge from_pin]
    if {[held_partition_clock $clock_pin]} continue
    if {![sta::is_clock $clock_pin]} { return 0 }
    incr clocked
  }
  return [expr {$clocked > 0}]
}

set findings 0
set open_scan_inputs 0
set unstitched_outputs 0
set other_mode_pins 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  if {[llength $error] == 1} {
    utl::warn FLW 500 [lindex $error 0]
    incr findings
  }
  foreach name [lrange $error 1 end] {
    # The timer's name is looked up by the timer, because the database escapes the brackets of
    # hierarchical instance names.
    set pin [sta::find_pin $name]
    if {[string match */SI $name] && $pin ne "NULL" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      incr open_scan_inputs
    } elseif {[unstitched_partition_output $name]} {
      incr unstitched_outputs
    } elseif {$pin ne "NULL" && [other_mode_partition_pin $pin]} {
      incr other_mode_pins
    } else {
      utl::warn FLW 500 "[lindex $error 0] $name"
      incr findings
    }
  }
}
utl::info FLW 505 "check_setup: $open_scan_inputs open scan inputs, $unstitched_outputs unstitched partition\
  scan outputs, $other_mode_pins partition pins of the other mode, $findings other findings"
if {$findings} {
  utl::error FLW 501 "check_setup found $findings unconstrained or unclocked items"
}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains of the top's own flops; the partitions' chains run straight between their scan ports
if {[info exists ::env(SCAN_CHAINS)]} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

# design repair
# The functional constraints hold scan_en, test_mode and scan_clk at 0, and repair_design passes over a
# net under case analysis, so these ports would drive their loads unbuffered (12 ns of slew on scan_en,
# 1.2 ns on test_mode). The cases are lifted while the design is repaired. Legalization then moves
# cells far enough to leave a few slews just over the limit, so a second pass follows it.
set mode_ports [get_ports {scan_en test_mode scan_clk}]
unset_case_analysis $mode_ports
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
set_case_analysis 0 $mode_ports

# setup repair
# The few paths left are wire-bound register to register paths across the channels, such as the joint
# phase CORDIC's inputs from the band input registers.
repair_timing -setup
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 502 "illegal placement: $message"
}

# supplies
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::error FLW 503 "$net grid does not reach every cell: $message"
  }
}

estimate_parasitics -placement
write_db $::env(STAGE_OUTPUT)

# regions
# The column is the top's own area east of the partitions and above the keep-out. The channels are
# the rest of the die outside the partitions and the keep-out.
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc box_area {box} { return [expr {[microns [$box getDX]] * [microns [$box getDY]]}] }
set column_x 0
set bands_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ofdmrx_band"} continue
  set column_x [expr {max($column_x, [[$inst getBBox] xMax])}]
  set bands_area [expr {$bands_area + [box_area [$inst getBBox]]}]
}
# The keep-out is the hard blockage on the die's east edge; the others lie in the channels.
set die [$block getDieArea]
set keepout_y 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [[$blockage getBBox] xMax] != [$die xMax]} continue
  set keepout_y [expr {max($keepout_y, [[$blockage getBBox] yMax])}]
}
set column_area [expr {[microns [expr {[$die xMax] - $column_x}]] * [microns [expr {[$die yMax] - $keepout_y}]]}]
set keepout_area [expr {[microns [expr {[$die xMax] - $column_x}]] * [microns $keepout_y]}]
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set channel_area [expr {$die_area - $column_area - $keepout_area - $bands_area}]

set used [dict create column 0.0 channels 0.0]
set macros [dict create column 0.0 channels 0.0]
set cells [dict create column 0 channels 0]
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ofdmrx_band"} continue
  set box [$inst getBBox]
  set region [expr {[$box xMin] + [$box getDX] / 2 >= $column_x ? "column" : "channels"}]
  if {[$master isBlock]} {
    dict set macros $region [expr {[dict get $macros $region] + [box_area $box]}]
  } else {
    dict set used $region [expr {[dict get $used $region] + [box_area $box]}]
    if {[string match TAPCELL* [$master getName]]} continue
    dict incr cells $region
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}

set summary [open $reports/5_place_top.txt w]
set total_cells [expr {[dict get $cells column] + [dict get $cells channels]}]
puts $summary [format "top cells %d (plan 17000), %.1f um2 with taps, SLVT %.1f%%" $total_cells \
  [expr {[dict get $used column] + [dict get $used channels]}] [expr {100.0 * $slvt / $total_cells}]]
foreach {region region_area} [list column $column_area channels $channel_area] {
  set free [expr {$region_area - [dict get $macros $region]}]
  puts $summary [format "%-8s %6d cells  %7.1f um2 cells  %7.1f um2 macros  %7.1f um2 free  utilization %.1f%%" \
    $region [dict get $cells $region] [dict get $used $region] [dict get $macros $region] $free \
    [expr {100.0 * [dict get $used $region] / $free}]]
}

# timing at the slow corner
proc path_line {path_end} {
  return [format "  %8.1f ps  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
foreach clock [get_clocks *] {
  set ends [find_timing_paths -path_delay max -corner slow -to $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path_end $ends {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set wns "none"
  foreach path_end [find_timing_paths -path_delay max -corner slow -to $clock -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$wns eq "none" || $slack < $wns} { set wns [format %.1f $slack] }
  }
  puts $summary [format "clock %-8s wns %s tns %.1f failing %d" [get_name $clock] $wns $tns [llength $ends]]
}

# Each search frees the paths of the one before, so every group is printed before the next is found.
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set read_address [get_pins -of_objects $sram_cells -filter "direction == input && name =~ raddr_in*"]
set read_data [get_pins -of_objects $sram_cells -filter "direction == output"]
foreach {label option pins} [list "core_clk" -to [get_clocks core_clk] "common read address" -to $read_address \
    "SRAM read data" -through $read_data] {
  puts $summary "worst $label paths (slow corner)"
  foreach path_end [find_timing_paths -path_delay max -corner slow $option $pins -group_path_count 8 \
      -endpoint_path_count 1] {
    puts $summary [path_line $path_end]
  }
}

# worst setup slack by unit, from the endpoint's first level of hierarchy
set worst_by_unit [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 100] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {![regexp {^([^/]+)/} $endpoint -> unit]} { set unit "top registers and ports" }
  set slack [get_property $path_end slack]
  if {![dict exists $worst_by_unit $unit] || $slack < [dict get $worst_by_unit $unit]} {
    dict set worst_by_unit $unit $slack
  }
}
puts $summary "worst setup slack by unit under 100 ps (slow corner)"
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst_by_unit] {
  puts $summary [format "  %8.1f ps  %s" $slack $unit]
}
close $summary
puts [exec cat $reports/5_place_top.txt]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay max -corner slow -to $read_address -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/5_place_read_address.rpt
report_checks -path_delay max -corner slow -through $read_data -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/5_place_read_data.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.rpt
