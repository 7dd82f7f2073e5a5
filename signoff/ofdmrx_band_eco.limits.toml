# Jaconet-OFDMRX band partition, from the specification, for the ECO on release 1.0: the same limits as the frozen design
kind = "block"
kit = "asap7"
cells = 52000                    # twice the partition's estimate of 26,000

[limits]
ir_drop_pct = 1.0                # the partition's share of 3% per rail; 2.0% is the top's

[power]
corner = "SS"                    # every target is at SS

[routing]
top_layer = "M6"                 # M7 is left to the top

[timing]
max_delay_ns = 0.941             # no crossing bound longer than one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]
