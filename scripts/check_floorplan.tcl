# Floorplan, pin, macro, scan and routing-layer targets on a placed database

source [file join [file dirname [info script]] floorplan_targets.tcl]

set failures 0
set items 0

# CHECK_LISTED names items that stand in signoff/pending as misses. Such an item is still judged and
# printed as MISS, and one that passes fails, so that its row is removed.
set listed [expr {[info exists ::env(CHECK_LISTED)] ? [split $::env(CHECK_LISTED) ","] : {}}]
set misses 0

proc result {verdict item figure} {
  global failures items listed misses
  incr items
  if {$item in $listed} {
    if {$verdict eq "PASS" || $verdict eq "N/A"} {
      set verdict FAIL
      set figure "$figure; listed as a miss in signoff/pending, whose row must go"
      incr failures
    } else {
      set verdict MISS
      incr misses
    }
  } elseif {$verdict ne "PASS" && $verdict ne "N/A"} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s  %-24s %s" $verdict $item $figure]
}

# Each check body ends in a list of verdict and figure. A body that stops with an error fails its item.
proc check {item body} {
  set code [catch {uplevel #0 $body} outcome]
  if {$code == 1} {
    result FAIL $item "could not run: [lindex [split $outcome \n] 0]"
  } elseif {[llength $outcome] != 2} {
    result FAIL $item "check gave no verdict"
  } else {
    result [lindex $outcome 0] $item [lindex $outcome 1]
  }
}

proc verdict {condition} {
  return [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}]
}

proc some {names {count 4}} {
  set shown [join [lrange $names 0 [expr {$count - 1}]] ", "]
  if {[llength $names] > $count} {
    append shown " and [expr {[llength $names] - $count}] more"
  }
  return $shown
}

proc finish {} {
  global failures items design misses
  puts [format "check_floorplan %s: %d items, %d failed, %d listed misses" $design $items $failures $misses]
  exit [expr {$failures > 0 ? 1 : 0}]
}

# database
foreach name {CHECK_DESIGN CHECK_PLACED} {
  if {![info exists ::env($name)]} {
    set design unknown
    result FAIL setup "$name is not set"
    finish
  }
}
set design $::env(CHECK_DESIGN)
if {![dict exists $targets $design]} {
  result FAIL setup "no targets for design $design"
  finish
}
set goal [dict get $targets $design]
if {[catch {read_db $::env(CHECK_PLACED)} message]} {
  result FAIL database "cannot read $::env(CHECK_PLACED): $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $design} {
  result FAIL database "$::env(CHECK_PLACED) holds [$block getName], not $design"
  finish
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box_area {box} { return [expr {([um [$box xMax]] - [um [$box xMin]]) * ([um [$box yMax]] - [um [$box yMin]])}] }
proc level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} { error "no layer $layer_name" }
  return [$layer getRoutingLevel]
}
proc layer_name {routing_level} {
  foreach layer [$::tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $routing_level} { return [$layer getName] }
  }
  return "level $routing_level"
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "check_floorplan $design on $::env(CHECK_PLACED)"

# flow settings
proc setting {name} {
  if {![info exists ::env($name)]} { error "flow setting $name is not in the environment" }
  return $::env($name)
}
check "setting routing layer" {
  set value [setting TOP_ROUTING_LAYER]
  list [verdict {$value eq [dict get $goal signal_layer]}] "TOP_ROUTING_LAYER $value (target [dict get $goal signal_layer])"
}
if {[dict exists $goal core_utilization]} {
  check "setting utilization" {
    set value [setting CORE_UTILIZATION]
    list [verdict {abs($value - [dict get $goal core_utilization]) < 1e-6}] \
      "CORE_UTILIZATION $value (target [dict get $goal core_utilization])"
  }
}
if {[dict exists $goal channel_max]} {
  check "setting channel" {
    set value [setting CHANNEL_WIDTH]
    list [verdict {$value <= [dict get $goal channel_max]}] \
      "CHANNEL_WIDTH $value um (at most [dict get $goal channel_max] um)"
  }
}

