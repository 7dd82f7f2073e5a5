# Global router's layers and capacities at the top

# Signals route M2 to M7 and M1 serves pin access only. Over the partitions only M7 is free, since
# their views block M1 to M6. M8 and M9 carry power.
# The router closes its highest layer over every block that obstructs the layer below it, which would
# leave no track at all over the partitions. Its range therefore reaches one layer above M7, and that
# layer gets no capacity, so M7 stays open over the partitions and no guide is put on M8.
#
# The partition's view leaves a 1.08 um margin free of obstruction along its east and west edges, where
# it has no pins. A gcell there lies partly over the obstruction, and in top-13 global route took a wire
# down from M7 to M6 in such a gcell beside band 3; the detailed router then put the via on an M7 track
# over the obstruction and left the M6 end 73 nm inside it, in every pass. The margins get no capacity
# below M7, so no layer change is planned beside a partition. Obstructions there did the same
# but slowed global route eightfold and its incremental repairs beyond two hours.
proc top_routing_layers {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set top_level [[$tech findLayer $::env(TOP_ROUTING_LAYER)] getRoutingLevel]
  set closed_layer [[$tech findRoutingLayer [expr {$top_level + 1}]] getName]
  set_routing_layers -signal M2-$closed_layer -clock M4-$closed_layer
  set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
  set_global_routing_layer_adjustment $closed_layer 1.0

  # side margins of the partitions
  set closed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "ofdmrx_band"} continue
    set outline [$inst getBBox]
    set margins {}
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "M6"} continue
      lappend margins [$outline xMin] [expr {[$outline xMin] + [$obstruction xMin]}]
      lappend margins [expr {[$outline xMin] + [$obstruction xMax]}] [$outline xMax]
    }
    if {[llength $margins] != 4} {
      error "[$inst getName]: expected one M6 obstruction in its view"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      foreach {x1 x2} $margins {
        if {[$pin xMin] < $x2 && [$pin xMax] > $x1} {
          error "[$inst getName]/[[$iterm getMTerm] getName] lies in a side margin, which gets no routing capacity"
        }
      }
    }
    foreach {x1 x2} $margins {
      if {$x2 <= $x1} continue
      set region [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$outline yMin]] \
        [ord::dbu_to_microns $x2] [ord::dbu_to_microns [$outline yMax]]]
      for {set level 2} {$level < $top_level} {incr level} {
        set_global_routing_region_adjustment $region -layer [[$tech findRoutingLayer $level] getName] -adjustment 1.0
      }
      incr closed
    }
  }
  if {$closed != 8} {
    error "expected eight partition side margins, found $closed"
  }
}

# Cells against the keep-out
# The south strip's rows run up to the keep-out, whose obstructions start at its west edge on M1 to M7.
# In top-25 two repair buffers at the strip's east end had a pin wire 13 nm from that edge, and the
# detailed router left an M2 spacing marker there after 60 passes. With KEEPOUT_CLEARANCE (um) set, a
# placement blockage keeps that far west of the edge free of cells below the keep-out's top, up to
# the row-end taps, so that later repairs legalize their cells outside it as well.
proc clear_keepout_edge {} {
  if {![info exists ::env(KEEPOUT_CLEARANCE)] || $::env(KEEPOUT_CLEARANCE) eq ""} return
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} { set keepout $box }
  }
  if {$keepout eq ""} {
    error "no placement blockage at the die's south-east corner"
  }
  set limit [expr {[$keepout xMin] - round($::env(KEEPOUT_CLEARANCE) * [$block getDbUnitsPerMicron])}]
  set taps [$keepout xMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMax] == [$keepout xMin]} {
      set taps [expr {min($taps, [$box xMin])}]
    }
  }
  set region [list [ord::dbu_to_microns $limit] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns $taps] [ord::dbu_to_microns [$keepout yMax]]]
  create_blockage -region $region
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $limit && [$box yMin] < [$keepout yMax]} {
      error "[$inst getName] lies within $::env(KEEPOUT_CLEARANCE) um of the keep-out"
    }
  }
  utl::info FLW 705 "cells kept [expr {$::env(KEEPOUT_CLEARANCE)}] um off the keep-out's edge: $region"
}
