# ECO database: the edited 1.0 database with the changed nets' new wiring

read_db $::env(STAGE_INPUT)

if {[catch {check_placement -verbose} message]} {
  utl::error FLW 1121 "illegal placement in the ECO database: $message"
}

# the same cells and nets as the edit, and no net left without wires
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 1122 "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
utl::info FLW 1123 "[llength [$block getInsts]] cells, [llength [$block getNets]] nets"

set output_base [file rootname [file rootname $::env(STAGE_OUTPUT)]]
write_def $output_base.def
write_verilog $output_base.v
write_db $::env(STAGE_OUTPUT)