# outline
check "die rectangular" {
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set corner [list [$point x] [$point y]]
    if {$corner ni $corners} { lappend corners $corner }
  }
  set on_box 1
  foreach corner $corners {
    lassign $corner x y
    if {$x != [$die xMin] && $x != [$die xMax] || $y != [$die yMin] && $y != [$die yMax]} { set on_box 0 }
  }
  list [verdict {[llength $corners] == 4 && $on_box && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "%d corners, %.3f x %.3f um from the origin" [llength $corners] $die_width $die_height]
}
if {[dict exists $goal die_um]} {
  check "die outline" {
    lassign [dict get $goal die_um] width height
    list [verdict {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}] \
      [format "%.3f x %.3f um, fixed at %.3f x %.3f um" $die_width $die_height $width $height]
  }
}

# utilization
# Utilization counts standard cells without taps against the rows, which leave out the keep-out and
# the macro halos. At the partition's floorplan the scan flops are already in (the scan stage's
# database), because the core was sized for them.
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [matches [$master getName] $::tap_masters]} continue
    set area [expr {$area + [box_area [$inst getBBox]]}]
  }
  return $area
}
proc row_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set area [expr {$area + [box_area [$row getBBox]]}]
  }
  return $area
}
if {[dict exists $goal core_utilization]} {
  check "utilization floorplan" {
    set path [setting CHECK_FLOORPLAN]
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $path
    set floorplan [[$floorplan_db getChip] getBlock]
    set core [$floorplan getCoreArea]
    set value [expr {[cell_area $floorplan] / [box_area $core]}]
    set target [dict get $goal core_utilization]
    set tolerance [dict get $goal utilization_tolerance]
    odb::dbDatabase_destroy $floorplan_db
    list [verdict {abs($value - $target) <= $tolerance}] \
      [format "%.1f%% of the core in [file tail $path] (target %.0f +- %.0f%%)" \
        [expr {100 * $value}] [expr {100 * $target}] [expr {100 * $tolerance}]]
  }
}
check "utilization placed" {
  set rows [row_area $block]
  if {$rows <= 0} { error "the database has no rows" }
  set value [expr {[cell_area $block] / $rows}]
  set density [setting PLACE_DENSITY]
  list [verdict {$value <= $density}] \
    [format "%.1f%% of %.0f um2 of rows (at most the placement density %.0f%%)" \
      [expr {100 * $value}] $rows [expr {100 * $density}]]
}

# pin sides
proc pin_edge {bterm} {
  global die
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} { return unplaced }
  set edges {}
  foreach box $boxes {
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] == 1} { return $edges }
  if {![llength $edges]} { return inside }
  return corner
}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports $bterm }
}
set pin_sides [dict get $goal pin_sides]
set side_ports [dict create]
set misplaced [dict create]
set unmatched {}
foreach bterm $signal_ports {
  set name [$bterm getName]
  set wanted ""
  foreach {side patterns} $pin_sides {
    if {[matches $name $patterns]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
    continue
  }
  dict lappend side_ports $wanted $name
  set edge [pin_edge $bterm]
  if {$edge ne $wanted} { dict lappend misplaced $wanted "$name ($edge)" }
}
check "pins with a side" {
  list [verdict {[llength $signal_ports] > 0 && ![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "no side for [some $unmatched]" : "[llength $signal_ports] signal ports, each has a side"}]
}
foreach {side patterns} $pin_sides {
  check "pins $side" {
    set ports [expr {[dict exists $side_ports $side] ? [dict get $side_ports $side] : {}}]
    set wrong [expr {[dict exists $misplaced $side] ? [dict get $misplaced $side] : {}}]
    list [verdict {[llength $ports] > 0 && ![llength $wrong]}] [expr {[llength $wrong] ? \
      "[llength $wrong] of [llength $ports] ports off the $side edge: [some $wrong]" : \
      "[llength $ports] ports on the $side edge ([expr {$patterns eq "*" ? "every other port" : $patterns}])"}]
  }
}

# routing layers
# Shapes are collected once as {routing level, box, kind, net}: routed wires and their vias,
# global-route guides, special wires and pins.
set signal_level [level [dict get $goal signal_layer]]
set highest_level [level [dict get $goal highest_layer]]
proc via_levels {via} {
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}
set shapes {}
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "power" : "signal"}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set levels [via_levels $via]
        } else {
          set levels [[$shape getTechLayer] getRoutingLevel]
        }
        foreach routing_level $levels { lappend shapes [list $routing_level $box $kind [$net getName]] }
      }
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend shapes [list [[$guide getLayer] getRoutingLevel] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kind [$net getName]]
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set levels [via_levels $via]
      } else {
        set levels [[$sbox getTechLayer] getRoutingLevel]
      }
      foreach routing_level $levels { lappend shapes [list $routing_level $box $kind [$net getName]] }
    }
  }
}
set pin_shapes {}
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "power" : "signal"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_shapes [list [[$box getTechLayer] getRoutingLevel] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $kind [$bterm getName]]
    }
  }
}

