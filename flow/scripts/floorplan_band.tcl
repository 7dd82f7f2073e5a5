# Band partition floorplan: outline, rows, tracks, pins and taps

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size
# Each plain flop is counted as the scan flop that replaces it two stages later, so the core starts
# at the planned utilization with scan in.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQNx([123])_} $name {SDFHx\1_} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization $::env(CORE_UTILIZATION)
set site_width 0.054
set row_height 0.27
set side [expr {sqrt($cell_area / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# A later release keeps the outline that the top's floorplan was made for (BAND_CORE_SIZE, in um).
if {[info exists ::env(BAND_CORE_SIZE)]} {
  lassign $::env(BAND_CORE_SIZE) core_width core_height
  utl::info FLW 204 [format "core kept at %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
}

# Four rows of margin keep the edge pins clear of the first row's cells.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 201 [format "cell area %.1f um2 with scan, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# pins
# Pins sit on M5 along the north and south edges, one every few tracks, in the order given, with a
# gap of two places between groups. M6 carries the supply pins and M7 stays free for the top.
set pin_layer M5
set track_pitch 0.048
set track_offset 0.012
set pin_size [list 0.024 0.192]

proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_edge {edge groups} {
  upvar #0 die_width die_width die_height die_height margin margin
  upvar #0 pin_layer pin_layer track_pitch track_pitch track_offset track_offset pin_size pin_size
  set pins [llength [concat {*}$groups]]
  set places [expr {$pins + 2 * ([llength $groups] - 1)}]
  set span [expr {$die_width - 2 * $margin}]
  set steps [expr {int(floor($span / $places / $track_pitch))}]
  set pitch [expr {$steps * $track_pitch}]
  set x [expr {$margin + ($span - ($places - 1) * $pitch) / 2}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  foreach group $groups {
    foreach name $group {
      place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
    set x [expr {$x + 2 * $pitch}]
  }
  utl::info FLW 202 [format "%s edge: %d pins, pitch %.3f um" $edge $pins $pitch]
}

# South edge: the converter port in bit order, with its forwarded clock and reset in the middle
# of the data so that the capture registers sit on a short, even smp_clk tree.
set adc_data [bus_bits adc_data*]
place_edge south [list \
  [concat [lrange $adc_data 0 31] [bus_bits {adc_valid smp_clk smp_rst_n}] [lrange $adc_data 32 63]] \
  [bus_bits {adc_step_fwd adc_step_bwd}]]

# North edge: inputs to the west, clock and test pins in the middle, where the core_clk tree starts,
# and outputs to the east, towards the top's column.
place_edge north [list \
  [bus_bits phase_value*] [bus_bits {phase_valid phase_slot*}] \
  [bus_bits cfg_freq_init*] [bus_bits {cfg_freq_track cfg_freq_shift*}] \
  [bus_bits cfg_spd_threshold*] [bus_bits {cfg_spd_window* cfg_step_lead*}] \
  [bus_bits {scan_in* scan_en test_mode scan_clk}] [bus_bits {core_clk core_rst_n}] [bus_bits scan_out*] \
  [bus_bits stat_*] [bus_bits {pilot_valid pilot_sum_i*}] [bus_bits pilot_sum_q*] \
  [bus_bits {sc_valid sc_sym_start sc_sym_num*}] [bus_bits sc_data*]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 203 "ports without a place: $unplaced"
}

# taps
# The top's tap cell, so that the merged top GDS holds one tap cell under one name at every level.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db $::env(STAGE_OUTPUT)
