# Jaconet-OFDMRX

Jaconet-OFDMRX is the receive demodulator for one polarization of a digital-subcarrier coherent
pluggable. Four converter slices each deliver one band at two samples per core cycle. Each band is
demodulated in its own hardened partition (`ofdmrx_band`, placed four times): an asynchronous input
FIFO, cyclic-prefix removal with symbol timing, an NCO and derotator, a sampling-phase detector that
steps its converter between symbols, a 64-point radix-2^2 FFT and pilot extraction with a per-band
frequency estimator. The top (`ofdmrx`) buffers the bands in eight 128x64 SRAMs, releases one aligned
256-subcarrier symbol to the demapper every 40 cycles, restores the inner band edges, closes a joint
phase loop over all four bands and carries an 8-bit register ring. It is hardened in ASAP7 at
1.0625 GHz (941 ps), in func and shift modes.

![Top level after routing and fill: the four partitions in the west, the SRAM pairs above the keep-out](doc/images/ofdmrx_final.png)

The picture is the top after detailed route, three repair rounds and fill (run top-17 in runs/), with the top's units
in colour and the fill in grey. The strip of port buffers along the south edge is too thin to show at this scale;
doc/images/ofdmrx_south_strip.png is a close-up of its west end (port buffers highlighted). Both are made from the
final database by `make images`.

## State

Release 1.2 repairs thirteen faults that were seen at the top-level ports of releases 1.0 and 1.1
with legal input, and the faults that reviews of the repaired rules then found (specification,
"Release 1.2"; review table, "Review of the release 1.2 rules", "Review of the band phase offsets"
and "Review of the checks under noise"). Its RTL, model, benches, cases and specification are patches
under eco/ applied after 1.1's, and both levels are laid out anew by the 1.0 flow. The top gives each
band a phase offset that it measures against the joint sum when the band joins, and checks every
active band in turn so that its offset follows its drift. The latest repair makes those decisions
robust to noise on the converters: a band leaves the active set after two checks in a row beyond
11.25 degrees on one side, or one beyond 45 degrees, and a joining band may also enter on the sum of
two measurements. The repairs change the top only, so the partition's layout stands.

Release 1.2 gives SIGNOFF PASS in both of its configurations, on builds made here from an empty
build/ by the flow of commit `4c84254` (top-30 and band-19). Later commits change documents and one
comment in that flow. top-29, the layout before, failed
sign-off's slew limit at one pin, `wire10668/A` at the far end of `adc2_step_bwd`'s wire over band 0
(320.7 ps at SS against 320). The top flow now ends with a slew round that gives a wider driver to
each net whose load pins exceed 290 ps at SS, and on top-30 that took the pin to 276.3 ps. `make
signoff` as one command, which also signs off release 1.0, has not been run on this commit. The
figures below come from band-19 and top-30, the bench figures from the same commit. What stands:

- Both benches pass on the patched RTL (`make eco-check`, which CI runs), and every new test fails on
  the RTL without its repair. The top bench keeps twelve runs, the most that its configuration
  allows. `workload` carries noise 20 dB below the signal and must release every symbol after its
  start-up, `stop_gap` carries noise 10 dB below, and `resync` turns bands away from the others on
  their carriers. On the release 1.2 `joint_phase` before the noise repair, five runs fail. `[[fault]]`
  entries: 9 of 9 at the partition, 18 of 18 at the top. Mutants at the top: 27 of 30, 15 of 20 in
  control logic, each survivor of a kind recorded as equivalent (runs/mutants.rst).
- In the reference model, four bands on one carrier release every symbol after the start-up at 20,
  15, 10 and 7 dB signal to noise per sample (962 to 982 of 1,000); before the repair, 699 to 772 at
  20 dB and 3 to 17 at 10 dB (runs/release_1_2.rst, "Noise on the converters and the checks").
- Partition (band-19): `signoff run signoff/ofdmrx_band_eco.toml --release` gives SIGNOFF PASS with
  29 checks, setup +18.8 ps, hold +4.3 ps, 20.43 mW, here on a build from an empty build/. It keeps
  the 1.0 core (120.582 x 120.690 um) and pins, so it starts at 60.6% of its core against the plan's
  58%, listed in signoff/pending as `band_utilization`.
