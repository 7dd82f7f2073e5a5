# top level of release 1.2: the patched RTL, laid out anew by the 1.0 flow, with the release 1.2 partition
include = "signoff/ofdmrx_eco.limits.toml"
design = "designs/ofdmrx_eco.json"

[files]
# The patched RTL is synthesised for the equivalence check only.
synth = "build/release_1_2/ofdmrx/1_synth.v"
odb = "build/release_1_2/ofdmrx/6_final.odb"
gds = "build/release_1_2/ofdmrx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofdmrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofdmrx_shift.sdc"]

# The kit's view of the SRAM carries power tables (5.85 mW a macro at SS in top-11's run), which came on
# top of the 4 mW that the specification takes for IR analysis. The flow's copy of the view has them
# taken out and is otherwise the kit's, so each macro counts 4 mW in all.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]
lib = "build/release_1_2/ofdmrx/views/fakeregfile_128x64.lib"

# The ECO partition, placed four times. Its views are written from its ECO database, and each corner's
# Liberty holds the arcs of both modes.
[[macro]]
name = "ofdmrx_band"
lef = "build/release_1_2/ofdmrx/views/ofdmrx_band.lef"
gds = "build/release_1_2/ofdmrx_band/6_final.gds"
lib = { slow = "build/release_1_2/ofdmrx/views/ofdmrx_band_slow.lib", typical = "build/release_1_2/ofdmrx/views/ofdmrx_band_typical.lib", fast = "build/release_1_2/ofdmrx/views/ofdmrx_band_fast.lib" }
report = "build/signoff/ofdmrx_band_eco/report.json"

[power]
workload = "+test=workload +cases=build/eco/tests/cases"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Clock-domain crossings and asynchronous inputs, as the plan's Clocks and resets section gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_register_file.acknowledge_toggle", "u_register_file.core_ready"]
reason = "the ring handshake: the ring node's request toggle and the register file's acknowledge toggle and ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "a request is held from its toggle until the acknowledge returns, and the register file acts on it only once the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
reason = "read data change only with the acknowledge toggle, in a core reset as well, and are held until the next request; the ring node loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta", "u_core_rst_sync.settled"]
reason = "the core reset, asynchronous at the pin, enters only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta", "u_ring_rst_sync.settled"]
reason = "the ring reset, asynchronous at the pin, enters only its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["smp_rst_n*"]
to = ["u_band*.smp_rst_n"]
reason = "each converter's reset goes straight to its partition, where a reset synchronizer takes it; the partition's own crossings check covers that synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains, and the RTL ties scan_out low"

# Port drivers and loads, and the budgets the locked limits leave to the design: the scan ports in
# func (held by case analysis, but timed against the top's chain ends) and every port in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.03, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The new layout keeps the 1.0 top's ports, pins and outline.
[frozen]
start = "build/ofdmrx/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 lays the patched RTL out anew inside the 1.0 outline, with the 1.0 pins"

# Each repair of release 1.2 at the top taken out again in a copy; the top bench must fail on it.

[[fault]]
patch = "tests/faults/active_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/members_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_pass.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/assertion_guard.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_data_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_offset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/single_measure.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/closing_symbol.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unaligned_release.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refill_all_aligned.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refill_keeps_aligned.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refill_released.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/check_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/check_untracked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/check_single.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pair_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/far_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/offset_kept.patch"
fails = "bench"
