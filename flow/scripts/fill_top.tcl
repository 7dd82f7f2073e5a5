# Top-level fill and final views

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# fill
# Every Vt flavor needs its own fillers, and only plain fillers go in, as in the partition.
set fill_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  set vt_tag [string map {VT ""} $vt]
  lappend fill_cells FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag
}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 802 "illegal placement after fill: $message"
}

# The database and DEF are written before any extraction, which drops the router's patches.
set final [file rootname [file rootname $::env(STAGE_OUTPUT)]]
write_def $final.def
write_verilog $final.v
write_db $::env(STAGE_OUTPUT)
