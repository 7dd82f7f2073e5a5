# Detailed route of a repair round, with a second pass over the nets of any marker left

proc route_markers {report} {
  if {![file exists $report]} { return 0 }
  return [regexp -all -line {^\s*violation type} [exec cat $report]]
}

# A short between a top wire and a partition's obstruction came back in every iteration of the router
# in top-13 and again in the clean run: net6371 took an M7 track 41 nm inside band 3's M6 obstruction,
# in the 1.08 um margin that the partition leaves along its outline, and each via that it dropped from
# that track to M6 sat inside the obstruction. For the second pass, every such marker gets a strip of
# via obstructions on the two cut layers around its layer, 0.3 um wide across the obstruction's edge and
# 20 um long, clear of the partition's pins and of the power grid, so that the wire leaves the margin
# before it changes layer.
proc guard_partition_shorts {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set guards {}
  set pattern {violation type: Short\s+srcs:([^\n]*)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern [exec cat $report]] {
    if {![regexp {inst:(\S+)} $sources -> inst_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
    set layer [$tech findLayer $layer_name]

    # the obstruction's edge that the marker reaches
    lassign [$inst getLocation] origin_x origin_y
    set marker [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    set edge {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[$obstruction getTechLayer] ne $layer} continue
      set ox1 [expr {[$obstruction xMin] + $origin_x}]
      set ox2 [expr {[$obstruction xMax] + $origin_x}]
      set oy1 [expr {[$obstruction yMin] + $origin_y}]
      set oy2 [expr {[$obstruction yMax] + $origin_y}]
      lassign $marker mx1 my1 mx2 my2
      if {$mx1 >= $ox1 && $mx2 == $ox2} { set edge [list x $ox2] }
      if {$mx1 == $ox1 && $mx2 <= $ox2} { set edge [list x $ox1] }
      if {$my1 >= $oy1 && $my2 == $oy2} { set edge [list y $oy2] }
      if {$my1 == $oy1 && $my2 <= $oy2} { set edge [list y $oy1] }
    }
    if {$edge eq ""} continue
    lassign $edge axis position
    set half_width [expr {round(0.15 * $dbu)}]
    set half_length [expr {round(10.0 * $dbu)}]
    if {$axis eq "x"} {
      set centre [expr {([lindex $marker 1] + [lindex $marker 3]) / 2}]
      set box [list [expr {$position - $half_width}] [expr {$centre - $half_length}] \
        [expr {$position + $half_width}] [expr {$centre + $half_length}]]
    } else {
      set centre [expr {([lindex $marker 0] + [lindex $marker 2]) / 2}]
      set box [list [expr {$centre - $half_length}] [expr {$position - $half_width}] \
        [expr {$centre + $half_length}] [expr {$position + $half_width}]]
    }

    # partition pins and power shapes that the strip must leave alone
    set shapes {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend shapes [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
            [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
        }
      }
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {!([$shape isVia] || [$shape getTechLayer] in [list $layer [$layer getUpperLayer] [$layer getLowerLayer]])} continue
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set clear 1
    foreach shape $shapes {
      lassign $shape sx1 sy1 sx2 sy2
      if {$sx1 < [lindex $box 2] && $sx2 > [lindex $box 0] && $sy1 < [lindex $box 3] && $sy2 > [lindex $box 1]} {
        set clear 0
      }
    }
    if {!$clear} {
      utl::warn FLW 907 "no guard beside $inst_name at ([format %.3f $x1], [format %.3f $y1]): a pin or the power grid is in the way"
      continue
    }
    foreach cut [list [$layer getUpperLayer] [$layer getLowerLayer]] {
      if {$cut eq "NULL"} continue
      lappend guards [odb::dbObstruction_create $block $cut {*}$box]
    }
    utl::info FLW 906 "via guard beside $inst_name at ([format %.3f $x1], [format %.3f $y1]) on $layer_name for the second pass"
  }
  return $guards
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
  set guards [guard_partition_shorts $report]
  utl::warn FLW 905 "$markers detailed route markers after the first pass; $nets nets in them are routed again"
  file rename -force $report [file rootname $report]_first.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
  return [route_markers $report]
}
