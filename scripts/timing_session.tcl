# Libraries, design, parasitics and constraints for the project's timing checks

# A check runs either in openroad on one level's database (TIMING_DB), or in sta on the netlists of
# both levels linked flat (TIMING_NETLISTS, with TIMING_TOP and TIMING_BLOCK). Anything that cannot be
# loaded stops the check with a FAIL line.

set failures 0

proc result {verdict item figure} {
  global failures
  if {$verdict ni {PASS N/A}} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-4s  %-30s %s" $verdict $item $figure]
}

proc stop {item message} {
  result FAIL $item $message
  exit 1
}

proc finish {} {
  exit [expr {$::failures > 0}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop setup "$name is not set"
  }
  return $default
}

# Flat names written from a database keep the hierarchy as escaped slashes.
proc plain_name {object} {
  return [string map {\\/ /} [get_full_name $object]]
}

# libraries
# Every session loads one corner, as at sign-off: with both loaded, the kit's fast and slow views of
# a few cells disagree on their arcs, and the views of a block mix their corners.
proc load_libraries {corner} {
  if {[info commands suppress_message] ne ""} { suppress_message STA 1212 } else { suppress_msg 1212 }
  set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  foreach vt [setting ASAP7_USE_VT "LVT RVT SLVT"] {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
    }
  }
  set macro_variable [dict get {slow MACRO_LIBS_SLOW fast MACRO_LIBS_FAST} $corner]
  if {[info exists ::env($macro_variable)]} {
    foreach lib $::env($macro_variable) {
      if {![file readable $lib]} {
        stop setup "macro Liberty $lib cannot be read"
      }
      read_liberty $lib
    }
  }
}

# The sign-off run names its SPEF files after the kit's corners.
proc spef_file {folder corner} {
  return $folder/[dict get {slow SS fast FF} $corner].spef
}

proc read_parasitics {path} {
  if {![file readable $path]} {
    stop parasitics "$path cannot be read"
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  read_spef $path
  sta::set_path_divider /
}

# All files go under one name, so that the block's copies add to the top's parasitics.
proc read_flat_parasitics {path {instance ""}} {
  if {![file readable $path]} {
    stop parasitics "$path cannot be read"
  }
  set copy [file join [setting TIMING_WORK] [string trim [string map {/ _} [file normalize $path]] _]]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $path]} {
    file mkdir [file dirname $copy]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set body [regexp -indices -line -inline {^\*(NAME_MAP|PORTS|D_NET)} $text]
    if {![llength $body]} {
      stop parasitics "$path holds no nets"
    }
    set start [lindex $body 0 0]
    set header [regsub -line {^\*DIVIDER .*$} [string range $text 0 [expr {$start - 1}]] {*DIVIDER /}]
    set channel [open $copy.partial w]
    puts -nonewline $channel $header[string map {\\/ \\/ / \\/} [string range $text $start end]]
    close $channel
    file rename -force $copy.partial $copy
  }
  if {$instance eq ""} {
    read_spef -name flat $copy
  } else {
    read_spef -name flat -path $instance $copy
  }
}

# constraints
# Every SDC warning stops the check, so that a pattern which matches nothing cannot drop a clock or an
# exception unseen.
proc read_constraints {sdc {propagate 1}} {
  set ::clock_tree_built $propagate
  if {![file readable $sdc]} {
    stop constraints "$sdc cannot be read"
  }
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id msg} {
    error "STA-$id $msg"
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn ""
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    stop constraints "$sdc: $message"
  }
  if {$propagate} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
  }
}

