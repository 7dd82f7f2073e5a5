# Top-level detailed route

read_db $::env(STAGE_INPUT)
set reports $::env(STAGE_REPORTS)

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# The routed database is written before the marker check, so that a route with markers can be
# looked at, but only a clean one becomes the stage's output.
write_db $::env(STAGE_OUTPUT)
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]
}
utl::info FLW 801 "detailed route: $markers markers left"
if {$markers > 0} {
  utl::error FLW 803 "$markers detailed route markers, see $reports/route_drc.rpt"
}
