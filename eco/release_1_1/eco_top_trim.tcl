# Release 1.1 offset trim of the routed top: one threshold-voltage swap on the joint phase offset's chain
#
# The 1.0 offset sinks arrive 6.4 to 13.3 ps short of their +75 ps target flat. A buffer added ahead of
# the leaf buffer was tried first: the smallest one added 16.1 ps under placement estimates, at the
# top of the 3.3 to 16.4 ps window. A swap between threshold-voltage flavours of one buffer of the
# chain adds less, keeps every cell and wire where it is, and moves every sink by the same delay.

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

proc sink_arrivals {sinks} {
  lmap pin $sinks {get_property $pin arrival_max_rise}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# candidates
# Each buffer of the offset's chain (the leaf and the delay buffers that drive only it) is tried in
# each threshold-voltage flavour of its own size. The flavours share footprint and pins, so a swap
# moves no cell and no wire, and every sink moves by the same delay. Each swap is measured alone, on
# the same placement estimate, against the arrivals before it. Under the 1.0 top's estimate, the leaf
# BUFx8 in SLVT added 7.3 ps as LVT and 19.6 ps as RVT; each BUFx4 of the delay chain, 7.7 to 7.9 ps
# as RVT.
estimate_parasitics -placement
set before [sink_arrivals $sinks]
set chain [list $leaf_buffer]
set inst $leaf_buffer
while {1} {
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
  set inst [$driver getInst]
  if {![string match offset_$::env(TRIM_OFFSET)* [$inst getName]]} break
  lappend chain $inst
}

proc flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt]} { return {} }
  set found {}
  foreach other {L R SL} {
    if {$other eq $vt} continue
    set candidate [[ord::get_db] findMaster $stem$other]
    if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]
        || [$candidate getHeight] != [$master getHeight]} continue
    if {[llength [get_lib_cells -quiet */$stem$other]] == 0} continue
    lappend found $stem$other
  }
  return $found
}

set best ""
set best_error 1e9
foreach inst $chain {
  set original [[$inst getMaster] getName]
  foreach cell [flavours [$inst getMaster]] {
    replace_cell [get_cells [$inst getName]] $cell
    estimate_parasitics -placement
    set moves [lmap after [sink_arrivals $sinks] was $before {expr {$after - $was}}]
    set delay [mean $moves]
    set spread [expr {[tcl::mathfunc::max {*}$moves] - [tcl::mathfunc::min {*}$moves]}]
    utl::info FLW 1133 [format "%s %s to %s adds %.1f ps (spread %.2f ps)" [$inst getName] $original $cell \
      $delay $spread]
    if {$delay >= $::env(TRIM_MIN_PS) && $delay <= $::env(TRIM_MAX_PS)} {
      set error [expr {abs($delay - $::env(TRIM_PS))}]
      if {$error < $best_error} {
        set best [list $inst $original $cell]
        set best_error $error
      }
    }
  }
  replace_cell [get_cells [$inst getName]] $original
  # the leaf itself first; a buffer ahead of it only if no flavour of the leaf fits
  if {$best ne ""} break
}
if {$best eq ""} {
  utl::error FLW 1134 "no flavour swap on the offset chain adds $::env(TRIM_MIN_PS) to $::env(TRIM_MAX_PS) ps"
}
lassign $best trim original cell
replace_cell [get_cells [$trim getName]] $cell
estimate_parasitics -placement
utl::info FLW 1135 [format "trim %s, %s to %s: sinks move by %.1f ps" [$trim getName] $original $cell \
  [mean [lmap after [sink_arrivals $sinks] was $before {expr {$after - $was}}]]]
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 1106 "illegal placement after the trim: $message"
}

# no net changes, so none is routed again
eco_write {}
