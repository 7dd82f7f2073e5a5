# Last func setup misses on the routed database
# Each combinational cell on a func path at SS within SWAP_MARGIN (ps) of a miss goes to its SLVT
# flavour. The flavours share footprint and pins, so no cell moves and no wire changes. Hold buffers
# keep their flavour, because they exist for the shift hold that a faster cell would take away.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_timing.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics
# The previous round's SPEF is read rather than extracted here, because extraction drops the router's
# patches from the database (eco_top.tcl).
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SWAP_SPEF)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

# swaps
set swapped 0
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 4 \
  -slack_max $::env(SWAP_MARGIN)]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL"} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match hold* [$inst getName]] || [$inst isFixed]} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} continue
    if {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} continue
    set faster [$db findMaster ${stem}SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr swapped
  }
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 931 [format "func at SS: setup %.1f ps before, %.1f ps after %d swaps to SLVT; hold %.1f ps, then %.1f ps" \
  $setup_before $setup_after $swapped $hold_before $hold_after]
if {$setup_after < 0} {
  utl::error FLW 932 "func setup still misses after the swaps"
}
write_db $::env(STAGE_OUTPUT)
