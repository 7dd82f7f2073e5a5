# Port buffers across the hierarchy: every top port meets buffers only at the top or, when it connects
# only to partition pins, a buffer at each of those pins inside the partition.
# Environment: PORT_TOP_DB (top database), PORT_BAND_DB (partition database), PORT_SKIP (ports held
# constant in both modes, not judged).

proc fail_exit {message} {
  puts "FAIL port_buffers  $message"
  exit 1
}
foreach name {PORT_TOP_DB PORT_BAND_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail_exit "no database in $name" }
}
set skip [expr {[info exists ::env(PORT_SKIP)] ? $::env(PORT_SKIP) : {}}]

proc buffer_like {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# partition ports: each input drives exactly one buffer, each output is driven by one. A clock input
# may drive its clock mux directly, as the partition's own sign-off accepts.
set band_db [odb::dbDatabase_create]
odb::read_db $band_db $::env(PORT_BAND_DB)
set band_block [[$band_db getChip] getBlock]
set band_buffered [dict create]
foreach bterm [$band_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set load [lindex $iterms 0]
    set ok [expr {[llength $iterms] == 1 && ([buffer_like [[$load getInst] getMaster]]
      || [string match *_clock_mux/u_mux [[$load getInst] getName]])}]
  } else {
    set driver [$net getFirstOutput]
    set ok [expr {$driver ne "NULL" && [buffer_like [[$driver getInst] getMaster]]}]
  }
  dict set band_buffered [$bterm getName] $ok
}

# top ports
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(PORT_TOP_DB)
set block [[$top_db getChip] getBlock]
set judged 0
set failures {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $skip $port] >= 0} continue
  incr judged
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set cells {}
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if {$input != [$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] eq "ofdmrx_band"} {
      lappend partition_pins [[$iterm getMTerm] getName]
    } else {
      lappend cells $master
    }
  }
  if {[llength $cells] && ![llength $partition_pins] && [llength [lmap master $cells {
        expr {[buffer_like $master] ? [continue] : $master}
      }]] == 0} continue
  if {![llength $cells] && [llength $partition_pins]} {
    set unbuffered [lmap pin $partition_pins {
      expr {[dict exists $band_buffered $pin] && [dict get $band_buffered $pin] ? [continue] : $pin}
    }]
    if {![llength $unbuffered]} continue
    lappend failures "$port (partition pins without a buffer: [join $unbuffered {, }])"
    continue
  }
  lappend failures "$port ([llength $cells] top cells, [llength $partition_pins] partition pins)"
}

if {$judged == 0} { fail_exit "no port judged in $::env(PORT_TOP_DB)" }
if {[llength $failures]} {
  puts "FAIL port_buffers  [llength $failures] of $judged ports without a buffer: [join [lrange $failures 0 9] {; }]"
  exit 1
}
puts "PASS port_buffers  $judged ports, each meets one buffer at the top or at every partition pin it reaches"
exit 0
