# Scheduled clock offsets against the offset table, at SS

source [file join [file dirname [info script]] timing_session.tcl]
set table [setting CLOCK_OFFSETS constraints/offsets.csv]
set offsets [read_offsets $table]
set run "[load_design slow], SS"
set level [expr {[info exists ::env(TIMING_NETLISTS)] ? "[setting TIMING_TOP] flat" : [[ord::get_db_block] getName]}]

set nominal_limit 150
set target_limit 15

set rows {}
foreach row $offsets {
  if {[llength [offset_patterns $row]]} { lappend rows $row }
}
if {![llength $rows]} {
  result N/A "offsets $level" "$table lists no offset at this level, so there is nothing to judge \[$run\]"
  finish
}

# nominal arrival
# The nominal arrival of a clock is the mean of its sinks outside every built offset.
set sinks_of [dict create]
set nominal_of [dict create]
foreach clock_name [lsort -unique [lmap row $rows {dict get $row clock}]] {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    stop "clock $clock_name" "no such clock in [setting TIMING_SDC]"
  }
  set built_patterns {}
  foreach row $rows {
    if {[dict get $row clock] eq $clock_name && [dict get $row status] eq "built"} {
      lappend built_patterns {*}[offset_patterns $row]
    }
  }
  if {![get_property $clock is_propagated]} {
    stop "clock $clock_name" "the clock is ideal, because no parasitics were read \[$run\]"
  }
  set clock_pins [clock_sinks $clock]
  lassign [tree_built $clock_pins] built figure
  if {!$built} {
    stop "tree $clock_name" "$figure \[$run\]"
  }
  set sinks {}
  set total 0.0
  set count 0
  foreach pin $clock_pins {
    set name [plain_name $pin]
    set arrival [sink_arrival $pin]
    lappend sinks $name $arrival
    if {[matches_any $name $built_patterns]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    stop "clock $clock_name" "no sink outside the offsets to give a nominal arrival"
  }
  dict set sinks_of $clock_name $sinks
  dict set nominal_of $clock_name [expr {$total / $count}]
}

# each offset
set measured {}
foreach row $rows {
  set name [dict get $row name]
  set clock_name [dict get $row clock]
  set nominal [dict get $nominal_of $clock_name]
  set patterns [offset_patterns $row]
  set offsets_ps {}
  foreach {pin arrival} [dict get $sinks_of $clock_name] {
    if {[matches_any $pin $patterns]} { lappend offsets_ps [expr {$arrival - $nominal}] }
  }
  if {![llength $offsets_ps]} {
    lappend measured [list $row 0 $nominal "" "" ""]
    result FAIL "offset $name" "[dict get $row sinks] matches no sink of $clock_name \[$run\]"
    continue
  }
  set low [tcl::mathfunc::min {*}$offsets_ps]
  set high [tcl::mathfunc::max {*}$offsets_ps]
  set target_miss [expr {[string is double -strict [dict get $row target_ps]] ? \
    max(abs($low - [dict get $row target_ps]), abs($high - [dict get $row target_ps])) : ""}]
  lappend measured [list $row [llength $offsets_ps] $nominal $low $high $target_miss]
  set spread [format "%d sinks at %+.1f to %+.1f ps from the nominal %.1f ps" [llength $offsets_ps] $low $high $nominal]

  if {[dict get $row status] eq "planned"} {
    result FAIL "offset $name" "planned and not built, so there is nothing to judge yet; $spread \[$run\]"
    continue
  }
  # A row that the paths turned out not to need stays in the table with its reason, and its sinks must
  # still sit on the nominal tree.
  if {[dict get $row status] eq "not needed"} {
    set worst [expr {max(abs($low), abs($high))}]
    result [expr {$worst <= $nominal_limit ? "N/A" : "FAIL"}] "offset $name" "not needed, not built; $spread \[$run\]"
    continue
  }

  set target [dict get $row target_ps]
  set worst [expr {max(abs($low), abs($high), abs($target))}]
  result [expr {$worst <= $nominal_limit ? "PASS" : "FAIL"}] "offset $name" \
    [format "target %+.1f ps, %s (at most %d ps from nominal) \[%s\]" $target $spread $nominal_limit $run]
  set miss [expr {max(abs($low - $target), abs($high - $target))}]
  result [expr {$miss <= $target_limit ? "PASS" : "FAIL"}] "arrival $name" \
    [format "%.1f ps from its target %+.1f ps at worst (at most %d ps) \[%s\]" $miss $target $target_limit $run]
}

# measured table for the hand-off
# Written only once every row has been measured, so that a session that stops leaves no table.
proc csv_field {value} {
  if {[regexp {[",\n]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}
proc picoseconds {value} {
  return [expr {$value eq "" ? "" : [format %.1f $value]}]
}
if {[info exists ::env(OFFSET_TABLE)] && $::env(OFFSET_TABLE) ne ""} {
  set table_file [open $::env(OFFSET_TABLE).partial w]
  puts $table_file "name,level,clock,sinks,status,target_ps,sinks_found,nominal_arrival_ps,offset_min_ps,offset_max_ps,target_miss_ps,measured_on"
  foreach entry $measured {
    lassign $entry row count nominal low high target_miss
    set fields [list {*}[lmap key {name level clock sinks status target_ps} {dict get $row $key}] $count]
    lappend fields {*}[lmap value [list $nominal $low $high $target_miss] {picoseconds $value}] $run
    puts $table_file [join [lmap field $fields {csv_field $field}] ,]
  }
  close $table_file
  file rename -force $::env(OFFSET_TABLE).partial $::env(OFFSET_TABLE)
  puts "offset table with [llength $measured] rows written to $::env(OFFSET_TABLE)"
}

finish
