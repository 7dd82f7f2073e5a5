# Clock tree helpers of the top: partition view insertion, branch delays and the arrival summary

# The insertion of a partition's own tree on one of its clock pins, {min max} in ps, from its slow view
proc view_tree_latency {pin_name} {
  foreach lib $::env(MACRO_LIBS_SLOW) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![string match {*cell ("ofdmrx_band")*} $text] && ![string match {*cell("ofdmrx_band")*} $text]} continue
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { break }
    set end [string first "pin(" $text [expr {$start + 1}]]
    set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set latency {}
    foreach kind {min max} {
      set pattern ${kind}_clock_tree_path
      append pattern {;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)}
      if {![regexp $pattern $section -> value]} {
        utl::error FLW 621 "no ${kind}_clock_tree_path on $pin_name in $lib"
      }
      lappend latency $value
    }
    return $latency
  }
  utl::error FLW 622 "no ofdmrx_band view with a $pin_name pin among $::env(MACRO_LIBS_SLOW)"
}

# The view gives the partition's own tree as one figure at its pin, written with a sharper edge there
# than the top's wire leaves. Flat timing of top-12 (the sign-off SPEF of both levels, SS) found each
# partition's registers 19 to 25 ps later than the view's mean (21 ps on average), so every target for
# a partition's clock pin takes the view's mean and that allowance.
set ::partition_tree_allowance 21.0

# In shift, the partitions' scan_clk pins are set this far ahead of balance (see shift_top.tcl).
set ::scan_lead 40.0

proc partition_tree_mean {pin_name} {
  lassign [view_tree_latency $pin_name] inside_min inside_max
  return [expr {($inside_min + $inside_max) / 2.0 + $::partition_tree_allowance}]
}

# Sinks of built offsets, as glob patterns of clock pins
proc offset_sink_patterns {} {
  set patterns {}
  set channel [open $::env(CLOCK_OFFSETS)]
  foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[regexp {^([^,]*),ofdmrx,([^,]*),([^,]*),([^,]*),built,} $line -> name clock sinks target]} {
      lappend patterns {*}$sinks
    }
  }
  close $channel
  return $patterns
}

# Register clock pins of a clock that match an offset's patterns, and the others, clock gates and
# partitions left out
proc offset_sinks {clock_name patterns} {
  set sinks {}
  set others {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell eq "ofdmrx_band"} continue
    set pin_name [string map {\\/ /} [get_full_name $pin]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} { set matched 1 }
    }
    if {$matched} { lappend sinks $pin } else { lappend others $pin }
  }
  return [list $sinks $others]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

proc write_clock_summary {path} {
  set summary [open $path w]
  set offsets [offset_sink_patterns]
  set sinks [dict create top {} sram {} offset {}]
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell eq "ofdmrx_band"} continue
    set name [string map {\\/ /} [get_full_name $pin]]
    set group [expr {$cell eq "fakeregfile_128x64" ? "sram" : "top"}]
    foreach pattern $offsets {
      if {[string match $pattern $name]} { set group offset }
    }
    dict lappend sinks $group [get_property $pin arrival_max_rise]
  }

  # The hierarchy's earliest and latest register, offsets left out
  set arrivals [concat [dict get $sinks top] [dict get $sinks sram]]
  foreach {group label} {top "top registers" sram "SRAM clock pins" offset "offset sinks"} {
    set times [lsort -real [dict get $sinks $group]]
    if {![llength $times]} continue
    puts $summary [format "core_clk %-16s %5d, %.1f to %.1f ps (mean %.1f)" $label [llength $times] \
      [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  lassign [view_tree_latency core_clk] inside_min inside_max
  set pin_times {}
  foreach band {0 1 2 3} {
    set arrival [get_property [get_pins u_band$band/core_clk] arrival_max_rise]
    lappend pin_times $arrival
    lappend arrivals [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]
    puts $summary [format "core_clk u_band%d pin %.1f ps, its registers %.1f to %.1f ps" $band $arrival \
      [expr {$arrival + $inside_min}] [expr {$arrival + $inside_max}]]
  }
  set arrivals [lsort -real $arrivals]
  set all_latest [tcl::mathfunc::max [lindex $arrivals end] {*}[dict get $sinks offset]]
  puts $summary [format "core_clk block pin to partition pins %.1f to %.1f ps (nominal at most 200)" \
    [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times]]
  puts $summary [format "core_clk insertion %.1f ps with offsets (at most 600), skew %.1f ps without them (at most 100)" \
    $all_latest [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

  set times [lsort -real [lmap pin [all_registers -clock [get_clocks ring_clk] -clock_pins] {
    get_property $pin arrival_max_rise
  }]]
  puts $summary [format "ring_clk registers %d, %.1f to %.1f ps" [llength $times] [lindex $times 0] [lindex $times end]]
  foreach band {0 1 2 3} {
    puts $summary [format "smp_clk%d u_band%d pin %.1f ps" $band $band \
      [get_property [get_pins u_band$band/smp_clk] arrival_max_rise]]
  }
  close $summary
}

# A branch of its own from the root net to each pin, its buffer placed at the root's driver, as a dict
# of pin and branch buffer
proc build_branches {root pins} {
  set branches [dict create]
  set location [lrange [[[[ord::get_db_block] findNet [get_full_name $root]] getFirstOutput] getAvgXY] 1 2]
  foreach pin $pins {
    insert_buffer -net $root -load_pins [get_pins $pin] -buffer_cell BUFx12f_ASAP7_75t_SL \
      -buffer_name [string map {/ _} $pin] \
      -location [lmap value $location { ord::dbu_to_microns $value }]
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    dict set branches $pin [get_full_name [get_cells -of_objects $driver]]
  }
  return $branches
}

# Delay ahead of each branch buffer until its pin arrives at the target. The first round inserts half
# the estimated count, and the delay that it adds gives the step for the rounds after it, because the
# delay of a buffer in the chain is only known once it is there.
proc delay_branches {branches target} {
  set step 20.0
  foreach {round share} {1 0.5 2 1.0 3 1.0} {
    set counts [dict create]
    set before [dict create]
    dict for {pin buffer} $branches {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      dict set before $pin $arrival
      set count [expr {int(floor($share * ($target - $arrival) / $step + ($round == 3 ? 0.5 : 0.0)))}]
      for {set index 0} {$index < $count} {incr index} {
        set input [get_pins $buffer/A]
        insert_buffer -net [get_nets -of_objects $input] -load_pins $input -buffer_cell BUFx4_ASAP7_75t_L \
          -buffer_name [string map {/ _} $pin]_delay
      }
      dict set counts $pin [expr {max($count, 0)}]
    }
    estimate_parasitics -placement
    set added 0.0
    set inserted 0
    dict for {pin count} $counts {
      if {$count == 0} continue
      set added [expr {$added + [get_property [get_pins $pin] arrival_max_rise] - [dict get $before $pin]}]
      incr inserted $count
    }
    if {$inserted > 0} { set step [expr {$added / $inserted}] }
  }
  dict for {pin buffer} $branches {
    utl::info FLW 608 [format "%s at %.1f ps, target %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise] $target]
  }
}

# Mean arrival of the registers that a clock reaches at the top, partitions and clock gates left out
proc register_mean {clock} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell eq "ofdmrx_band"} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Mean arrival of the top's registers and SRAM clock pins on a clock, clock gates, partitions and the
# sinks of built offsets left out, as the flat clock check takes its nominal
proc top_register_mean {clock} {
  set offsets [offset_sink_patterns]
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell eq "ofdmrx_band"} continue
    set name [string map {\\/ /} [get_full_name $pin]]
    set offset 0
    foreach pattern $offsets {
      if {[string match $pattern $name]} { set offset 1 }
    }
    if {!$offset} { lappend times [get_property $pin arrival_max_rise] }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A buffer taken out of a chain: its loads move to its input net, whose name is returned.
proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getInst] getName] eq [$inst getName]} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return [$input_net getName]
}

