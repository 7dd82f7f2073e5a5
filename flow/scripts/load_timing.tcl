# Stage database with slow and fast libraries, wire RC and the mode's constraints

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM

# libraries
# The release dates are the platform's own, so every stage times with the views that synthesis used.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release
    }
  }
}
if {[info exists ::env(MACRO_LIBS_SLOW)]} {
  foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty -corner slow $lib }
  foreach lib $::env(MACRO_LIBS_FAST) { read_liberty -corner fast $lib }
}

read_db $::env(STAGE_INPUT)

# wire parasitics
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)

set_dont_use $::env(DONT_USE_CELLS)

# constraints
# Every SDC warning stops the stage: a pattern that matches nothing (STA-0366 and its kin) would
# otherwise drop an exception or a port budget without notice.
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id msg} {
  utl::error STA $id "$msg (warnings are errors while the constraints are read)"
}
set sdc_failed [catch {read_sdc $::env(STAGE_SDC)} sdc_message]
rename ::sta::sta_warn ""
rename ::sta::sta_warn_lenient ::sta::sta_warn
if {$sdc_failed} {
  utl::error FLW 101 "constraints $::env(STAGE_SDC) rejected: $sdc_message"
}

# converter resets in shift
# Flat timing read the removal checks at band 1's converter reset synchronizers 18.5 ps worse than the
# top did through the partition's view (top-16: -6.0 ps flat, +12.5 ps at the top), because the flat
# budget counts from a partition register and the top's from one of its own. The top's shift stages
# therefore repair those ports to a minimum input delay tightened by that allowance.
if {[info exists ::env(RESET_HOLD_ALLOWANCE)]} {
  set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$::env(RESET_HOLD_ALLOWANCE)}] [get_ports smp_rst_n*]
}
