# Release 1.1 offset trim of the routed top: one delay buffer ahead of the joint phase offset's leaf
#
# The 1.0 offset sinks arrive 6.4 to 13.3 ps short of their +75 ps target flat. The buffer goes on the
# net into the leaf buffer, so every sink moves by the same delay. Its size is picked by the delay it
# adds under placement estimates, taken before and after on the same model, which is what the routed
# net will add within a picosecond or two, since both nets are a few microns long.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# offset sinks and their leaf
set channel [open $::env(CLOCK_OFFSETS)]
set offset_rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set patterns {}
foreach line $offset_rows {
  if {[regexp "^$::env(TRIM_OFFSET),ofdmrx,core_clk,(\[^,\]*),(\[^,\]*),built," $line -> patterns target]} break
}
if {$patterns eq ""} { utl::error FLW 1130 "no built offset row $::env(TRIM_OFFSET) in $::env(CLOCK_OFFSETS)" }
set sinks {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set pin_name [string map {\\/ /} [get_full_name $pin]]
  foreach pattern $patterns {
    if {[string match $pattern $pin_name]} { lappend sinks $pin }
  }
}
set leaf_nets [lsort -unique [lmap pin $sinks {[[sta::sta_to_db_pin $pin] getNet] getName}]]
if {[llength $leaf_nets] != 1} { utl::error FLW 1131 "offset sinks on [llength $leaf_nets] nets: $leaf_nets" }
set leaf_buffer [[[$block findNet [lindex $leaf_nets 0]] getFirstOutput] getInst]
if {![string match offset_$::env(TRIM_OFFSET)* [$leaf_buffer getName]]} {
  utl::error FLW 1132 "the sinks' leaf is driven by [$leaf_buffer getName], not the offset buffer"
}
set leaf_input [$leaf_buffer findITerm A]
set input_net [$leaf_input getNet]

proc sink_arrivals {sinks} {
  lmap pin $sinks {get_property $pin arrival_max_rise}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# candidates
# Each size is tried in place of the one before, and the whole move of every sink is measured.
estimate_parasitics -placement
set before [sink_arrivals $sinks]
lassign [$leaf_input getAvgXY] found x y
set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
insert_buffer -net [get_nets [$input_net getName]] -load_pins [get_pins [$leaf_buffer getName]/A] \
  -buffer_cell [lindex $::env(TRIM_CELLS) 0] -buffer_name offset_$::env(TRIM_OFFSET)_trim -location $location
set trim [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
set trim [$trim getInst]
set best ""
set best_error 1e9
foreach cell $::env(TRIM_CELLS) {
  replace_cell [get_cells [$trim getName]] $cell
  estimate_parasitics -placement
  set moves [lmap after [sink_arrivals $sinks] was $before {expr {$after - $was}}]
  set delay [mean $moves]
  set spread [expr {[tcl::mathfunc::max {*}$moves] - [tcl::mathfunc::min {*}$moves]}]
  utl::info FLW 1133 [format "%s adds %.1f ps (spread %.2f ps)" $cell $delay $spread]
  if {$delay < $::env(TRIM_MIN_PS) || $delay > $::env(TRIM_MAX_PS)} continue
  set error [expr {abs($delay - $::env(TRIM_PS))}]
  if {$error < $best_error} {
    set best $cell
    set best_error $error
  }
}
if {$best eq ""} {
  utl::error FLW 1134 "no cell of $::env(TRIM_CELLS) adds $::env(TRIM_MIN_PS) to $::env(TRIM_MAX_PS) ps"
}
replace_cell [get_cells [$trim getName]] $best
estimate_parasitics -placement
utl::info FLW 1135 [format "trim %s, %s: sinks move by %.1f ps" [$trim getName] $best \
  [mean [lmap after [sink_arrivals $sinks] was $before {expr {$after - $was}}]]]

# legalization, with the fillers round the buffer taken out
set removed_fill [eco_make_room [list $trim] 1500]
eco_legalize [list $trim]
utl::info FLW 1108 "$removed_fill fillers taken out for the trim buffer"

eco_write [list [$input_net getName] [[[$trim findITerm Y] getNet] getName]]
