# ECO database: the edited 1.0 database with the changed nets' new wiring

read_db $::env(STAGE_INPUT)

if {[catch {check_placement -verbose} message]} {
  utl::error FLW 1121 "illegal placement in the ECO database: $message"
}

# the same cells and nets as the edit, and no net left without wires
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 1122 "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
utl::info FLW 1123 "[llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# design rules round the changed nets
# The router does not hold corner spacing against the held nets' special wiring (two markers on the
# first partition trial). The nets that it moved count as changed, and markers between unchanged nets
# alone come from the box's edge.
set changed {}
foreach list_file [list $::env(ECO_NETS) $::env(ECO_EXTRA_NETS) $::env(ECO_MOVED_NETS)] {
  set channel [open $list_file]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} { lappend changed $name }
  }
  close $channel
}
set box_x0 1e12
set box_y0 1e12
set box_x1 -1e12
set box_y1 -1e12
# The box spans every pin of the changed nets, so it holds their wires.
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set box_x0 [expr {min($box_x0, [$box xMin])}]
    set box_y0 [expr {min($box_y0, [$box yMin])}]
    set box_x1 [expr {max($box_x1, [$box xMax])}]
    set box_y1 [expr {max($box_y1, [$box yMax])}]
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set report [file rootname [file rootname $::env(STAGE_OUTPUT)]]_drc.rpt
# An edit that changes no net (a swap between flavours of one footprint) has no wiring to check here;
# the sign-off run's design rule check reads the streamed layout.
if {[llength $changed] == 0} {
  utl::info FLW 1126 "no changed net: the edit moved no wire, so there is no routing to check here"
  set channel [open $::env(ECO_BLOCKAGES_OUT) w]
  close $channel
} else {
  drt::check_drc -box [list [expr {int($box_x0) - $margin}] [expr {int($box_y0) - $margin}] \
    [expr {int($box_x1) + $margin}] [expr {int($box_y1) + $margin}]] -output_file $report -marker_name eco
  # Each marker on a changed net becomes a blockage 30 nm round the marker for the next round.
  set blockages {}
  set markers 0
  set channel [open $report]
  set nets {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} continue
    if {![llength [lmap name $nets {expr {$name in $changed ? 1 : [continue]}}]]} continue
    incr markers
    lappend blockages [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x0 - 0.03}] [expr {$y0 - 0.03}] \
      [expr {$x1 + 0.03}] [expr {$y1 + 0.03}]]
  }
  close $channel
  set channel [open $::env(ECO_BLOCKAGES_OUT) w]
  puts -nonewline $channel [join $blockages \n]
  close $channel
  # ECO_MARKERS_ALLOWED lets a known count of markers through to the sign-off run, where routing
  # fails on them and the miss is listed; one more than that stops the stage.
  set allowed [expr {[info exists ::env(ECO_MARKERS_ALLOWED)] ? $::env(ECO_MARKERS_ALLOWED) : 0}]
  if {$markers > $allowed} {
    utl::error FLW 1124 "$markers design rule markers on changed nets, $allowed allowed ($report)"
  } elseif {$markers > 0} {
    utl::warn FLW 1127 "$markers design rule markers on changed nets, as many as the $allowed allowed ($report)"
  } else {
    utl::info FLW 1125 "no design rule marker on the [llength $changed] changed nets"
  }
}

set output_base [file rootname [file rootname $::env(STAGE_OUTPUT)]]
write_def $output_base.def
write_verilog $output_base.v
write_db $::env(STAGE_OUTPUT)
