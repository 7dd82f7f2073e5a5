# Top-level clock tree and timing repair in the functional mode

source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] slack_band.tcl]
source [file join [file dirname [info script]] clock_tree_top.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt_tag [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]

# clock muxes and gates
# As in the partition, each mux is pulled to its clock pin at the west edge, and the muxes and clock
# gates become x2 SLVT cells, because their delay sits in front of whole subtrees.
set core [$block getCoreArea]
foreach {mux port} {u_core_clk_mux core_clk u_ring_clk_mux ring_clk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - round(2.0 * $dbu)))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - round(0.27 * $dbu)))}]
  foreach inst [$block getInsts] {
    if {[string match $mux/* [$inst getName]]} {
      $inst setLocation $x $y
    }
  }
}
# Placement's repair left a buffer between each clock port and its mux, where the mux now stands.
# It is taken out, so that the port drives the mux directly.
foreach mux {u_core_clk_mux u_ring_clk_mux} {
  set clock_input [[$block findInst $mux/u_mux] findITerm B1]
  set driver [[$clock_input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set buffer [$driver getInst]
  set port_net [[$buffer findITerm A] getNet]
  set buffer_net [$clock_input getNet]
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  utl::info FLW 607 "[$buffer getName] taken out between [$port_net getName] and $mux"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
}

set swaps {AO22x1_ASAP7_75t_R AO22x2_ASAP7_75t_SL ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_SL}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $swaps $name]} continue
  if {[string match AO22* $name] && ![string match *clk_mux/* [$inst getName]]} continue
  $inst swapMaster [$db findMaster [dict get $swaps $name]]
  incr swapped
}
utl::info FLW 603 "$swapped clock muxes and clock gates swapped to x2 SLVT"

# scan clock port buffer
# scan_clk reaches both clock muxes and the four partitions' scan_clk pins, and every port that
# switches needs a buffer of its own.
set scan_clock [[$block findBTerm scan_clk] getNet]
set scan_pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
insert_buffer -net [get_nets [$scan_clock getName]] -buffer_cell BUFx4_ASAP7_75t_$vt_tag \
  -buffer_name scan_clock_root \
  -location [list [ord::dbu_to_microns [expr {max([$core xMin], [$scan_pin xMin])}]] \
                  [ord::dbu_to_microns [$scan_pin yMin]]]
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# port buffers
# Every port that switches meets one buffer at the top, at its pin, so that the block's pin load and
# timing model do not depend on the partition behind it. A port whose loads, or whose driver, are
# buffers already gets no second cell (a scan input on its stitching buffer, for one). The converter
# ports and smp_clk always get their own buffer in the south strip, and any buffer that placement's
# repair left on the way to the partition is taken out first, so that data, valid and the forwarded
# clock pass the same cell and the same wire.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc pin_location {bterm} {
  global block core dbu
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - round(2.0 * $dbu)))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - round(0.27 * $dbu)))}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set stripped 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(adc\d_|smp_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  while {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] != 1} break
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    $bterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $bterm connect $input_net
    set net $input_net
    incr stripped
  }
  while {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
    set buffer [[lindex $loads 0] getInst]
    set buffer_net [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    incr stripped
  }
}
utl::info FLW 614 "$stripped repair buffers taken out between converter ports and their partitions"

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set name [$bterm getName]
  set converter [regexp {^(adc\d_|smp_)} $name]
  set buffered 1
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ($converter || ![is_buffer [$iterm getInst]])} { set buffered 0 }
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$converter || $driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] > 1} {
      set buffered 0
    }
  }
  if {$buffered} continue
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_$vt_tag \
    -buffer_name [string map {[ _ ] _} $name]_port -location [pin_location $bterm]
  lappend port_buffers $name
}
utl::info FLW 613 "port buffers on [llength $port_buffers] ports, listed in cts_port_buffers.txt"
set listing [open $reports/cts_port_buffers.txt w]
puts $listing [join $port_buffers \n]
close $listing
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# Each port that switches must now meet exactly one buffer.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if {![llength $cells] || [llength [lsearch -all -inline -not [lmap cell $cells { is_buffer $cell }] 1]]} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered]} {
  utl::error FLW 615 "[llength $unbuffered] ports without a buffer: [join [lrange $unbuffered 0 9] {, }]"
}

# core clock root
# The mux drives one strong buffer beside it instead of the wire to the middle of the tree.
set mux_output [[$block findInst u_core_clk_mux/u_mux] findITerm Y]
set mux_box [[$mux_output getInst] getBBox]
insert_buffer -net [get_nets [[$mux_output getNet] getName]] -buffer_cell BUFx16f_ASAP7_75t_SL \
  -buffer_name core_clock_root \
  -location [list [ord::dbu_to_microns [$mux_box xMax]] [ord::dbu_to_microns [$mux_box yMin]]]
foreach iterm [[$mux_output getNet] getITerms] {
  if {[$iterm isInputSignal]} { set root_net [[[$iterm getInst] findITerm Y] getNet] }
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# The tree builder moved the ring clock mux 270 um east, next to its registers, and left its select
# inverter at the pin, whose INVx1 then drove the wire with 1.08 ns of slew (top-7). The muxes are
# locked where they stand.
set clock_mux_cells {}
foreach inst [$block getInsts] {
  if {[string match u_*_clk_mux/* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend clock_mux_cells $inst [$inst getLocation]
  }
}

# macros off the tree
# The tree builder puts the SRAMs and the partitions on a macro tree of their own, with the clock gates,
# and then delays whole branches by long buffer chains to balance it against the registers. Their clock
# pins are taken off now. Each SRAM is hung on the register tree once it is built, and each partition
# gets a branch of its own from the root.
set sram_clock_pins {}
set band_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      foreach name {wclk rclk} {
        set iterm [$inst findITerm $name]
        lappend sram_clock_pins $iterm
        $iterm disconnect
      }
    }
    ofdmrx_band {
      set iterm [$inst findITerm core_clk]
      lappend band_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 604 "[llength $sram_clock_pins] SRAM and [llength $band_clock_pins] partition clock pins taken off the tree"

# registers outside the column
# A few registers sit more than 20 um west of the column, beside the partition pins that they drive or
# at the west end (the core reset synchronizer). On the register tree they stretched its H-tree over the whole die, and two of its
# branches crossed band 3 where no horizontal track is free (top-6). Each gets a branch of its own
# from the root, delayed as the partition branches are.
set column_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "ofdmrx_band"} {
    set column_x [expr {max($column_x, [[$inst getBBox] xMax])}]
  }
}
#
# Registers of joint phase estimation that the placer put beside the partition pins (the phase slot and
# valid registers of band 0 and band 2) are moved into the column instead, to the rest of their unit.
# On a branch of their own they arrived up to 53 ps after the mean of the top's registers at SS once
# routed (top-11), and so set the worst shift hold, while their paths into the partitions had over
# 500 ps of slack to spare for the longer wire.
set column_bottom [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $column_x + round(10.0 * $dbu)} { set column_bottom [expr {min($column_bottom, [$box yMin])}] }
}
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match u_joint_phase/* [$inst getName]]} continue
  lassign [$iterm getAvgXY] found x y
  if {$x >= $column_x - round(20.0 * $dbu)} continue
  lassign [$inst getLocation] inst_x inst_y
  $inst setLocation [expr {$column_x + round(2.0 * $dbu)}] [expr {max($inst_y, $column_bottom)}]
  incr moved
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
utl::info FLW 616 "$moved joint phase registers moved into the column"

set outlier_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  if {$x >= $column_x - round(20.0 * $dbu)} continue
  lappend outlier_pins [$inst getName]/[[$iterm getMTerm] getName]
  $iterm disconnect
}
utl::info FLW 610 "[llength $outlier_pins] registers west of the column taken off the tree"

# tree
set_wire_rc -clock -layer M5
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
  -sink_clustering_enable -apply_ndr none

foreach {inst location} $clock_mux_cells {
  if {[$inst getLocation] ne $location} {
    utl::error FLW 612 "[$inst getName] moved from $location to [$inst getLocation] by the tree builder"
  }
}

# SRAM clock pins onto the register tree
# A macro's two clock pins load a leaf as much as 80 registers do, so each macro gets a leaf buffer of
# its own, driven from the parent of the nearest register leaf that no clock gate feeds. Its arrival
# then matches that of the leaves around it.
proc ungated_leaf {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match *clk_mux/u_mux [$inst getName]]} { return 1 }
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}
set leaf_points [dict create]
set gated [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $gated [$net getName]]} continue
  if {![dict exists $leaf_points [$net getName]] && ![ungated_leaf $net]} {
    dict set gated [$net getName] 1
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend leaf_points [$net getName] [list $x $y]
}
foreach {write_clock read_clock} $sram_clock_pins {
  set macro [[$read_clock getInst] getName]
  lassign [$read_clock getAvgXY] found x y
  set best_net ""
  set best_distance 1e18
  dict for {name points} $leaf_points {
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_net $name
      }
    }
  }
  if {$best_net eq ""} {
    utl::error FLW 605 "no ungated leaf of core_clk near $macro"
  }
  set leaf_buffer [[[$block findNet $best_net] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $write_clock connect $parent
  $read_clock connect $parent
  insert_buffer -net [get_nets [$parent getName]] -load_pins [get_pins [list $macro/wclk $macro/rclk]] \
    -buffer_cell [lindex $tree_buffers end] -buffer_name [string map {/ _} $macro]_clock \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  utl::info FLW 606 "$macro clock pins on a leaf of their own beside [$leaf_buffer getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# register tree balance
# The tree builder leaves the top's registers spread over about 150 ps, with the leaves near the root
# early and the clock gates' branches late. Every branch whose sinks are all early gets LVT buffers at
# its top, as high in the tree as the latest sink below allows, until the sinks come within a buffer
# delay of the latest one. Three passes, because a buffer's delay depends on the load it is given.
proc tree_children {net} {
  set children {}
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set output {}
    if {[string match BUF* $master]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
    }
    if {[string match BUF* $master] || [string match ICG* $master]} {
      # The tree builder's dummy loads are buffers with nothing on their output.
      if {[llength $output] && $output ne "NULL"} { lappend children $output }
    } elseif {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
  return [list $children $sinks]
}

proc latest_sink {net} {
  lassign [tree_children $net] children sinks
  set latest -1e9
  foreach pin $sinks {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  foreach child $children {
    set latest [expr {max($latest, [latest_sink $child])}]
  }
  dict set ::latest_sinks [get_full_name $net] $latest
  return $latest
}

# The padding buffer takes the drive of the net's own driver in LVT, so that it meets the same load.
proc padding_master {net} {
  set master [get_property [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]] ref_name]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_} $master -> drive]} { set drive BUFx12f }
  return ${drive}_ASAP7_75t_L
}

proc pad_branch {net target added} {
  global tree_pads
  lassign [tree_children $net] children sinks
  set room [expr {$target - [dict get $::latest_sinks [get_full_name $net]] - $added}]
  set count [expr {int(floor($room / 25.0))}]
  set master [padding_master $net]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net $net -buffer_cell $master -buffer_name clock_balance
  }
  incr tree_pads [expr {max($count, 0)}]
  set added [expr {$added + 25.0 * max($count, 0)}]

  # Registers that share a net with a late clock gate are delayed on their own.
  set early {}
  set least_room 1e9
  foreach pin $sinks {
    set pin_room [expr {$target - [get_property $pin arrival_max_rise] - $added}]
    if {$pin_room >= 25.0} {
      lappend early $pin
      set least_room [expr {min($least_room, $pin_room)}]
    }
  }
  if {[llength $early] && [llength $early] < [llength $sinks] + [llength $children]} {
    set count [expr {int(floor($least_room / 25.0))}]
    for {set index 0} {$index < $count} {incr index} {
      set early_net [get_nets -of_objects [lindex $early 0]]
      if {$index == 0} {
        insert_buffer -net $early_net -load_pins $early -buffer_cell $master -buffer_name clock_balance
      } else {
        insert_buffer -net $early_net -buffer_cell $master -buffer_name clock_balance
      }
    }
    incr tree_pads $count
  }

  foreach child $children {
    pad_branch $child $target $added
  }
}

set tree_root [get_nets [$root_net getName]]
set ::latest_sinks [dict create]
set target [latest_sink $tree_root]
foreach pass {1 2 3} {
  set ::latest_sinks [dict create]
  latest_sink $tree_root
  set tree_pads 0
  pad_branch $tree_root $target 0.0
  estimate_parasitics -placement
  utl::info FLW 609 [format "balance pass %d: %d buffers toward %.1f ps" $pass $tree_pads $target]
}

# partition branches
# Each partition's core_clk pin gets a buffer at the root and a wire of its own, and then enough delay
# ahead of that buffer for the pin to arrive earlier than the mean of the top's registers by the mean
# insertion that the partition's view gives for its own tree, with the allowance of partition_tree_mean.
# The second repair round trims the branches again on the routed tree.
foreach iterm $band_clock_pins {
  $iterm connect $root_net
}
estimate_parasitics -placement
set band_branches [build_branches [get_nets [$root_net getName]] \
  [lmap iterm $band_clock_pins { string cat [[$iterm getInst] getName] /core_clk }]]
repair_clock_nets
estimate_parasitics -placement
delay_branches $band_branches [expr {[register_mean core_clk] - [partition_tree_mean core_clk]}]
if {[llength $outlier_pins]} {
  set register_target [register_mean core_clk]
  foreach pin $outlier_pins {
    [[$block findInst [file dirname $pin]] findITerm [file tail $pin]] connect $root_net
  }
  estimate_parasitics -placement
  set outlier_branches [build_branches [get_nets [$root_net getName]] $outlier_pins]
  repair_clock_nets

  # Each long branch ends in a buffer beside its register, because its wire from the root left
  # 70 ps of slew at the clock pin (top-7, limit 60 ps at TT).
  foreach pin $outlier_pins {
    lassign [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
      -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name [string map {/ _} $pin]_leaf \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  estimate_parasitics -placement
  delay_branches $outlier_branches $register_target
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# scheduled offsets
# Each built row of the offset table gets a leaf of its own. Its sinks leave their leaves for one new
# buffer on the parent of the leaf that held most of them, and delay buffers ahead of that buffer bring
# the sinks' mean arrival to the nominal arrival plus the target. The nominal arrival is the mean of
# every other register and SRAM clock pin, as the offset check takes it.
proc gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

estimate_parasitics -placement
set channel [open $::env(CLOCK_OFFSETS)]
set offset_rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
foreach line $offset_rows {
  if {![regexp {^([^,]*),ofdmrx,([^,]*),([^,]*),([^,]*),built,} $line -> name clock_name patterns target]} continue
  lassign [offset_sinks $clock_name $patterns] sinks others
  if {![llength $sinks]} {
    utl::error FLW 617 "offset $name: $patterns matches no clock pin of $clock_name"
  }

  # the leaf holding most sinks, and one clock gate above them all
  set per_net [dict create]
  set gates {}
  foreach pin $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict incr per_net [$net getName]
    lappend gates [gate_above $net]
  }
  if {[llength [lsort -unique $gates]] != 1} {
    utl::error FLW 618 "offset $name: its sinks sit below different clock gates or muxes: [lsort -unique $gates]"
  }
  set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $per_net] 0]
  set leaf_buffer [[[$block findNet $leaf_net] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set sum_x 0
  set sum_y 0
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $parent
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
                     [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]]
  estimate_parasitics -placement
  insert_buffer -net [get_nets [$parent getName]] -load_pins $sinks -buffer_cell BUFx8_ASAP7_75t_SL \
    -buffer_name offset_$name -location $location
  set offset_buffer [[[sta::sta_to_db_pin [lindex $sinks 0]] getNet] getFirstOutput]
  set offset_input [get_pins [[$offset_buffer getInst] getName]/A]
  estimate_parasitics -placement

  # delay ahead of the leaf, one buffer at a time
  set goal [expr {[mean_arrival $others] + $target}]
  set added 0
  while {[mean_arrival $sinks] < $goal - 10.0 && $added < 16} {
    insert_buffer -net [get_nets -of_objects $offset_input] -load_pins $offset_input \
      -buffer_cell BUFx4_ASAP7_75t_L -buffer_name offset_${name}_delay -location $location
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 619 [format "offset %s: %d sinks at %.1f ps mean, nominal %.1f ps, target %+.1f ps, %d delay buffers" \
    $name [llength $sinks] [mean_arrival $sinks] [mean_arrival $others] $target $added]
}
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)

# constraints against the built tree
# The port budgets use at_mean_arrival, which gives each delay a reference pin once the tree exists,
# so the constraints are read again now.
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id msg} {
  utl::error STA $id "$msg (warnings are errors while the constraints are read)"
}
set sdc_failed [catch {read_sdc $::env(STAGE_SDC)} sdc_message]
rename ::sta::sta_warn ""
rename ::sta::sta_warn_lenient ::sta::sta_warn
if {$sdc_failed} {
  utl::error FLW 601 "constraints $::env(STAGE_SDC) rejected after the tree: $sdc_message"
}
estimate_parasitics -placement

# tree report
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
write_clock_summary $reports/cts_clock.txt
puts [exec cat $reports/cts_clock.txt]

# paths that a scheduled offset would serve, before repair
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set read_address [get_pins -of_objects $sram_cells -filter "direction == input && name =~ raddr_in*"]
set read_data [get_pins -of_objects $sram_cells -filter "direction == output"]
report_checks -path_delay max -corner slow -to $read_address -format full_clock_expanded -digits 1 \
  > $reports/cts_read_address.rpt
report_checks -path_delay max -corner slow -through $read_data -format full_clock_expanded -digits 1 \
  > $reports/cts_read_data.rpt
report_checks -path_delay max -corner slow -to [get_cells u_joint_phase/*] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/cts_joint_phase.rpt
report_checks -path_delay min -corner fast -to [get_pins -of_objects $sram_cells -filter "direction == input"] \
  -group_path_count 5 -digits 1 > $reports/cts_sram_hold.rpt

# setup and hold repair
# The fastest Vt is kept out of hold repair, as in the partition.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
set_dont_use $::env(SETUP_REPAIR_CELLS)
set cells_before_hold [dict create]
foreach inst [$block getInsts] { dict set cells_before_hold [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 602 "illegal placement after the tree: $message"
}
global_connect

# hold buffer share
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {![dict exists $cells_before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

# timing summary
estimate_parasitics -placement
set summary [open $reports/cts_summary.txt w]
foreach clock [get_clocks *] {
  puts $summary "clock [get_name $clock] setup slow: [clock_slack $clock slow max]"
  puts $summary "clock [get_name $clock] hold fast: [clock_slack $clock fast min]"
  puts $summary "clock [get_name $clock] hold slow: [clock_slack $clock slow min]"
}
puts $summary [format "cells %d, cell area %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $summary [format "hold repair: %d cells, %.1f um2, %.2f%% of standard-cell area (at most 8%%)" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}]]
close $summary
puts [exec cat $reports/cts_summary.txt]
write_clock_summary $reports/cts_clock_repaired.txt

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt

write_db $::env(STAGE_OUTPUT)
