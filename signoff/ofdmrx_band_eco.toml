# band partition of release 1.2: the patched RTL, laid out anew by the 1.0 flow
include = "signoff/ofdmrx_band_eco.limits.toml"
design = "designs/ofdmrx_band_eco.json"

[files]
synth = "build/release_1_2/ofdmrx_band/1_synth.v"
odb = "build/release_1_2/ofdmrx_band/6_final.odb"
gds = "build/release_1_2/ofdmrx_band/6_final.gds"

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

# The new layout keeps the 1.0 partition's interface, so the top's floorplan and pin plan stand.
[frozen]
start = "build/ofdmrx_band/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 lays the patched RTL out anew inside the 1.0 outline, with the 1.0 pins"

# Each repair of release 1.2 taken out again in a copy; the partition bench must fail on it.

[[fault]]
patch = "tests/faults/framing_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_any_length.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/metric_sign.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/step_spacing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/window_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/window_zero_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_pass.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pass_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/estimate_across_gap.patch"
fails = "bench"
