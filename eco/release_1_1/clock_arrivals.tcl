# Latest clock arrival at every register clock pin of one level, at SS, written as a table

source [file join [file dirname [info script]] timing_session.tcl]
set run "[load_design slow], SS"
set table [setting CLOCK_ARRIVALS]

set rows 0
set channel [open $table.partial w]
puts $channel "clock,pin,arrival_ps"
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      close $channel
      stop arrivals "no arrival at [plain_name $pin] \[$run\]"
    }
    puts $channel [format "%s,%s,%.2f" [get_name $clock] [plain_name $pin] $arrival]
    incr rows
  }
}
close $channel
file rename -force $table.partial $table
result PASS arrivals "$rows clock pins in $table \[$run\]"
finish
