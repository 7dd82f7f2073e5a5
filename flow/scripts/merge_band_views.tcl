# Band partition view of one corner for both modes: the func view with the shift view's scan_clk arcs

set func_path $::env(VIEW_FUNC)
set shift_path $::env(VIEW_SHIFT)
set output_path $::env(VIEW_OUTPUT)

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# scan_clk arcs of the shift view
# In shift mode scan_clk is the only clock, so every arc of that view belongs to scan_clk. Its table
# templates are renamed, because both views number theirs from 1.
set shift_arcs [dict create]
set shift_templates {}
set pin ""
set group {}
foreach line [read_lines $shift_path] {
  if {[regexp {^  lu_table_template\(} $line]} {
    set in_template 1
  }
  if {[info exists in_template]} {
    lappend shift_templates [regsub {template_} $line {shift_template_}]
    if {$line eq "  \}"} {
      unset in_template
    }
    continue
  }
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
  if {$line eq "      timing() \{"} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group [regsub {template_} $line {shift_template_}]
    if {$line eq "      \}"} {
      set text [join $group "\n"]
      if {$pin ne "scan_clk" && ![string match {*related_pin : "scan_clk";*} $text]} {
        error "shift view arc of $pin is not timed by scan_clk"
      }
      dict lappend shift_arcs $pin $text
      set group {}
    }
  }
}
if {![dict size $shift_arcs]} {
  error "no scan_clk arcs in $shift_path"
}

# func view with those arcs added to each pin
# A pin's group closes on the first line at its own indent, which comes before the close of a bus.
set merged {}
set pin ""
set added 0
foreach line [read_lines $func_path] {
  if {[string match {*related_pin : "scan_clk";*} $line] || ($pin eq "scan_clk" && $line eq "      timing() \{")} {
    error "func view $func_path already has scan_clk arcs"
  }
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    lappend merged $line
    continue
  }
  if {$pin ne "" && $line eq "    \}"} {
    if {[dict exists $shift_arcs $pin]} {
      foreach text [dict get $shift_arcs $pin] {
        lappend merged $text
        incr added
      }
      dict unset shift_arcs $pin
    }
    set pin ""
  }
  lappend merged $line
  if {[regexp {^  lu_table_template\(} $line]} {
    set in_template 1
  } elseif {[info exists in_template] && $line eq "  \}"} {
    unset in_template
    set last_template [llength $merged]
  }
}
if {[dict size $shift_arcs]} {
  error "pins of the shift view missing from the func view: [dict keys $shift_arcs]"
}
if {![info exists last_template]} {
  error "no table template in $func_path"
}
set merged [linsert $merged $last_template {*}$shift_templates]

set output [open $output_path.partial w]
puts -nonewline $output [join $merged "\n"]
close $output
file rename -force $output_path.partial $output_path
puts "$output_path: $added scan_clk arcs added from $shift_path"
