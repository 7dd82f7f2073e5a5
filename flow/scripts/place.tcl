# Placement: global placement, design repair, detailed placement and their checks

source [file join [file dirname [info script]] load_timing.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# constraints cover every endpoint
# Scan inputs stay open until the chains are stitched, so an open SI pin is the one finding let
# through. Every other item of check_setup stops the stage.
set findings 0
set open_scan_inputs 0
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  if {[llength $error] == 1} {
    utl::warn FLW 400 [lindex $error 0]
    incr findings
  }
  foreach name [lrange $error 1 end] {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {[string match */SI $name] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open_scan_inputs
      continue
    }
    utl::warn FLW 400 "[lindex $error 0] $name"
    incr findings
  }
}
utl::info FLW 405 "check_setup: $open_scan_inputs open scan inputs, $findings other findings"
if {$findings} {
  utl::error FLW 401 "check_setup found $findings unconstrained or unclocked items"
}

# port buffers
# buffer_ports leaves out inputs held by case analysis and clock inputs, so the scan enable and the scan
# clock get theirs here. Without the first, repair_design has no cell to build the enable's tree from,
# and every SE pin hangs on the port's driver. The scan clock port drives the clock muxes directly
# otherwise, and sign-off wants a buffer at every port that switches.
buffer_ports -inputs -outputs
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
insert_buffer -net [get_nets [$scan_enable getName]] -buffer_cell BUFx4_ASAP7_75t_$vt_tag \
  -buffer_name scan_enable_root
if {[info exists ::env(SCAN_CLOCK_PORT)]} {
  set scan_clock [[$block findBTerm $::env(SCAN_CLOCK_PORT)] getNet]
  insert_buffer -net [get_nets [$scan_clock getName]] -buffer_cell BUFx4_ASAP7_75t_$vt_tag \
    -buffer_name scan_clock_root
}

# global placement
set placement_mode {}
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN)} {
  set placement_mode -timing_driven
}
global_placement {*}$placement_mode -density $::env(PLACE_DENSITY)

# scan chains
if {[info exists ::env(SCAN_CHAINS)]} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

# design repair
# repair_design passes over nets held constant, so the scan enable's case analysis is lifted while
# its tree is built and put back afterwards.
set enable_port [get_ports $::env(SCAN_ENABLE_PORT)]
set enable_value [sta::pin_case_logic_value [sta::get_port_pin $enable_port]]
if {$enable_value ne "X"} {
  unset_case_analysis $enable_port
}
estimate_parasitics -placement
repair_design
if {$enable_value ne "X"} {
  set_case_analysis $enable_value $enable_port
}

# setup repair
# The cells in SETUP_REPAIR_CELLS (the fastest Vt) are kept from synthesis and design repair, and
# freed here only, so a cell takes them only where its path needs the speed.
if {[info exists ::env(PLACE_REPAIR_SETUP)] && $::env(PLACE_REPAIR_SETUP)} {
  if {[info exists ::env(SETUP_REPAIR_CELLS)]} {
    unset_dont_use $::env(SETUP_REPAIR_CELLS)
  }
  repair_timing -setup -verbose
}

# detailed placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 402 "illegal placement: $message"
}

# supplies
# Cells added by repair join the supplies here. A supply pin that stays open afterwards points at a
# missing connection rule or a cell outside the grid, and stops the stage.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  utl::error FLW 403 "[llength $open_supplies] open supply pins, first [lrange $open_supplies 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::error FLW 404 "$net grid does not reach every cell: $message"
  }
}

# timing at the slow corner
estimate_parasitics -placement
set summary [open $reports/place_summary.txt w]

# Logic depth counts the cells that drive a path's pins, less the launching register.
proc path_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  if {![[get_property $path_end startpoint] is_top_level_port]} {
    incr depth -1
  }
  return $depth
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_delay max -corner slow -to $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path_end $ends {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set wns "none"
  foreach path_end [find_timing_paths -path_delay max -corner slow -to $clock -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$wns eq "none" || $slack < $wns} { set wns $slack }
  }
  if {$wns ne "none"} { set wns [format %.1f $wns] }
  puts $summary [format "clock %s wns %s tns %.1f failing %d" $name $wns $tns [llength $ends]]
}

puts $summary "worst paths (slow corner)"
set worst_paths {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1] {
  lappend worst_paths [list [get_property $path_end slack] $path_end]
}
foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 19] {
  lassign $entry slack path_end
  puts $summary [format "  %8.1f ps  depth %2d  %s -> %s" $slack [path_depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# size and Vt mix
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $summary [format "cells %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  $cells $cell_area $core_area [expr {100 * $cell_area / $core_area}] [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $reports/place_summary.txt]

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

write_db $::env(STAGE_OUTPUT)