# One level's database, with the sign-off SPEF of the corner when TIMING_SPEF_DIRS names its folder,
# else extracted from the routing, else estimated from placement. Returns a tag for the figures.
proc load_level {corner} {
  set path [setting TIMING_DB]
  if {![file readable $path]} {
    stop database "$path cannot be read"
  }
  load_libraries $corner
  if {[catch {read_db $path} message]} {
    stop database "$path: $message"
  }
  set block [ord::get_db_block]

  set spef_dirs [setting TIMING_SPEF_DIRS extract]
  if {$spef_dirs ni {extract none}} {
    read_parasitics [spef_file [lindex $spef_dirs 0] $corner]
    set parasitics "SPEF [spef_file [lindex $spef_dirs 0] $corner]"
  } else {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      # The timer does not take up the extractor's result by itself (every wire reads 0 fF), so the
      # result goes through a SPEF file.
      extract_parasitics -ext_model_file [setting FLOW_HOME]/platforms/asap7/rcx_patterns.rules
      close [file tempfile spef_path .spef]
      write_spef $spef_path
      read_parasitics $spef_path
      file delete $spef_path
      set parasitics "extracted RC"
    } else {
      # The tree's upper levels route on M5, so clock wires are estimated with M5's values, as in
      # the flow's tree stage.
      source [setting FLOW_HOME]/platforms/asap7/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      set parasitics "placement RC estimate"
    }
  }

  read_constraints [setting TIMING_SDC]
  return "[file tail $path], $parasitics"
}

# Both levels' netlists linked at the top, each copy of the block with the block's SPEF. TIMING_SPEF_DIRS
# holds the top's folder and the block's, or none to time without parasitics.
proc load_flat {corner} {
  set netlists [setting TIMING_NETLISTS]
  set top [setting TIMING_TOP]
  set block_name [setting TIMING_BLOCK]
  load_libraries $corner
  foreach netlist $netlists {
    if {![file readable $netlist]} {
      stop netlist "$netlist cannot be read"
    }
    read_verilog $netlist
  }
  if {![link_design $top]} {
    stop link "$top does not link from $netlists"
  }

  # A cell without Liberty would be a black box that cuts every path through it. Taps, fill and
  # decaps have no signal pins and no Liberty.
  set unbound {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ni {"" NULL}} continue
    if {[string match {TAPCELL*} [get_property $instance ref_name]]} continue
    if {[regexp {^(FILLER|DECAP)} [get_property $instance ref_name]]} continue
    lappend unbound [plain_name $instance]
  }
  if {[llength $unbound]} {
    stop link "[llength $unbound] instances have no Liberty cell, first [lindex $unbound 0]"
  }
  set copies [get_cells -filter "ref_name == $block_name" *]
  if {[llength $copies] == 0} {
    stop link "$top holds no instance of $block_name"
  }

  set spef_dirs [setting TIMING_SPEF_DIRS]
  if {$spef_dirs eq "none"} {
    set parasitics "no parasitics"
  } else {
    if {[llength $spef_dirs] != 2} {
      stop parasitics "TIMING_SPEF_DIRS must name the top's SPEF folder and the block's"
    }
    lassign $spef_dirs top_dir block_dir
    read_flat_parasitics [spef_file $top_dir $corner]
    foreach copy $copies {
      read_flat_parasitics [spef_file $block_dir $corner] [get_full_name $copy]
    }
    define_scene $corner -mode default -liberty [lmap library [get_libs *] {get_name $library}] -spef flat
    set parasitics "SPEF [spef_file $top_dir $corner], [spef_file $block_dir $corner]"
  }

  # Without parasitics the clocks stay ideal, since the arrivals of a tree without its wires mean nothing.
  read_constraints [setting TIMING_SDC] [expr {$spef_dirs ne "none"}]

  # The crossings between core_clk and each smp_clk lie inside the partitions, behind synchronizers
  # and FIFO storage, and the partition's constraints bound them at the partition's sign-off. The
  # top's constraints do not name those registers, so the flat run cuts these crossings and times
  # the synchronous paths only.
  set sample_clocks [get_clocks -quiet smp_clk*]
  if {[llength [get_clocks -quiet core_clk]] && [llength $sample_clocks]} {
    set groups [list -group [get_clocks core_clk]]
    foreach clock $sample_clocks { lappend groups -group $clock }
    set_clock_groups -asynchronous -name partition_crossings {*}$groups
  }

  return "[join [lmap netlist $netlists {file tail $netlist}] {, }] with $block_name x[llength $copies], $parasitics"
}

