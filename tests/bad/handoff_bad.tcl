# Bad hand-off views for handoff_readback.tcl, each one view spoiled in a copy of a good hand-off

source [file join [file dirname [info script]] ../../scripts/timing_session.tcl]
set good [file normalize [setting HANDOFF_DIR]]
set bad_dir [file normalize [setting BAD_DIR]]
set check [file normalize [file join [file dirname [info script]] ../../scripts/handoff_readback.tcl]]

# The readback on one item of a hand-off folder: its exit status and the item's verdict line
proc run_check {folder item} {
  set ::env(HANDOFF_DIR) $folder
  set ::env(READBACK_ITEMS) [list $item]
  set ::env(READBACK_WORK) $::bad_dir/work
  set status [catch {exec tclsh $::check 2>@1} output options]
  set code [expr {$status ? [lindex [dict get $options -errorcode] 2] : 0}]
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL|N/A) } $line] && [string trim [string range $line 6 35]] eq $item} {
      return [list $code [string trim [string range $line 0 3]] [string trim [string range $line 37 end]]]
    }
  }
  return [list $code none "item not printed: [lindex [split [string trim $output] \n] end]"]
}

# A copy of the good hand-off as links, with the spoiled view written in place of its link
proc derive {name level file body} {
  set folder $::bad_dir/$name
  file delete -force $folder
  foreach each {ofdmrx_band ofdmrx} {
    file mkdir $folder/$each
    foreach path [glob -nocomplain -directory $::good/$each -types f *] {
      file link -symbolic $folder/$each/[file tail $path] $path
    }
  }
  set path $folder/$level/$file
  set text ""
  if {[file exists $path]} {
    set channel [open $path]
    set text [read $channel]
    close $channel
  }
  file delete $path
  set text [apply [list text $body] $text]
  if {$text ne ""} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
  }
  return $folder
}

# cases: name, item that must fail, level and file spoiled, and the change to the file's text
# An empty result leaves the file out.
set cases {
  liberty_pin_renamed {ofdmrx_band liberty slow} ofdmrx_band ofdmrx_band_slow.lib {
    string map {{pin("scan_en")} {pin("scan_enable")}} $text
  }
  sdc_port_unknown {ofdmrx sdc func} ofdmrx ofdmrx_func.sdc {
    return "$text\nset_input_delay -clock ring_clk 0 \[get_ports ring_enable\]\n"
  }
  spef_other_level {ofdmrx_band spef fast} ofdmrx_band ofdmrx_band_fast.spef {
    set channel [open $::good/ofdmrx/ofdmrx_fast.spef]
    set other [read $channel]
    close $channel
    return $other
  }
  gds_missing {ofdmrx gds} ofdmrx ofdmrx.gds {
    return ""
  }
  offset_row_dropped {ofdmrx offsets} ofdmrx ofdmrx_offsets.csv {
    join [lrange [split [string trim $text] \n] 0 end-1] \n
  }
}

foreach {name item level file body} $cases {
  lassign [run_check $good $item] base_code base
  if {$base ne "PASS"} {
    result FAIL "bad $name" "$item gives $base on the good hand-off, so the case shows nothing"
    continue
  }
  lassign [run_check [derive $name $level $file $body] $item] code verdict figure
  if {$verdict eq "FAIL" && $code != 0} {
    result PASS "bad $name" "$item failed as expected (exit $code): $figure"
  } else {
    result FAIL "bad $name" "$item not caught: $verdict (exit $code) $figure"
  }
}

finish