- Top (top-30): the second repair round trims the joint phase offset after the clock slew buffers,
  keeps the offset's sinks on one leaf and may take delay out; the routed runs of the second and
  third rounds route every signal net again, since their incremental routes stopped with DRT-1231;
  the first round falls back to sizing when a buffer move meets a broken route tree (RSZ-0074); the
  SLVT swap covers func paths within 20 ps; the last round widens drivers against slew.
  `signoff run signoff/ofdmrx_eco.toml --release` (after a record run for the new figures) gives
  SIGNOFF PASS with 32 checks, setup +12.1 ps, hold +13.8 ps, 127.5 mW. The worst slew is 319.8 ps at
  `wire10072/A`, 0.2 ps under the limit, at the end of band 2's scan_clk branch, whose wire across
  the partition beside it carries almost all of that slew.
- Own checks on top-30 and band-19: the joint phase offset's 32 sinks arrive +79.8 to +86.2 ps from
  nominal, 11.2 ps from the +75 ps target at worst (at most 15), and core_clk insertion is 561.8 ps
  (at most 600), skew 86.4 ps. Flat timing passes (func setup +12.1 ps at SS, hold +3.9 ps at FF in
  both modes). Scan shift through all ten top chains, the four-state run, the hold-buffer share
  (6.55%), the SLVT share (21.3%) and n-well taps pass. `make handoff` wrote the hand-off views of
  top-30 and band-19, and `make handoff-check` read them back with every item passing.

Open in release 1.2: the partition's utilization, and one `make signoff` as a single command on this
commit. `make signoff` builds release 1.0 and release 1.2 and signs off all four configurations, 1.2
under the two ECO configurations. Release 1.0 and release 1.1 keep every fault that release 1.2
repairs.

![Release 1.2 top after routing and fill (top-30)](doc/images/ofdmrx_release_1_2.png)

Release 1.2 targets, from band-19 and top-30:

| Target (specification) | Limit | Measured | State |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run, 29 checks (band-19) | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run, 32 checks (top-30) | met |
| Partition setup / hold, extracted | no negative slack | +18.8 ps / +4.3 ps | met |
| Top setup / hold, extracted | no negative slack | +12.1 ps / +13.8 ps | met |
| Flat timing across the hierarchy | no negative slack | setup +12.1 ps (func, SS); hold +3.9 ps (func and shift, FF) | met |
| core_clk insertion / skew across the hierarchy | 600 ps / 100 ps | 561.8 ps / 86.4 ps | met |
| smp_clk insertion / skew in the partition | 350 ps / 80 ps | 188.3 ps / 13.6 ps | met |
| Joint phase offset, flat | every sink within 15 ps of +75 ps | +79.8 to +86.2 ps, 11.2 ps at worst | met |
| Hold buffers / SLVT share | under 8% / at most 28% | 3.27% and 6.55% / 5.6% and 21.3% | met |
| Released lanes on one carrier (`one_carrier`) | within 6 degrees of each other | 5.28 degrees at worst, 3.81 from the sent phase | met |
| Released symbols with noise on the converters (`workload`, 20 dB) | every symbol after the start-up | every symbol after the start-up | met |
| Partition utilization at the floorplan | 58% | 60.6% | missed, listed |
| Power at SS, sustained workload | none | 127.5 mW (partitions 20.43 mW each) | estimate |

Release 1.1 (a gap flag on a word popped in acquisition restarts the acquisition, made as an ECO on
the routed 1.0 databases) is signed off at commit `4edb8ba`. Its netlist ECO is no longer part of the
build. Its make stages and scripts are kept in eco/release_1_1/ and run, with `make eco-images` for
the picture below, at commit `b43456a`, whose `make signoff` is recorded below.
Its databases are those of commit `d83470f`, unchanged
since. Its figures come from the sign-off runs band-eco-2 and top-eco-2, repeated by that `make
signoff` as band-eco-3 and top-eco-4 with the same figures, and from the project's own checks on the
same databases (runs/release_1_1.rst holds every figure and run of 1.1; later commits change
documents and records only). What stands:

- The specification, the patches under eco/ (the patched benches fail on the 1.0 RTL in the new cases
  and pass on the patched RTL; `make eco-check`, which CI runs), and both ECOs as make stages.
- Partition (`ofdmrx_band_eco`): SIGNOFF PASS in a release run (29 checks) after a record run of its
  own. A 39-cell netlist edit at the loss decode, one AND3 swapped to SLVT for setup, 79 nets routed
  with every other net held, twelve 5 nm routing blockages (flow/ofdmrx_band/eco_blockages.txt) that
  keep the new vias off corner-spacing conflicts with held vias. Equivalence with the resynthesised
  patched RTL, frozen, bench, gatesim, routing and drc pass; setup +15.0 ps, hold +1.0 ps.