check "routing layer setting" {
  set signal_max [$block getMaxRoutingLayer]
  set clock_max [$block getMaxLayerForClock]
  set figure "signal up to [layer_name $signal_max], clock up to [layer_name $clock_max]"
  if {$signal_max < 1 || $clock_max < 1} { set figure "not set in the database ($figure)" }
  list [verdict {$signal_max >= 1 && $clock_max >= 1 && $signal_max <= $signal_level && $clock_max <= $signal_level}] \
    "$figure (at most [dict get $goal signal_layer])"
}
check "signal wires" {
  set above {}
  set count 0
  foreach shape $shapes {
    lassign $shape routing_level box kind net
    if {$kind ne "signal"} continue
    incr count
    if {$routing_level > $signal_level} { lappend above "$net on [layer_name $routing_level]" }
  }
  list [verdict {![llength $above]}] [expr {[llength $above] ? \
    "[llength $above] shapes above [dict get $goal signal_layer]: [some [lsort -unique $above]]" : \
    "$count wire, via and guide shapes, none above [dict get $goal signal_layer]"}]
}
check "signal pins" {
  set above {}
  set count 0
  foreach shape $pin_shapes {
    lassign $shape routing_level box kind port
    if {$kind ne "signal"} continue
    incr count
    if {$routing_level > $signal_level} { lappend above "$port on [layer_name $routing_level]" }
  }
  list [verdict {$count > 0 && ![llength $above]}] [expr {[llength $above] ? \
    "[llength $above] pin shapes above [dict get $goal signal_layer]: [some $above]" : \
    "$count pin shapes, none above [dict get $goal signal_layer]"}]
}
check "highest layer" {
  set above {}
  set count 0
  foreach shape [concat $shapes $pin_shapes] {
    lassign $shape routing_level box kind net
    incr count
    if {$routing_level > $highest_level} { lappend above "$kind $net on [layer_name $routing_level]" }
  }
  list [verdict {![llength $above]}] [expr {[llength $above] ? \
    "[llength $above] shapes above [dict get $goal highest_layer]: [some [lsort -unique $above]]" : \
    "$count wire, via, guide and pin shapes of every net, none above [dict get $goal highest_layer]"}]
}

