# Detailed route of a repair round, with a second pass over the nets of any marker left

proc route_markers {report} {
  if {![file exists $report]} { return 0 }
  return [regexp -all -line {^\s*violation type} [exec cat $report]]
}

# Returns the markers left. If the first pass leaves any, the wires of every net named in them are
# taken out and the router runs once more from the guides in the database, with the first pass's
# report kept beside the final one. top-13's first repair round left one short between a new wire and
# band 3's M6 obstruction at the partition's east edge after 64 iterations.
proc detail_route_round {report} {
  set block [ord::get_db_block]
  file delete -force $report [file rootname $report]_first.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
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
