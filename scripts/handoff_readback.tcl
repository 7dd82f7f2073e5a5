# Hand-off views of both levels read back in fresh sessions

source [file join [file dirname [info script]] timing_session.tcl]
set handoff_dir [file normalize [setting HANDOFF_DIR]]
set work_dir [file normalize [setting READBACK_WORK]]
set platform [setting FLOW_HOME]/platforms/asap7
set items [setting READBACK_ITEMS *]
file mkdir $work_dir

set tools {openroad {openroad -exit -no_init -threads 4} sta {sta -no_init -no_splash -exit}}

# Physical-only cells have no Liberty, so the link warns about them.
set physical_only {{*ORD-2011*LEF master FILLER*} {*ORD-2011*LEF master TAPCELL*} {*ORD-2011*LEF master DECAP*}}

proc wanted {item} {
  return [matches_any $item $::items]
}

# One session: a preamble, then steps that each print a line once they get through. Every warning
# or error fails the step that printed it, and one of the preamble fails every step.
proc run_session {name tool preamble steps {accepted {}}} {
  set wanted_steps {}
  foreach {item body} $steps {
    if {[wanted $item]} { lappend wanted_steps $item $body }
  }
  if {![llength $wanted_steps]} return
  set script [file join $::work_dir $name.tcl]
  set channel [open $script w]
  puts $channel $preamble
  foreach {item body} $wanted_steps {
    puts $channel "puts {STEP $item}\nset figure {}\n$body\nputs \"DONE $item: \$figure\""
  }
  close $channel

  set status 0
  if {[catch {exec {*}[dict get $::tools $tool] $script 2>@1} output options]} {
    set status [lindex [dict get $options -errorcode] 2]
  }
  set log [file join $::work_dir $name.log]
  set channel [open $log w]
  puts $channel $output
  close $channel

  set current ""
  set faults [dict create]
  set figures [dict create]
  foreach line [split $output \n] {
    if {[regexp {^STEP (.+)$} $line -> current]} continue
    if {[regexp {^DONE ([^:]+): (.*)$} $line -> item figure]} {
      dict set figures $item $figure
    } elseif {[regexp {^(\[(WARNING|ERROR|CRITICAL)|Warning|Error)} $line] && ![matches_any $line $accepted]} {
      dict lappend faults $current $line
    }
  }
  foreach {item body} $wanted_steps {
    foreach key [list "" $item] {
      if {[dict exists $faults $key]} {
        set lines [dict get $faults $key]
        result FAIL $item "[lindex $lines 0] (first of [llength $lines], see $log)"
        break
      }
    }
    if {[dict exists $faults ""] || [dict exists $faults $item]} continue
    if {![dict exists $figures $item]} {
      result FAIL $item "session ended before this step (exit $status, see $log)"
    } elseif {$status != 0 && $item eq $current} {
      result FAIL $item "session exited with status $status after this step (see $log)"
    } else {
      result PASS $item [dict get $figures $item]
    }
  }
}

# Items whose files are missing fail here and run no session.
proc missing {item_names paths} {
  set absent [lmap path $paths {if {[file isfile $path] && [file size $path] > 0} continue else {set path}}]
  if {![llength $absent]} {
    return 0
  }
  foreach item $item_names {
    if {[wanted $item]} { result FAIL $item "[join $absent {, }] missing or empty" }
  }
  return 1
}

# size and pins of an abstract
proc abstract_of {path} {
  set channel [open $path]
  set pins [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^  SIZE (\S+) BY (\S+)} $line -> width height]} continue
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[regexp {^    DIRECTION (\w+)} $line -> direction]} {
      dict set pins $pin [dict get {INPUT input OUTPUT output INOUT inout} $direction]
    }
    if {[regexp {^    USE (POWER|GROUND)} $line]} {
      dict set pins $pin supply
    }
  }
  close $channel
  return [list $width $height $pins]
}

