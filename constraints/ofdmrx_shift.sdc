# ofdmrx scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# Shift mode: every clock mux selects scan_clk and the reset synchronizers pass their inputs.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the chains shift. Sign-off holds scan_en at 1, while the flow leaves it free because an ICG
# whose enable is held at 1 passes no edge in OpenSTA and the registers behind it would get no hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}
# Shift mode: the functional clocks are stopped, and with test_mode at 1 they reach no register.
set_case_analysis 0 [get_ports {core_clk smp_clk* ring_clk}]
# Shift mode: each partition's own clock mux selects its scan_clk pin, so its core_clk pin, which the top's
# mux drives with scan_clk in this mode, reaches no partition register. Held here so that the func arcs
# of the partition's view are not timed against scan_clk as well.
set_case_analysis 0 [get_pins u_band*/core_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# other ports
# The functional ports keep their registers on scan_clk in this mode, so they get the scan budget too.
# Resets pass the bypassed synchronizers straight to the registers and are held by the tester.
set functional_inputs [get_ports {adc*_data* adc*_valid smp_rst_n* core_rst_n ring_rst_n ring_in*}]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set functional_outputs [get_ports {adc*_step* dm_* ring_out*}]
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# timing derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macro has only a typical view, so its delays carry 10% in place of the 5% on everything else.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
