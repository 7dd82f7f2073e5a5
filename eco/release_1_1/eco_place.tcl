# Placement and hand-over steps shared by the ECO edits

# Fillers in a window round each new cell are taken out to make room for it. Returns the count.
proc eco_make_room {new_cells window} {
  set removed 0
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    foreach other [[ord::get_db_block] getInsts] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
      set box [$other getBBox]
      if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
      if {[$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
      odb::dbInst_destroy $other
      incr removed
    }
  }
  return $removed
}

# Every cell that was there before is locked, so only the new cells move, and the gaps are filled
# again with fillers of their own prefix.
proc eco_legalize {new_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }

  set fill_cells {}
  foreach vt $::env(ASAP7_USE_VT) {
    set vt_tag [string map {VT ""} $vt]
    lappend fill_cells FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag
  }
  filler_placement -prefix ECO_FILLER_ $fill_cells
  global_connect
  if {[catch {check_placement -verbose} message]} {
    utl::error FLW 1106 "illegal placement after the edit: $message"
  }
  foreach inst $new_cells {
    utl::info FLW 1107 "[$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}

# Each changed net loses its wires, to be routed again with every other net held, and the list of them
# goes to the route step with the edited database.
proc eco_write {changed_nets} {
  set block [ord::get_db_block]
  set changed_nets [lsort -unique $changed_nets]
  set channel [open $::env(ECO_NETS) w]
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 1110 "changed net $name is not in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $channel $name
  }
  close $channel
  utl::info FLW 1109 "[llength $changed_nets] nets to route: $changed_nets"

  set output_base [file rootname [file rootname $::env(STAGE_OUTPUT)]]
  write_def $output_base.def
  write_verilog $output_base.v
  write_db $::env(STAGE_OUTPUT)
}