# A wrapper that instantiates the block with every pin of its abstract tied to a port of its own
proc write_wrapper {path block pins} {
  set ports [dict create]
  dict for {pin direction} $pins {
    set direction [expr {$direction eq "supply" ? "inout" : $direction}]
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base index]} {
      set range [expr {[dict exists $ports $base] ? [lindex [dict get $ports $base] 1] : [list $index $index]}]
      dict set ports $base [list $direction [list [expr {max($index, [lindex $range 0])}] [expr {min($index, [lindex $range 1])}]]]
    } else {
      dict set ports $pin [list $direction {}]
    }
  }
  set channel [open $path w]
  puts $channel "module ${block}_readback ([join [dict keys $ports] {, }]);"
  dict for {port entry} $ports {
    lassign $entry direction range
    puts $channel "  $direction [expr {[llength $range] ? "\[[join $range :]\] " : ""}]$port;"
  }
  set connections [lmap port [dict keys $ports] {format ".%s(%s)" $port $port}]
  puts $channel "  $block u_block ([join $connections {, }]);\nendmodule"
  close $channel
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform $vt}]
set sram_lef $platform/lef/fakeregfile_128x64.lef
set sram_lib $platform/lib/NLDM/fakeregfile_128x64.lib
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_$release
  }
}

foreach level {ofdmrx_band ofdmrx} {
  set folder [file normalize $handoff_dir/$level]
  set lef $folder/$level.lef
  set gds $folder/$level.gds
  set netlist $folder/$level.v
  set corners {slow typical fast}

  # abstract and timing views, each linking a wrapper of the block
  set view_items [list "$level lef" {*}[lmap corner $corners {format "%s liberty %s" $level $corner}]]
  if {![missing $view_items [list $lef]]} {
    lassign [abstract_of $lef] width height pins
    set wrapper $work_dir/${level}_readback.v
    write_wrapper $wrapper $level $pins
    run_session ${level}_lef openroad [list read_lef $tech_lef] [list "$level lef" [string map [list @LEF $lef \
      @WRAPPER $wrapper @BLOCK $level @PINS [dict size $pins]] {
        read_lef @LEF
        read_verilog @WRAPPER
        link_design @BLOCK_readback
        set instance [[ord::get_db_block] findInst u_block]
        set master [$instance getMaster]
        if {[$master getName] ne "@BLOCK"} { error "u_block is a [$master getName]" }
        set open [llength [lmap iterm [$instance getITerms] {if {[$iterm getNet] eq "NULL"} {set iterm} else continue}]]
        if {[llength [$instance getITerms]] != @PINS || $open} { error "[llength [$instance getITerms]] pins, $open open, of @PINS" }
        set microns [[ord::get_db_block] getDbUnitsPerMicron]
        set figure "@BLOCK [expr {[$master getWidth] / double($microns)}] x [expr {[$master getHeight] / double($microns)}] um, @PINS pins"
      }]] [list "*ORD-2011*LEF master $level has no liberty*"]
    # The timing model writes supply pins as plain inputs, so only signal pins are held to the LEF's direction.
    foreach corner $corners {
      set lib $folder/${level}_$corner.lib
      if {[missing [list "$level liberty $corner"] [list $lib]]} continue
      run_session ${level}_$corner sta "" [list "$level liberty $corner" [string map [list @LIB $lib @WRAPPER $wrapper \
        @BLOCK $level @PINS [list $pins]] {
          read_liberty @LIB
          read_verilog @WRAPPER
          link_design @BLOCK_readback
          set expected @PINS
          set found [get_pins u_block/*]
          if {[llength $found] != [dict size $expected]} { error "[llength $found] pins, the LEF has [dict size $expected]" }
          foreach pin $found {
            set name [string range [get_full_name $pin] 8 end]
            if {![dict exists $expected $name]} { error "pin $name is not in the LEF" }
            set direction [dict get $expected $name]
            if {$direction ne "supply" && [get_property $pin direction] ne $direction} {
              error "pin $name is [get_property $pin direction] here and $direction in the LEF"
            }
          }
          set figure "[get_name [get_libs *]], [llength $found] pins"
        }]]
    }
  }

  # layout against the abstract
  if {[wanted "$level gds"] && ![missing [list "$level gds"] [list $gds $lef]]} {
    set code {import sys, klayout.db as kdb
layout = kdb.Layout(); layout.read(sys.argv[1]); tops = layout.top_cells(); box = tops[0].dbbox()
print(len(tops), tops[0].name, layout.cells(), *("%.4f" % value for value in (box.left, box.bottom, box.width(), box.height())))}
    if {[catch {exec [setting PYTHON_EXE] -c $code $gds 2>@1} output]} {
      result FAIL "$level gds" "[lindex [split $output \n] end]"
    } else {
      lassign $output tops top cells left bottom gds_width gds_height
      set offset [expr {max(abs($left), abs($bottom), abs($gds_width - $width), abs($gds_height - $height))}]
      if {$tops != 1 || $top ne $level || $offset > 0.001} {
        result FAIL "$level gds" "$tops top cells, $top at $left $bottom, $gds_width x $gds_height um against the LEF's $width x $height"
      } else {
        result PASS "$level gds" "$top, $cells cells, $gds_width x $gds_height um as in the LEF"
      }
    }
  }

  # netlist with its parasitics and constraints
  # The top links the partition through the partition's hand-off views and the kit's SRAM views.
  set lefs [concat [list $tech_lef] $cell_lefs]
  set libs $cell_libs
  if {$level eq "ofdmrx"} {
    lappend lefs $sram_lef $handoff_dir/ofdmrx_band/ofdmrx_band.lef
    lappend libs $handoff_dir/ofdmrx_band/ofdmrx_band_slow.lib $sram_lib
  }
  set preamble "suppress_message STA 1212\n"
  foreach path $lefs { append preamble "read_lef $path\n" }
  foreach path $libs { append preamble "read_liberty $path\n" }
  set link "read_verilog $netlist\nlink_design $level\n"
  set netlist_items [list "$level netlist" "$level spef slow" "$level spef fast" "$level sdc func" "$level sdc shift"]
  if {![missing $netlist_items [concat [list $netlist] $lefs $libs]]} {
    set spef_steps {}
    foreach corner {slow fast} {
      set spef $folder/${level}_$corner.spef
      if {[missing [list "$level spef $corner"] [list $spef]]} continue
      lappend spef_steps "$level spef $corner" "read_spef $spef\nset figure {[file tail $spef]}"
    }
    run_session ${level}_netlist openroad $preamble$link [list "$level netlist" \
      "set figure \"\[llength \[\[ord::get_db_block\] getInsts\]\] instances\"" {*}$spef_steps] $physical_only
    foreach mode {func shift} {
      set sdc $folder/${level}_$mode.sdc
      if {[missing [list "$level sdc $mode"] [list $sdc]]} continue
      run_session ${level}_$mode openroad $preamble$link [list "$level sdc $mode" \
        "set ::clock_tree_built 1\nread_sdc $sdc\nset figure \"clocks \[lsort \[lmap clock \[all_clocks\] {get_name \$clock}\]\]\""] $physical_only
    }
  }
}

# top database
set database $handoff_dir/ofdmrx/ofdmrx.odb
if {![missing {"ofdmrx database"} [list $database]]} {
  run_session ofdmrx_database openroad "" [list "ofdmrx database" [string map [list @DB [file normalize $database]] {
    read_db @DB
    set block [ord::get_db_block]
    if {[$block getName] ne "ofdmrx"} { error "the block is [$block getName]" }
    set figure "[llength [$block getInsts]] instances, [llength [$block getNets]] nets"
  }]]
}

# offset table with its measured arrivals, one row for each row of the top's table
set measured_path $handoff_dir/ofdmrx/ofdmrx_offsets.csv
set offsets_path $handoff_dir/ofdmrx/offsets.csv
if {[wanted "ofdmrx offsets"] && ![missing {"ofdmrx offsets"} [list $measured_path $offsets_path]]} {
  set listed [lmap row [read_offsets $offsets_path] {if {[dict get $row level] eq "ofdmrx"} {dict get $row name} else continue}]
  set channel [open $measured_path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header [parse_csv_line [lindex $lines 0]]
  set rows [lmap line [lrange $lines 1 end] {parse_csv_line $line}]
  set names [lmap fields $rows {lindex $fields 0}]
  set short [lmap fields $rows {if {[llength $fields] == [llength $header]} continue else {lindex $fields 0}}]
  if {[lrange $header 0 1] ne {name level}} {
    result FAIL "ofdmrx offsets" "the header begins [join [lrange $header 0 1] ,], not name,level"
  } elseif {[llength $short]} {
    result FAIL "ofdmrx offsets" "rows with fewer fields than the header: [join $short {, }]"
  } elseif {[lsort $names] ne [lsort $listed]} {
    result FAIL "ofdmrx offsets" "rows [join $names {, }] against the table's [join $listed {, }]"
  } else {
    result PASS "ofdmrx offsets" "[llength $rows] rows, [llength $header] columns"
  }
}

finish
