# Detailed route of a repair round, with a second pass over the nets of any marker left

proc route_markers {report} {
  if {![file exists $report]} { return 0 }
  return [regexp -all -line {^\s*violation type} [exec cat $report]]
}

# Returns the markers left. If the first pass leaves any, the wires of every net named in them are
# taken out and the router runs once more from the guides in the database, with the first pass's
# report kept beside the final one. top-13's first repair round left one short between a new wire and
# band 3's M6 obstruction at the partition's east edge after 64 iterations.
# An incremental route can stop with DRT-1231, a pin without an access point, on a cell that the round
# did not touch (top-28's second round, at the scan enable of a pilot register). The wires of every net
# on that cell are then taken out and the route is run again, once.
proc detail_route_round {report} {
  set block [ord::get_db_block]
  file delete -force $report [file rootname $report]_first.rpt
  if {[catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
    # the error's text is in the stage log, beside the stage's output
    set stage [file rootname [file rootname [file tail $::env(STAGE_OUTPUT)]]]
    set log [file join [file dirname $::env(STAGE_OUTPUT)] logs $stage.log]
    set text [expr {[file exists $log] ? [exec cat $log] : ""}]
    if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> inst_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error $message }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::warn FLW 906 "detailed route stopped ($message); the nets of $inst_name are routed again"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  set markers [route_markers $report]
  if {$markers == 0} { return 0 }
  set nets 0
  foreach entry [lsort -unique [regexp -all -inline {net:[^\s]+} [exec cat $report]]] {
    set net [$block findNet [string range $entry 4 end]]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  if {$nets == 0} { return $markers }
  utl::warn FLW 905 "$markers detailed route markers after the first pass; $nets nets in them are routed again"
  file rename -force $report [file rootname $report]_first.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  return [route_markers $report]
}