# keep-out
if {[dict exists $goal keepout_width]} {
  set keepout_x [expr {$die_width * (1.0 - [dict get $goal keepout_width])}]
  set keepout_y [expr {$die_height * [dict get $goal keepout_height]}]
  proc keepout_match {box} {
    global keepout_x keepout_y die_width site_width row_height
    return [expr {abs([um [$box xMin]] - $keepout_x) <= $site_width && [$box yMin] == 0 \
      && abs([um [$box xMax]] - $die_width) < 1e-6 && abs([um [$box yMax]] - $keepout_y) <= $row_height}]
  }
  # Cells and wires are judged against the keep-out less the snapping allowance.
  set inner [list [expr {round(($keepout_x + $site_width) * $dbu)}] 0 [$die xMax] \
    [expr {round(($keepout_y - $row_height) * $dbu)}]]
  proc in_keepout {box} {
    lassign $::inner x0 y0 x1 y1
    lassign $box xmin ymin xmax ymax
    return [expr {$xmax > $x0 && $xmin < $x1 && $ymax > $y0 && $ymin < $y1}]
  }
  set keepout_figure [format "x %.3f to %.3f, y 0 to %.3f um" $keepout_x $die_width $keepout_y]

  check "keep-out blockage" {
    set found {}
    foreach blockage [$block getBlockages] {
      if {[keepout_match [$blockage getBBox]] && ![$blockage isSoft]} { lappend found $blockage }
    }
    list [verdict {[llength $found] > 0}] \
      "[llength $found] hard placement blockage over the keep-out ($keepout_figure)"
  }
  check "keep-out obstructions" {
    set missing {}
    foreach layer_name [dict get $goal keepout_layers] {
      set found 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name && [keepout_match $box]} {
          set found 1
        }
      }
      if {!$found} { lappend missing $layer_name }
    }
    list [verdict {![llength $missing]}] [expr {[llength $missing] ? \
      "no routing blockage over the keep-out on [join $missing {, }]" : \
      "routing blockages on [join [dict get $goal keepout_layers] {, }]"}]
  }
  check "keep-out cells" {
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[in_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { lappend inside [$inst getName] }
    }
    list [verdict {![llength $inside]}] [expr {[llength $inside] ? \
      "[llength $inside] cells inside: [some $inside]" : "no cell inside ($keepout_figure)"}]
  }
  check "keep-out routing" {
    set inside {}
    set keepout_top [level [lindex [dict get $goal keepout_layers] end]]
    foreach shape [concat $shapes $pin_shapes] {
      lassign $shape routing_level box kind net
      if {$kind eq "signal" && $routing_level <= $keepout_top && [in_keepout $box]} {
        lappend inside "$net on [layer_name $routing_level]"
      }
    }
    list [verdict {![llength $inside]}] [expr {[llength $inside] ? \
      "[llength $inside] signal shapes inside: [some [lsort -unique $inside]]" : \
      "no signal wire, guide or pin inside on [lindex [dict get $goal keepout_layers] 0] to [lindex [dict get $goal keepout_layers] end]"}]
  }
}

# partitions
proc fixed {inst} {
  return [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
}
if {[dict exists $goal partition_master]} {
  set partitions [dict create]
  set partition_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $goal partition_master]} continue
    lappend partition_names [$inst getName]
    if {[regexp [dict get $goal partition_pattern] [$inst getName] -> index]} { dict set partitions $index $inst }
  }
  set channel_max [dict get $goal channel_max]

  check "partitions" {
    set orientations {}
    set loose {}
    dict for {index inst} $partitions {
      lappend orientations [$inst getOrient]
      if {![fixed $inst]} { lappend loose [$inst getName] }
    }
    set orientations [lsort -unique $orientations]
    set figure "[llength $partition_names] found, numbered [lsort [dict keys $partitions]], orientation [join $orientations /]"
    if {[llength $loose]} { append figure ", not fixed: [some $loose]" }
    list [verdict {[llength $partition_names] == 4 && [lsort [dict keys $partitions]] eq {0 1 2 3} \
      && [llength $orientations] == 1 && ![llength $loose]}] $figure
  }
  check "partition block" {
    foreach index {0 1 2 3} {
      set box [[dict get $partitions $index] getBBox]
      lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]]] left$index bottom$index right$index
    }
    set rows_aligned [expr {$bottom0 == $bottom1 && $bottom2 == $bottom3 && $bottom2 > $bottom0}]
    set columns_aligned [expr {$left0 == $left2 && $left1 == $left3 && $left1 > $left0}]
    set west_margin [expr {min($left0, $left2)}]
    set south_margin [expr {min($bottom0, $bottom1)}]
    set east_end [expr {max($right1, $right3)}]
    set west_limit [expr {[info exists keepout_x] ? $keepout_x : $die_width / 2.0}]
    list [verdict {$rows_aligned && $columns_aligned && $west_margin <= $channel_max \
      && $south_margin <= $channel_max && $east_end <= $west_limit}] \
      [format "2 x 2 %s, bands 0 and 1 %.2f um from the south edge, %.2f um from the west edge, east end at %.2f um (at most %.2f)" \
        [expr {$rows_aligned && $columns_aligned ? "in order" : "out of order"}] $south_margin $west_margin $east_end $west_limit]
  }
  check "channels" {
    set gaps {}
    foreach {name first second axis} {
      "band 0 to 1" 0 1 x  "band 2 to 3" 2 3 x  "band 0 to 2" 0 2 y  "band 1 to 3" 1 3 y
    } {
      set lower [[dict get $partitions $first] getBBox]
      set upper [[dict get $partitions $second] getBBox]
      if {$axis eq "x"} {
        lappend gaps $name [um [expr {[$upper xMin] - [$lower xMax]}]]
      } else {
        lappend gaps $name [um [expr {[$upper yMin] - [$lower yMax]}]]
      }
    }
    set top_row [expr {max([[[dict get $partitions 2] getBBox] yMax], [[[dict get $partitions 3] getBBox] yMax])}]
    lappend gaps "north strip" [um [expr {[$die yMax] - $top_row}]]
    set bad {}
    set figures {}
    foreach {name gap} $gaps {
      lappend figures [format "%s %.2f" $name $gap]
      if {$gap < 0 || $gap > $channel_max} { lappend bad $name }
    }
    list [verdict {![llength $bad]}] "[join $figures {, }] um (0 to $channel_max um)"
  }
}