proc load_design {corner} {
  if {[info exists ::env(TIMING_NETLISTS)]} {
    return [load_flat $corner]
  }
  return [load_level $corner]
}

# clock sinks
# The sinks of a clock are its registers' clock pins and the SRAMs' clock pins. Clock gates are part
# of the tree, and a hardened block is counted by its own registers in the flat run.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell eq [setting TIMING_BLOCK none]} continue
    lappend sinks $pin
  }
  return $sinks
}

# A tree builder leaves no net with more sinks than CLOCK_TREE_FANOUT. Before the tree, a clock mux
# or a clock gate drives every sink of its branch directly. Returns the verdict and its figure.
proc tree_built {sinks} {
  set per_net [dict create]
  foreach pin $sinks {
    dict incr per_net [plain_name [get_nets -of_objects $pin]]
  }
  lassign [lsort -stride 2 -index 1 -integer -decreasing $per_net] widest_net widest
  if {$widest > [setting CLOCK_TREE_FANOUT 64]} {
    return [list 0 "no clock tree: $widest of [llength $sinks] sinks hang on $widest_net"]
  }
  return [list 1 "[llength $sinks] sinks on [dict size $per_net] nets, at most $widest on one"]
}

# latest arrival of the rising clock edge, in ps
proc sink_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop arrival "no clock arrival at [plain_name $pin]"
  }
  return $arrival
}

# offset table
# One row an offset: name, level, clock, sinks, target in ps from the clock's nominal arrival, status
# (planned or built) and reason. The sinks are glob patterns of clock pins, relative to the level and
# separated by spaces, so a bracket in a name is written \[.
proc read_offsets {path} {
  if {![file readable $path]} {
    stop offsets "$path cannot be read"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header {name level clock sinks target_ps status reason}
  if {[parse_csv_line [lindex $lines 0]] ne $header} {
    stop offsets "$path must begin with the header [join $header ,]"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [parse_csv_line $line]
    if {[llength $fields] != [llength $header]} {
      stop offsets "$path line $number has [llength $fields] fields, not [llength $header]"
    }
    set row [dict create]
    foreach key $header value $fields { dict set row $key [string trim $value] }
    if {[dict get $row status] ni {planned built "not needed"}} {
      stop offsets "$path line $number: status must be planned, built or not needed"
    }
    if {[dict get $row status] eq "built" && ![string is double -strict [dict get $row target_ps]]} {
      stop offsets "$path line $number: a built offset needs its target in ps"
    }
    lappend rows $row
  }
  return $rows
}

proc parse_csv_line {line} {
  set fields {}
  set field ""
  set quoted 0
  for {set index 0} {$index < [string length $line]} {incr index} {
    set char [string index $line $index]
    if {$quoted} {
      if {$char eq "\"" && [string index $line [expr {$index + 1}]] eq "\""} {
        append field \"
        incr index
      } elseif {$char eq "\""} {
        set quoted 0
      } else {
        append field $char
      }
    } elseif {$char eq "\""} {
      set quoted 1
    } elseif {$char eq ","} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields $field
  return $fields
}

# The patterns of a row as they read in this session: as written at the row's level, and under
# every copy of the block when the block's rows are judged flat.
proc offset_patterns {row} {
  set level [dict get $row level]
  set sinks [regexp -all -inline {\S+} [dict get $row sinks]]
  if {[info exists ::env(TIMING_NETLISTS)]} {
    if {$level eq [setting TIMING_TOP]} {
      return $sinks
    }
    if {$level ne [setting TIMING_BLOCK]} {
      return {}
    }
    set patterns {}
    foreach copy [get_cells -filter "ref_name == $level" *] {
      foreach pattern $sinks { lappend patterns [plain_name $copy]/$pattern }
    }
    return $patterns
  }
  if {$level ne [[ord::get_db_block] getName]} {
    return {}
  }
  return $sinks
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