# Partition branches on the routed tree
# The tree stage sets each partition's clock pin at placement estimates. Routed, a branch's wire can
# come out far slower: in top-12 the wire that crosses band 2 to its pin (about 130 um over the
# partition, where no buffer can stand) read 4.5 kohm and 20 fF, and band 2's registers arrived 55 ps
# after the estimate. On the extracted wires, each branch's LVT delay buffers (about 25 ps each at SS)
# are taken out or added until the pin is within half a buffer of its target, and then LVT delay
# buffers become SLVT ones (about 8 ps less each) while the pin is more than 4 ps late. Returns the
# nets to route again.
proc trim_partition_branches {pin_name target} {
  set block [ord::get_db_block]
  set inside [partition_tree_mean $pin_name]
  set slvt [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set nets {}
  foreach band {0 1 2 3} {
    set pin [get_pins u_band$band/$pin_name]
    set prefix u_band${band}_${pin_name}
    set branch [[[[$block findInst u_band$band] findITerm $pin_name] getNet] getFirstOutput]
    # the branch buffer is the first cell named after the pin, walking back from the pin
    set branch_inst [$branch getInst]
    while {![regexp "^${prefix}\\d+\$" [$branch_inst getName]]} {
      set upstream [[[$branch_inst findITerm A] getNet] getFirstOutput]
      if {$upstream eq "NULL"} { utl::error FLW 623 "no branch buffer found ahead of u_band$band/$pin_name" }
      set branch_inst [$upstream getInst]
    }
    set before [expr {[get_property $pin arrival_max_rise] + $inside - $target}]
    set removed 0
    set added 0
    set swapped 0
    for {set step 0} {$step < 12} {incr step} {
      set late [expr {[get_property $pin arrival_max_rise] + $inside - $target}]
      # the delay chain, from the branch buffer back toward the root
      set chain {}
      set driver [[[$branch_inst findITerm A] getNet] getFirstOutput]
      while {$driver ne "NULL" && [string match ${prefix}_delay* [[$driver getInst] getName]]} {
        lappend chain [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      set delay_cells [lmap inst $chain {
        if {[[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"} continue
        set inst
      }]
      # The buffer next to the branch buffer goes first, so that the net it leaves is a short one
      # beside the root and not the root net itself.
      if {$late > 12.5 && [llength $chain]} {
        lappend nets [bypass_buffer [lindex $chain 0]]
        incr removed
      } elseif {$late < -12.5 && $added < 4} {
        set input [get_pins [$branch_inst getName]/A]
        lappend nets [[[$branch_inst findITerm A] getNet] getName]
        insert_buffer -net [get_nets -of_objects $input] -load_pins $input -buffer_cell BUFx4_ASAP7_75t_L \
          -buffer_name ${prefix}_delay
        lappend nets [[[$branch_inst findITerm A] getNet] getName]
        incr added
      } elseif {$late > 4.0 && [llength $delay_cells]} {
        [lindex $delay_cells 0] swapMaster $slvt
        incr swapped
      } else {
        break
      }
    }
    utl::info FLW 624 [format "u_band%d/%s: %+.1f ps from target %.1f ps before, %+.1f ps after (%d delay buffers out, %d in, %d to SLVT)" \
      $band $pin_name $before $target [expr {[get_property $pin arrival_max_rise] + $inside - $target}] $removed $added $swapped]
  }
  # a net that a later step took out again is not returned
  return [lmap name [lsort -unique $nets] { if {[$block findNet $name] eq "NULL"} continue; set name }]
}