- Top (`ofdmrx_eco`): the ECO partition's views and one offset trim, the joint phase offset's leaf
  buffer swapped from SLVT to LVT (no cell moved, no net rerouted). SIGNOFF PASS in a release run
  (31 checks, levels among them on the partition's passing report), with the record check on figures
  recorded from the same top database with the earlier partition views (top-eco): setup +18.3 ps,
  hold +10.7 ps, bench 21 of 21, power 116.63 mW.
- Own checks on the ECO databases: flat timing (setup +12.5 ps, hold +3.0 ps at FF in both modes), the
  offset 6.3 ps from its target at worst (1.0: 13.3 ps), core_clk insertion 556.9 ps and skew 80.9 ps,
  hold and SLVT shares, n-well taps, the four-state run, scan shift at both levels and the hand-off
  read-back all pass. The partition's clock-arrival comparison fails its own 0.5 ps bar (92 sinks,
  worst +0.91 ps), from coupling of the new wires onto held clock wires; sign-off's slack includes it.
  It stood in signoff/pending as `eco_clock_compare` until release 1.2 took the ECO out of the build.
- Also on the closed route: a record run of the top on the final partition views (top-eco-3, SIGNOFF
  PASS, the same figures as recorded), two more draws of the partition's drc windows (`--seed`
  11 and 12) and one of the top's (`--seed` 11), all with 0 markers.
