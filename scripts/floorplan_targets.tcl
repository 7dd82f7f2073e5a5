# Floorplan and scan targets of both levels, read by check_floorplan.tcl

# cells
set flop_masters {DFF* SDF* ASYNC_DFF*}
set scan_masters {SDFH*}
set tap_masters {TAPCELL*}
set reset_sync_module reset_sync
set synchronizer_module synchronizer
set synchronizer_first_stage meta*
set test_ports {scan_clk scan_en test_mode}

# band partition
# Ports are matched against the patterns in order, and the first match gives the edge.
dict set targets ofdmrx_band core_utilization 0.58
dict set targets ofdmrx_band utilization_tolerance 0.01
dict set targets ofdmrx_band signal_layer M6
dict set targets ofdmrx_band highest_layer M6
dict set targets ofdmrx_band pin_sides {south {adc_* smp_*} north *}
dict set targets ofdmrx_band chains 2

# top
dict set targets ofdmrx signal_layer M7
dict set targets ofdmrx highest_layer M9
dict set targets ofdmrx pin_sides {
  south {adc* smp_clk* smp_rst_n*}
  north {dm_*}
  west {core_clk core_rst_n ring_* scan_* test_mode}
}
dict set targets ofdmrx chains 10
# the outline fixed at RTL freeze
dict set targets ofdmrx die_um {342.144 267.300}
dict set targets ofdmrx keepout_width 0.25
dict set targets ofdmrx keepout_height [expr {1.0 / 3.0}]
dict set targets ofdmrx keepout_layers {M1 M2 M3 M4 M5 M6 M7}
dict set targets ofdmrx channel_max 12.0
dict set targets ofdmrx partition_master ofdmrx_band
dict set targets ofdmrx partition_pattern {u_band(\d)$}
dict set targets ofdmrx sram_master fakeregfile_128x64
dict set targets ofdmrx sram_pattern {sram_([ab])(\d)}
# A partition's chain k passes through it from scan_in[k] to scan_out[k] on the clock of this pin.
dict set targets ofdmrx partition_chain_clocks {core_clk smp_clk}

# The outline is snapped to the site and row grid, so the keep-out edges may sit up to one site or
# one row off the exact fraction of the die.
set site_width 0.054
set row_height 0.270
