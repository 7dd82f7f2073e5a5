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

The picture is the top after detailed route, three repair rounds and fill (run top-16 in runs/), with the top's units
in colour and the fill in grey. The strip of port buffers along the south edge is too thin to show at this scale;
doc/images/ofdmrx_south_strip.png is a close-up of its west end (port buffers highlighted). Both are made from the
final database by `make images`.

## State

The partition is signed off: rebuilt from a clean checkout as run band-14 (commit `1c4c8de`, every
figure equal to band-13's), it gave SIGNOFF PASS with 27 checks in `signoff run` and in a release run
(`--release`), and again in the same build on the bench of commit `7867de6`. Its RTL is that of
`be2b068`. The top is not signed off. Its latest run, top-16 (flow of commit `032ef4e`), gave SIGNOFF FAIL in a
release run with 28 checks passed and two failed, both on rows of signoff/pending that stood when the
run started: the IR row, whose drop is now met (VDD 1.25%, VSS 1.18%) and which is removed, and the LVS
wells row (896 n-wells of the partitions reported without a tap), which stays open with the one
difference between the levels that remains (the partition's tap cell, see runs/release.rst). Setup
and hold are met in both modes at every corner, and so are DRC, the port buffers, mutants and the
record check. Of the project's own checks on top-16, all pass but flat hold in shift at FF (-6.0 ps at
band 1's reset synchronizer, in signoff/pending). No `make signoff` has yet run through from an empty
build/ without a change, and release 1.0 has not been made. The RTL is frozen at commit `be2b068`, and
the die outline is fixed at 342.144 x 267.300 um (91,455 um2). Figures come from the runs named (records
in runs/, top-16 and band-14 in "Release build from a clean checkout"); bench, coverage and mutant
figures from the top-16 release run and band-13.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Aligned symbol spacing, 64 points | at most 40 cycles | 40.0 cycles | bench run workload | met |
| Joint phase loop, last pilot product to every band's table | at most 16 cycles | 16 cycles | RTL assertions, every bench run | met |
| Line and branch coverage | 90% each | partition 99.3% and 98.4%, top 99.6% and 98.0% | band-13 sign-off, top-16 release run | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | partition 27 and 18, top 27 and 15 (top 20 caught by `reset_smp`) | band-13 sign-off, top-16 release run | met; survivors in runs/mutants.rst |
| Partition sign-off (`signoff run`, every check) | SIGNOFF PASS | SIGNOFF PASS, 27 checks, and in a release run | band-14 (clean checkout), band-13 | met |
| Partition setup / hold, both modes, every corner, extracted | no negative slack | +15.0 ps at SS / +1.7 ps | band-13 and band-14 sign-off | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL in a release run: 28 checks pass; ir fails only on its stale pending row (drop met, row removed), lvs on the wells row | top-16 | open |
| Top setup / hold, both modes, every corner, extracted | no negative slack | +4.2 ps (func, SS) / +12.5 ps (func and shift, FF) | top-16 release run | met |
| Flat timing across the hierarchy | no negative slack | setup +4.2 ps (func, SS); hold +3.1 ps (func, FF), -6.0 ps (shift, FF, band 1's reset synchronizer) | top-16, `make flat-timing` | missed in shift hold |
| core_clk insertion from the block pin, partitions and offsets included | at most 600 ps | 563.2 ps, routed and extracted | top-16, `make clock-report-flat` | met |
| core_clk block pin to partition pin, and inside a partition | plan: 200 ps and 250 ps nominal | 239.9 to 259.6 ps at the tree stage's estimates (top-16), and 209.0 to 244.5 ps routed inside the partition | top-16, band-14 | top share over plan, see runs/top_backend.rst |
| Skew, core_clk across the hierarchy, offsets left out | 100 ps | 84.2 ps across the hierarchy, routed and extracted | top-16, `make clock-report-flat` | met |
| smp_clk insertion / skew within its partition | 350 ps / 80 ps | 189.2 ps / 16.3 ps | band-13, own clock report | met |
| Scheduled offsets | within 150 ps of nominal, arrival within 15 ps | joint_phase_cordic_input, +75 ps: +76.6 to +83.5 ps from the hierarchy's nominal (flat), 8.5 ps from the target at worst; SRAM rows not needed (-38.8 to -17.9 ps and -24.8 to -20.0 ps) | top-16, `make offset-check-flat` | met |
| Hold buffers | under 8% of cell area per level | partition 3.41%, top 6.93% (routed) | band-14, top-16, `make hold-share` | met |
| SLVT share | at most 28% of cells | partition 4.7%, top 21.9% (routed) | band-14, top-16, `make vt-share` | met |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.43%; top VDD 1.25%, VSS 1.18%, each partition loaded with its 18.09 mW | band-13, top-16 release run | met |
| Slew, capacitance | Liberty and SDC limits (slew 320 ps) | top: 273 ps worst, 10.1 fF worst; partition met | top-16, band-13 sign-off | met |
| Port buffers | a buffer at every port | every port (sign-off's port_buffers check) | top-16 release run | met |
| DRC, LVS | no markers | partition clean; top DRC clean on 189 of 945 windows, routing clean, LVS opens, shorts and ports clean; LVS wells: 896 n-wells of the partitions reported without a tap, which `make well-taps` finds tapped (0 of 1,498) | band-13, top-16 | top open on the wells row |
| Power at SS, sustained workload | none | 116.6 mW, partitions at 18.09 mW and SRAMs at 4 mW each | top-16 release run | estimate (SRAM view) |
| Partition cells | planned 26,000 (ceiling 52,000) | 60,007 at synthesis | band-12 | over plan, see the run record "Cell count and FFT size" |
| Top's own cells | planned 17,000 (ceiling 34,000) | 27,103 at synthesis | top-7 | over plan |
| Die | 342.144 x 267.300 um, fixed at RTL freeze | 91,455 um2 | top-16 release run (goal die_area_um2) | met |

Top timing rests on the partition's timing views and on the SRAM's typical-only view, so paths that touch
the SRAMs are estimates.

What is open, in order: the LVS wells row, which the next build addresses with the partition taking
the top's tap cell (the one difference between the two levels' layouts that remained; top-16's
layout with the partition's taps pointed at the top's cell passed sign-off's LVS, runs/release_build.rst); its row is out of signoff/pending for that build, because a release run fails on a
row that nothing fails under, and goes back with the build's figure if the check still fails. The flat
hold miss in shift at FF inside band 1 (a converter reset port into the partition's reset
synchronizer, 18.5 ps better through the partition's view) gets a 20 ps allowance in the top's shift
repairs in the same build. Then the release build itself: one `make signoff SIGNOFF_RUN_ARGS=--release`
from a clean checkout that runs through without a change, and release 1.0; the top's share of the
core_clk tree (up to 260 ps to a partition pin against 200 ps, runs/top_backend.rst); the cell count
against the plan (FFT_POINTS stays 64, see "Cell count and FFT size"). Misses that a check reports stand in signoff/pending. Known design
weaknesses are listed in the specification.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy (for the model and case generator).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, coverage and mutants at both levels, the partition through placement (without setup repair), the floorplan check, and `signoff run --early` at both levels (from a clean checkout with an empty HOME on this 15-core machine: 11 min 40 s on commit `9bd9046`, with a 6-thread sign-off run beside it) |
| `make place` | both levels through placement (synthesis, floorplan, power grid, scan swap, placement) |
| `make check` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates tests/cases/ from the reference model (model/gen_cases.py) |
| `make tables` | regenerates rtl/ofdmrx_tables_pkg.sv (model/gen_rtl_tables.py) |
| `make check-floorplan-band`, `make check-floorplan-top` | the floorplan and scan targets on the placed databases |
| `make xcheck`, `make scan-shift-band`, `make scan-shift-top` | the four-state reset run and the scan shift runs of each level (the top's in Verilator, about 7 minutes) |
| `make band-gds`, `make top-gds` | the partition and the top to GDS |
| `make signoff`, `make handoff` | every level rebuilt and signed off with the own checks; the hand-off views under build/handoff. `make -j3 signoff` runs the partition's sign-off beside the top's flow, and `SIGNOFF_RUN_ARGS=--release` makes both sign-off runs release runs. The partition's stages run at 8 threads and the top's at 12 (`BAND_THREADS`, `TOP_THREADS`), the counts of the recorded runs |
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
| tests/cases/ | generated bench inputs and expected outputs |
| constraints/ | SDC for func and shift at both levels |
| flow/ | ORFS settings, our own stage scripts and the Make fragments |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations, the locked limits and signoff/pending |
| doc/ | the specification, ports and registers, the review table, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
