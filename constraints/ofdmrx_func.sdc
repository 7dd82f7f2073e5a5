# ofdmrx functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
foreach band {0 1 2 3} {
  create_clock -name smp_clk$band -period 1882 [get_ports smp_clk$band]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Functional mode: the clock muxes pass the functional clocks and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester holds scan_clk low, and with test_mode at 0 it reaches no register.
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# converter ports
foreach band {0 1 2 3} {
  set converter [get_ports [list adc${band}_data* adc${band}_valid]]
  set_input_delay -clock smp_clk$band -max 850 $converter
  set_input_delay -clock smp_clk$band -min 100 $converter
}

set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 470 [get_ports adc*_step*]
set_output_delay {*}$core_outside -min 0 [get_ports adc*_step*]

# demapper port
set_output_delay {*}$core_outside -max 375 [get_ports dm_*]
set_output_delay {*}$core_outside -min 0 [get_ports dm_*]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# scan ports
# Scan ports carry data only in shift mode. Here scan_in reaches the chains through the scan inputs, which
# scan_en holds off, so the scan ports get a share of the core clock's period to keep every port constrained.
# The chain ends of the partitions cross up to 250 um of channel to the west edge, so the top leaves only
# 200 ps outside.
# Each scan port meets the first or last flop of its chain, so it counts against that chain's clock:
# chain 1 runs on ring_clk, and the odd chains from 3 on pass through a partition's smp_clk chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set_input_delay {*}$core_outside -max 200 $core_scan_inputs
set_input_delay {*}$core_outside -min 30 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_output_delay {*}$core_outside -max 200 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 200 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 30 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 200 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]
foreach band {0 1 2 3} {
  set smp_outside [at_mean_arrival smp_clk$band]
  set chain [expr {2 * $band + 3}]
  set_input_delay {*}$smp_outside -max 200 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$smp_outside -min 30 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$smp_outside -max 200 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$smp_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach band {0 1 2 3} {
  set_input_delay -clock smp_clk$band 0 [get_ports smp_rst_n$band]
}

# The resets are asynchronous and each one enters its domain through a reset synchronizer (the top's own
# for core_rst_n and ring_rst_n, the partition's for smp_rst_n), so only the wire to the first stage is bounded.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n smp_rst_n*}]
# Reset synchronizer inputs, see above: no hold relation to the clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n smp_rst_n*}]

# register ring crossings
# The ring node hands each request to the register file by a toggle through a synchronizer, with address
# and data held until the acknowledge toggle returns the same way, so each wire needs only a bound.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Toggle handshake between ring_clk and core_clk, see above: no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# timing derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has only a typical view, so its delays carry 10% in place of the 5% on everything else.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
