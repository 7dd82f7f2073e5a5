# SYMMETRY statement for one macro of an abstract LEF

proc fail {message} {
  puts "FAIL lef_symmetry  $message"
  exit 1
}

if {[llength $argv] != 4} {
  fail "usage: lef_symmetry.tcl INPUT_LEF OUTPUT_LEF MACRO SYMMETRY"
}
lassign $argv input output macro symmetry
foreach axis $symmetry {
  if {$axis ni {X Y R90}} { fail "symmetry $symmetry: only X, Y and R90 are legal" }
}

if {[catch {open $input r} channel]} { fail "cannot read $input: $channel" }
set lines [split [read $channel] \n]
close $channel

# The statement goes after SIZE, where LEF puts it.
set inside 0
set found 0
set size_line -1
set old_line -1
set index 0
foreach line $lines {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set inside [expr {$name eq $macro}]
    incr found $inside
  } elseif {$inside && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $macro]\\s*$" $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*SIZE\s} $line]} {
    if {$size_line >= 0} { fail "$macro has two SIZE statements in $input" }
    set size_line $index
  } elseif {$inside && [regexp {^\s*SYMMETRY\s} $line]} {
    set old_line $index
  }
  incr index
}
if {$found != 1} { fail "$found macros named $macro in $input" }
if {$size_line < 0} { fail "$macro has no SIZE statement in $input" }

set statement "  SYMMETRY [join $symmetry { }] ;"
if {$old_line >= 0} {
  puts "replaced: [string trim [lindex $lines $old_line]]"
  set lines [lreplace $lines $old_line $old_line $statement]
} else {
  set lines [linsert $lines [expr {$size_line + 1}] $statement]
}

set channel [open $output.partial w]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $output.partial $output
puts "PASS lef_symmetry  $macro: [string trim $statement] in $output"
