# band partition of release 1.1: the 1.0 partition with the acquisition restart made by ECO
include = "signoff/ofdmrx_band_eco.limits.toml"
design = "designs/ofdmrx_band_eco.json"

[files]
# The patched RTL is synthesised for the equivalence check only.
synth = "build/ofdmrx_band_eco/1_synth.v"
odb = "build/ofdmrx_band_eco/7_final.odb"
gds = "build/ofdmrx_band_eco/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofdmrx_band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofdmrx_band_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains, and the RTL ties scan_out low"

# Port budgets of the partition, derived from the top's floorplan (see the plan, Timing budgets).
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.1, 0.85]
against = "pin"

[[timing.port]]
name = "adc_valid"
modes = ["func"]
input_ns = [0.1, 0.85]
against = "pin"

[[timing.port]]
name = "adc_step_*"
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings and asynchronous inputs, as the plan's Clocks and resets section gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray", "u_input_fifo.read_gray", "u_input_fifo.write_binary[4]", "u_input_fifo.read_binary[4]", "u_input_fifo.overflow_toggle"]
reason = "the FIFO's Gray pointers and the overflow toggle, each through a two-flop synchronizer; synthesis merges the top bit of each binary pointer with the Gray code's top bit, which is the same value"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_smp_reset_sync.meta", "u_smp_reset_sync.settled"]
reason = "the converter's reset, asynchronous at the pin, enters only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["read_reset_q", "u_smp_reset_sync.settled"]
reason = "each FIFO side's reset is carried into the other side's domain through a reset synchronizer, so both pointers are held while either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.g_word[*].stored"]
reason = "FIFO words, written on smp_clk and read on core_clk only once the synchronized write pointer shows them written"

# The ECO against the routed 1.0 partition. The 1.0 loss driver is replaced, and the new cells sit at
# the loss decode and at the D pins of the sequencer and status registers.
[frozen]
start = "build/ofdmrx_band/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_cp_sync/_474_"]
reason = "u_cp_sync/_474_ is the 1.0 loss driver, replaced by u_cp_sync/eco_loss, which adds the acquisition term"

[[goal]]
figure = "cells_added"
max = 39

[[goal]]
figure = "cells_removed"
max = 1

# u_cp_sync/_465_, an AND3 ahead of the loss decode, goes from RVT to SLVT (the same footprint) to win
# back the setup slack that the slower loss driver costs.
[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