- One `make -j3 signoff SIGNOFF_JOBS=7 SIGNOFF_BAND_JOBS=2 SIGNOFF_RUN_ARGS=--release` on a fresh
  clone of commit `b43456a`, with build/ empty, ran to its end in 3 h 14 min with exit status 0:
  SIGNOFF PASS at `ofdmrx_band` (27 checks, band-17), `ofdmrx` (30, top-19), `ofdmrx_band_eco` (29,
  band-eco-4) and `ofdmrx_eco` (31, top-eco-5), with every figure as before, and every own check on the
  1.0 and the ECO databases passed, the two hand-off read-backs included (runs/release_1_1.rst, "One
  command from an empty build/"). An earlier build on a clean checkout had run the same in three parts.

Open in release 1.1: the partition's clock-arrival comparison, and the items below
that stay open after release 1.0. The 1.0 hand-off keeps its doubled partition cells and layer 31/0,
which the 1.1 stream removes (integration notes, "GDS merge").

![Partition ECO: the 39 new cells (green) and the 79 nets routed again (yellow) in cp_sync](doc/images/ofdmrx_band_eco.png)

The picture is the partition's ECO database of run band-eco-2, drawn by `make eco-images` at commit `b43456a`.

Release 1.1 targets, from the release runs band-eco-3 and top-eco-4 of `make signoff` on a clean checkout
and the own checks that it ran on their databases (the same figures as band-eco-2 and top-eco-2):

| Target (specification) | Limit | Measured | State |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run, 29 checks | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run, 31 checks | met |
| Partition setup / hold, extracted | no negative slack | +15.0 ps / +1.0 ps | met |
| Top setup / hold, extracted | no negative slack | +18.3 ps / +10.7 ps | met |
| Flat timing across the hierarchy | no negative slack | setup +12.5 ps (func, SS); hold +3.0 ps (func and shift, FF) | met |
| core_clk insertion / skew across the hierarchy | 600 ps / 100 ps | 556.9 ps / 80.9 ps | met |
| Joint phase offset, flat (1.1 trim) | every sink within 10 ps of +75 ps | +68.7 to +75.6 ps, 6.3 ps at worst | met |
| Hold buffers / SLVT share | under 8% / at most 28% | 3.41% and 6.83% / 4.7% and 21.9% | met |
| Aligned symbol spacing | at most 40 cycles | 40 cycles (bench) | met |
| Power at SS, sustained workload | none | 116.63 mW | estimate |
| ECO size (partition / top) | set from the patch | 39 added, 1 removed, 1 resized, 79 nets / 1 resized, 0 nets | met |


Release 1.0, commit `17903c8`, stays signed off at both levels, and `make` still rebuilds it; it keeps every fault that release 1.2 repairs. One `make -j3 signoff SIGNOFF_JOBS=12
SIGNOFF_RUN_ARGS=--release` on a fresh clone of `17903c8`, with build/ empty, ran through without a change
in 4 h 17 min (partition run band-15, top run top-17). Its release runs gave SIGNOFF PASS at
`ofdmrx_band` (26 checks) and at `ofdmrx` (29 checks), and every one of the project's own scripts
passed on the same databases: flat timing in both modes at SS and FF, insertion and skew across the
hierarchy, the offset table, hold-buffer and SLVT shares, n-well taps, the scan shift through every
chain, the four-state runs and the read-back of every hand-off view, with no row for 1.0 in signoff/pending. The lock
check is not applicable in a clone without the lock beside it, and passed at both levels in the working
checkout on the same limits. The RTL is frozen at commit `be2b068`, and the die outline is fixed at
342.144 x 267.300 um (91,455 um2). Every figure below comes from that build unless its row names another
run (records in runs/, "Release build").

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Aligned symbol spacing, 64 points | at most 40 cycles | 40.0 cycles | bench run workload, top-17 release run | met |
| Joint phase loop, last pilot product to every band's table | at most 16 cycles | 16 cycles | RTL assertions, every bench run | met |
| Line and branch coverage | 90% each | partition 99.3% and 98.4%, top 99.6% and 98.0% | band-15 and top-17 release runs | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | partition 27 and 18, top 27 and 15 | band-15 and top-17 release runs | met; survivors in runs/mutants.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run, 26 checks | band-15 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in a release run, 29 checks | top-17 | met |
| Partition setup / hold, both modes, every corner, extracted | no negative slack | +15.0 ps (func, SS) / +1.7 ps (shift, FF) | band-15 | met |
| Top setup / hold, both modes, every corner, extracted | no negative slack | +11.6 ps (func, SS) / +12.7 ps (func and shift, FF) | top-17 | met |
| Flat timing across the hierarchy | no negative slack | setup +11.6 ps (func, SS); hold +3.2 ps (func and shift, FF), +5.7 ps (shift, SS) | top-17, `make flat-timing` | met |
| core_clk insertion from the block pin, partitions and offsets included | at most 600 ps | 549.9 ps, routed and extracted | top-17, `make clock-report-flat` | met |
| core_clk block pin to partition pin, and inside a partition | plan: 200 ps and 250 ps nominal | 249.0 to 258.1 ps at the tree stage's estimates, and 209.0 to 244.5 ps routed inside the partition | top-17, band-15 | top share over plan, see runs/top_backend.rst |
| Skew, core_clk across the hierarchy, offsets left out | 100 ps | 80.9 ps, routed and extracted | top-17, `make clock-report-flat` | met |
| smp_clk insertion / skew within its partition | 350 ps / 80 ps | 189.2 ps / 16.3 ps | band-15, `make clock-report-band` | met |
| Scheduled offsets | within 150 ps of nominal, arrival within 15 ps | joint_phase_cordic_input, +75 ps: +61.7 to +68.6 ps from the hierarchy's nominal (flat), 13.3 ps from the target at worst; +64.4 to +71.3 ps at the top alone; SRAM rows not needed (-36.3 to -15.0 ps and -23.1 to -18.3 ps) | top-17, `make offset-check-flat` | met |
| Hold buffers | under 8% of cell area per level | partition 3.41%, top 6.83% (routed) | band-15, top-17, `make hold-share` | met |
| SLVT share | at most 28% of cells | partition 4.7%, top 21.9% (routed) | band-15, top-17, `make vt-share` | met |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.43%; top VDD 1.25%, VSS 1.18%, each partition loaded with its 18.09 mW | band-15, top-17 | met |
| Slew, capacitance | Liberty and SDC limits (slew 320 ps) | top: 274 ps worst, 11.0 fF worst; partition met | top-17, band-15 | met |
| Port buffers | a buffer at every port | every port (sign-off's port_buffers check) | top-17 | met |
| DRC, LVS | no markers | both levels clean; the top's deck on 189 of 945 windows; LVS wells, opens, shorts and ports clean at the top; `make well-taps`: 0 of 1,498 merged n-wells untapped | band-15, top-17 | met |
| Power at SS, sustained workload | none | 116.6 mW, partitions at 18.09 mW and SRAMs at 4 mW each | top-17 | estimate (SRAM view) |
| Partition cells | planned 26,000 (ceiling 52,000) | 60,007 at synthesis, 66,571 placed | band-15 | over plan, see the run record "Cell count and FFT size" |
| Top's own cells | planned 17,000 (ceiling 34,000) | 27,103 at synthesis, 32,953 placed | top-17 | over plan |
| Die | 342.144 x 267.300 um, fixed at RTL freeze | 91,455 um2 | top-17 (goal die_area_um2) | met |

Top timing rests on the partition's timing views and on the SRAM's typical-only view, so paths that touch
the SRAMs are estimates. Flat timing with both netlists stands beside it.

What stays open after release 1.0: the top's share of the core_clk tree (up to 258 ps to a partition pin
against the plan's 200 ps, runs/top_backend.rst), and the cell count against the plan (FFT_POINTS stays
64, and a 32-point build, estimated at about 225,000 cells in all, needs a redesign of the FFT stages,
pilot map, output order, guard subcarriers and acquisition, see "Cell count and FFT size"). The offset's
flat arrival is 13.3 ps from its target against the 15 ps allowed, the least margin of any figure above.
The DRC deck runs on a sample of the top's windows (189 of 945), as the command does by default. Known
design weaknesses are listed in the specification.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy (for the model and case generator).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench` on the 1.0 and the ECO configurations, then for release 1.2 coverage and mutants at both levels, the partition through placement (without setup repair), the floorplan check (with the listed utilization miss) and `signoff run --early` at both levels (`.ci/run` on a fresh clone of commit `cb7b947` with no HOME: exit 0 in 9 min 4 s) |
| `make place` | both levels through placement (synthesis, floorplan, power grid, scan swap, placement) |
| `make check` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates tests/cases/ from the reference model (model/gen_cases.py) |
| `make tables` | regenerates rtl/ofdmrx_tables_pkg.sv (model/gen_rtl_tables.py) |
| `make check-floorplan-band`, `make check-floorplan-top` | the floorplan and scan targets on the placed databases |
| `make xcheck`, `make scan-shift-band`, `make scan-shift-top` | the four-state reset run and the scan shift runs of each level (the top's in Verilator, about 7 minutes) |
| `make band-gds`, `make top-gds` | the partition and the top to GDS |
| `make signoff`, `make handoff` | release 1.0 rebuilt with its two sign-off runs, own checks and 1.0 hand-off, and release 1.2 laid out in build/release_1_2/ with the two ECO sign-off runs, the own checks on its databases and its hand-off views under build/handoff. `make -j3 signoff` runs the partitions' sign-off beside the top's flow and the 1.0 and ECO top sign-off runs side by side (`SIGNOFF_JOBS=7` each on 15 cores), and `SIGNOFF_RUN_ARGS=--release` makes every sign-off run a release run. The partition's stages run at 8 threads and the top's at 12 (`BAND_THREADS`, `TOP_THREADS`), the counts of the recorded runs |
| `make signoff-1.0`, `make handoff HANDOFF_RELEASE=1.0` | the 1.0 part of `make signoff` alone: the 1.0 sign-off runs and own checks on the rebuilt 1.0 databases, and the 1.0 hand-off under build/handoff_1_0 |
| `make eco-copy`, `make eco-check`, `make eco-cases` | the patched copies of RTL, model, benches and cases under build/eco; lock, design and bench of both ECO configurations; the ECO cases written again from the patched generator |
| `make release-band`, `make release-top`, `make release-band-report` | release 1.2's partition and top to GDS by the 1.0 flow, and the partition's timing on extracted parasitics |
| `make eco-reports`, `make eco-xcheck`, `make eco-scan-shift-band`, `make eco-scan-shift-top` | the own checks on the release 1.2 databases |
| `make report-targets` | the own checks of insertion, skew, offsets, hold share and SLVT share across the hierarchy, n-well taps of the top GDS and flat timing |
| `make handoff-check`, `make handoff-check-bad` | every hand-off view read back in fresh sessions, and the same check failing on five spoiled views |
| `make well-taps-bad` | the bad inputs of the n-well tap check (a missing GDS, taps taken out of the top and of the partition), each of which must fail it |

CI runs `.ci/run`, which installs what it needs and runs `make ci`. build/ is a link to a folder
outside the checkout, made by hand, so that a release run starts empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/ofdmrx_pkg.sv holds the sizes |
| tb/ | the top and partition testbenches and the buffer macro model |
| model/ | the bit-true reference model and the case generator |
| tests/cases/ | generated bench inputs and expected outputs (release 1.0) |
| tests/faults/ | patches that take each repair of release 1.2 out again, for sign-off's faults check |
| constraints/ | SDC for func and shift at both levels |
| flow/ | ORFS settings, our own stage scripts and the Make fragments |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations, the locked limits and signoff/pending |
| eco/ | the patches of releases 1.1 and 1.2, their cases, and the 1.1 netlist ECO that is no longer built |
| doc/ | the specification, ports and registers, the review table, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
