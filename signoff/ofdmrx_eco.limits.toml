# Jaconet-OFDMRX top level, from the specification, for the ECO on release 1.0: the same limits as the frozen design
kind = "block"
kit = "asap7"
cells = 34000                    # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.0                # the top's share of 3% per rail; 1.0% is the partition's

[routing]
top_layer = "M7"                 # M8 and M9 carry power only

[timing]
max_delay_ns = 0.941             # no crossing bound longer than one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "smp_clk*"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# converter ports: source synchronous, so the budget counts from the forwarded clock at the pin
[[timing.port]]
name = "adc*_data*"
modes = ["func"]
input_ns = [0.1, 0.85]
against = "pin"

[[timing.port]]
name = "adc*_valid"
modes = ["func"]
input_ns = [0.1, 0.85]
against = "pin"

[[timing.port]]
name = "adc*_step*"
modes = ["func"]
output_ns = [0.0, 0.47]

# demapper port
[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 0.375]

# register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[power]
corner = "SS"                       # every target is at SS
macro_mw.fakeregfile_128x64 = 4.0   # each buffer SRAM, for IR analysis

# one aligned 256-subcarrier symbol every 40 cycles; at 32 points, 128 subcarriers every 20
[[goal]]
figure = "cycles_per_256_subcarriers"
value = "bench_symbol_cycles * 64 / bench_fft_points"
max = 40.0

# the rectangular outline fixed at RTL freeze (342.144 x 267.300 um, partitions at 58% utilization), never grown
[[goal]]
figure = "die_area_um2"
max = 91456