# buffer SRAM pairs
# The macros of a pair sit side by side, one flipped in x, and each one's signal pins lie on the edge
# that faces the other.
proc pin_side {inst} {
  set xmin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$xmin eq "" || $center < $xmin} { set xmin $center }
    if {![info exists xmax] || $center > $xmax} { set xmax $center }
  }
  if {$xmin eq ""} { return none }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$xmax < $middle} { return west }
  if {$xmin > $middle} { return east }
  return both
}
set x_flip {R0 MY MY R0 MX R180 R180 MX}
if {[dict exists $goal sram_master]} {
  check "sram pairs" {
    set pairs [dict create]
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [dict get $goal sram_master]} continue
      lappend names [$inst getName]
      if {[regexp [dict get $goal sram_pattern] [$inst getName] -> half index]} { dict set pairs $index $half $inst }
    }
    set faults {}
    set figures {}
    foreach index [lsort [dict keys $pairs]] {
      if {[dict size [dict get $pairs $index]] != 2} {
        lappend faults "pair $index incomplete"
        continue
      }
      lassign [dict values [dict get $pairs $index]] first second
      set box_first [$first getBBox]
      set box_second [$second getBBox]
      if {[$box_first xMin] > [$box_second xMin]} {
        lassign [list $second $first $box_second $box_first] first second box_first box_second
      }
      set west_side [pin_side $first]
      set east_side [pin_side $second]
      set mirrored [expr {[dict get $x_flip [$first getOrient]] eq [$second getOrient]}]
      set side_by_side [expr {[$box_first yMin] < [$box_second yMax] && [$box_second yMin] < [$box_first yMax] \
        && [$box_first xMax] <= [$box_second xMin]}]
      lappend figures [format "%s %s/%s %.2f um" $index [$first getOrient] [$second getOrient] \
        [um [expr {[$box_second xMin] - [$box_first xMax]}]]]
      if {!$mirrored} { lappend faults "pair $index not flipped in x ([$first getOrient], [$second getOrient])" }
      if {!$side_by_side} { lappend faults "pair $index not side by side" }
      if {$west_side ne "east" || $east_side ne "west"} {
        lappend faults "pair $index pins face $west_side and $east_side"
      }
      if {![fixed $first] || ![fixed $second]} { lappend faults "pair $index not fixed" }
    }
    if {[llength $names] != 8 || [dict size $pairs] != 4} {
      lappend faults "[llength $names] macros in [dict size $pairs] pairs, expected 8 in 4"
    }
    list [verdict {![llength $faults]}] [expr {[llength $faults] ? [some $faults] : \
      "4 mirrored pairs, pins facing across the channel ([join $figures {, }])"}]
  }
}

# scan flops
# Module names come from the hierarchy of module instances, since the scan swap moves each flop
# to the top module while keeping its hierarchical name.
set module_of [dict create]
foreach modinst [$block getModInsts] {
  dict set module_of [$modinst getHierarchicalName] [[$modinst getMaster] getName]
}
proc parent_module {inst} {
  set name [$inst getName]
  set cut [string last / $name]
  if {$cut < 0} { return "" }
  set parent [string range $name 0 [expr {$cut - 1}]]
  if {![dict exists $::module_of $parent]} { return "" }
  return [dict get $::module_of $parent]
}
proc in_module {inst module} {
  set name [parent_module $inst]
  return [expr {$name eq $module || [string match "$module\$*" $name]}]
}
set flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![matches $master $flop_masters]} continue
  lappend flops $inst
  if {[matches $master $scan_masters]} { lappend scan_flops $inst }
}
check "scan flops" {
  if {![dict size $module_of]} { error "the database has no module hierarchy, so reset synchronizers cannot be told apart" }
  set plain {}
  set exempt 0
  foreach inst $flops {
    if {[matches [[$inst getMaster] getName] $scan_masters]} continue
    if {[in_module $inst $reset_sync_module]} {
      incr exempt
    } else {
      lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  list [verdict {[llength $scan_flops] > 0 && ![llength $plain]}] [expr {[llength $plain] ? \
    "[llength $plain] of [llength $flops] flops are not scan flops: [some $plain 3]" : \
    "[llength $scan_flops] scan flops, $exempt reset synchronizer flops left out"}]
}

# scan chains
# Each chain is traced backwards from its scan output, through buffers, inverters and lockup
# latches, to the scan flop, partition scan output or scan input port that drives it.
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return [list none ""]
}
proc input_pins {inst {names {}}} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[llength $names] && [$mterm getName] ni $names} continue
    lappend pins $iterm
  }
  return $pins
}
proc chain_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return open }
    lassign [driver $net] kind object
    if {$kind eq "port"} { return [list port [$object getName]] }
    if {$kind eq "none"} { return open }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[matches $master $::scan_masters]} { return [list flop [$inst getName]] }
    if {[[$inst getMaster] isBlock]} { return [list segment [$inst getName] [[$object getMTerm] getName]] }
    if {[string match {DLL*} $master] || [string match {DHL*} $master]} {
      set net [[lindex [input_pins $inst D] 0] getNet]
    } elseif {[matches $master {BUF* INV* HB*}]} {
      set net [[lindex [input_pins $inst] 0] getNet]
    } else {
      return [list logic "[$inst getName] ($master)"]
    }
  }
  return [list logic "more than 64 cells deep"]
}
proc clock_roots {net {depth 0}} {
  global clock_memo test_ports
  if {$net eq "NULL"} { return undriven }
  set key [$net getName]
  if {[info exists clock_memo($key)]} { return $clock_memo($key) }
  if {$depth > 200} { error "clock network deeper than 200 cells at $key" }
  lassign [driver $net] kind object
  if {$kind eq "port"} {
    set roots [list [$object getName]]
  } elseif {$kind eq "none"} {
    set roots undriven
  } else {
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[matches $master $::flop_masters] || [[$inst getMaster] isBlock]} {
      set roots [list "[$inst getName]/[[$object getMTerm] getName]"]
    } elseif {[string match TIE* $master]} {
      set roots {}
    } else {
      set pins [expr {[string match ICG* $master] ? [input_pins $inst CLK] : [input_pins $inst]}]
      set roots {}
      foreach iterm $pins {
        lappend roots {*}[clock_roots [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  set functional {}
  foreach root [lsort -unique $roots] {
    if {$root ni $test_ports} { lappend functional $root }
  }
  set clock_memo($key) $functional
  return $functional
}
proc clock_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return [join [clock_roots [$iterm getNet]] +]
}

set connected 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr connected }
}
set expect_stitched [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED)}]
if {!$connected} {
  if {$expect_stitched} {
    result FAIL chains "this stage must have stitched chains, but none of [llength $scan_flops] scan inputs is connected"
  } else {
    result N/A chains "not stitched yet (no scan input of [llength $scan_flops] scan flops is connected), nothing to judge"
  }
} else {
  # chains as {scan output, start, elements from scan input to scan output}
  proc trace_chains {} {
    global block signal_ports chains on_chain broken
    set outputs {}
    foreach bterm $signal_ports {
      if {[string match scan_out* [$bterm getName]]} { lappend outputs [list [$bterm getName] $bterm] }
    }
    set chains {}
    set on_chain [dict create]
    set broken {}
    foreach entry [lsort -dictionary -index 0 $outputs] {
      lassign $entry output bterm
      set chain {}
      set source [chain_source [$bterm getNet]]
      while {[lindex $source 0] in {flop segment}} {
        if {[lsearch -exact $chain $source] >= 0} {
          lappend broken "$output loops"
          break
        }
        lappend chain $source
        set inst [$block findInst [lindex $source 1]]
        if {[lindex $source 0] eq "flop"} {
          dict incr on_chain [lindex $source 1]
          set source [chain_source [[$inst findITerm SI] getNet]]
        } else {
          set pin [string map {scan_out scan_in} [lindex $source 2]]
          set source [chain_source [[$inst findITerm $pin] getNet]]
        }
      }
      set start [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : [join $source " "]}]
      if {[lindex $source 0] ne "port" || [string map {scan_in scan_out} $start] ne $output} {
        lappend broken "$output starts at $start"
      }
      lappend chains [list $output $start [lreverse $chain]]
    }
  }
  if {[catch trace_chains message]} {
    result FAIL chains "could not trace: [lindex [split $message \n] 0]"
    finish
  }

  check "chains stitched" {
    set off {}
    set twice {}
    foreach inst $scan_flops {
      set count [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
      if {$count == 0} { lappend off [$inst getName] }
      if {$count > 1} { lappend twice [$inst getName] }
    }
    set faults $broken
    if {[llength $off]} { lappend faults "[llength $off] scan flops on no chain: [some $off 2]" }
    if {[llength $twice]} { lappend faults "[llength $twice] scan flops on two chains" }
    if {[llength $chains] != [dict get $goal chains]} { lappend faults "[llength $chains] chains, expected [dict get $goal chains]" }
    set lengths {}
    foreach chain $chains { lappend lengths [llength [lindex $chain 2]] }
    list [verdict {![llength $faults]}] [expr {[llength $faults] ? [some $faults 3] : \
      "[llength $chains] chains from scan_in to scan_out, elements [join $lengths /], [llength $scan_flops] scan flops each on one chain"}]
  }
  check "chain clocks" {
    set chain_clocks [expr {[dict exists $goal partition_chain_clocks] ? [dict get $goal partition_chain_clocks] : {}}]
    set mixed {}
    set figures {}
    foreach chain $chains {
      lassign $chain output start elements
      set clocks {}
      foreach element $elements {
        set inst [$block findInst [lindex $element 1]]
        if {[lindex $element 0] eq "flop"} {
          lappend clocks [clock_of $inst CLK]
        } else {
          regexp {\[(\d+)\]} [lindex $element 2] -> bit
          lappend clocks [clock_of $inst [lindex $chain_clocks $bit]]
        }
      }
      set clocks [lsort -unique $clocks]
      if {![llength $clocks]} { set clocks empty }
      lappend figures "$output [join $clocks ,]"
      if {[llength $clocks] > 1 || [string match *+* $clocks] || [string match */* $clocks] || $clocks in {undriven empty}} {
        lappend mixed "$output ([join $clocks {, }])"
      }
    }
    list [verdict {![llength $mixed]}] [expr {[llength $mixed] ? \
      "chains over more than one clock: [some $mixed 3]" : "one clock a chain: [join $figures {, }]"}]
  }
  check "chain ends" {
    set bad {}
    foreach chain $chains {
      lassign $chain output start elements
      set last [lindex $elements end]
      if {[lindex $last 0] ne "flop"} continue
      set inst [$block findInst [lindex $last 1]]
      set local [lindex [split [$inst getName] /] end]
      if {[in_module $inst $synchronizer_module] && [string match $synchronizer_first_stage $local]} {
        lappend bad "$output ends on [$inst getName]"
      }
    }
    list [verdict {![llength $bad]}] [expr {[llength $bad] ? [some $bad 3] : \
      "no chain ends on a synchronizer's first stage"}]
  }
}

finish
