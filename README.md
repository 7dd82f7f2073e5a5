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

The picture is the top after detailed route, three repair rounds and fill (run top-12 in runs/), with the top's units
in colour and the fill in grey. The strip of port buffers along the south edge is too thin to show at this scale;
doc/images/ofdmrx_south_strip.png is a close-up of its west end (port buffers highlighted). Both are made from the
final database by `make images`.

## State

The partition is signed off: rebuilt from a clean checkout as run band-14 (commit `1c4c8de`, every
figure equal to band-13's), it gave SIGNOFF PASS with 27 checks in `signoff run` and in a release run
(`--release`). Its RTL is that of `be2b068`. The latest top that reached sign-off is top-12 (flow of
commit `4caf40b`): every port that switches meets its own buffer at the top, the joint phase loop has a
scheduled offset, and the joint phase registers that had a branch of their own sit in the column. Its
sign-off run (recorded with --record) gave SIGNOFF FAIL: 27 checks pass, setup and hold in both modes at
every corner, the port buffers and DRC among them; IR failed on VDD (41.6% at the south strip of port
buffers, whose VDD rail lost its M6 strap in the power grid stage), and LVS stays open on its 'tool:' row
(n-wells of the partitions, which `make well-taps` finds tapped). Three of the project's own checks miss
on top-12: core_clk skew across the hierarchy (116.7 ps), the offset's arrival measured across the
hierarchy (29.0 ps from its target) and flat hold in shift at FF (-5.1 ps inside band 2). The power grid
fix and the trim of the partition clock branches on the routed tree (top-13, runs/top_backend.rst) have
not reached sign-off: top-13 and the top of the release build (runs/release.rst) both stopped in the
first repair round on one router short beside band 3, which the floorplan of commit `490beaf` removes at
its cause. The block as a whole is therefore not signed off, and release 1.0 has not been made. The
RTL is frozen at commit `be2b068`, and the die outline is fixed at 342.144 x 267.300 um (91,455 um2). Figures come from the runs named (records in
runs/); bench, coverage and mutant figures from sign-off runs band-13 and top-12.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Aligned symbol spacing, 64 points | at most 40 cycles | 40.0 cycles | bench run workload | met |
| Joint phase loop, last pilot product to every band's table | at most 16 cycles | 16 cycles | RTL assertions, every bench run | met |
| Line and branch coverage | 90% each | partition 99.3% and 98.4%, top 99.6% and 98.6% | band-13 and top-12 sign-off | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | partition 27 and 18, top 27 and 15 | top-12 and band-13 sign-off | met; survivors in runs/mutants.rst |
| Partition sign-off (`signoff run`, every check) | SIGNOFF PASS | SIGNOFF PASS, 27 checks, and in a release run | band-14 (clean checkout), band-13 | met |
| Partition setup / hold, both modes, every corner, extracted | no negative slack | +15.0 ps at SS / +1.7 ps | band-13 and band-14 sign-off | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; ir fails (VDD at the south strip), lvs open on its 'tool:' row | top-12 | open |
| Top setup / hold, both modes, every corner, extracted | no negative slack | +17.4 ps (func, SS) / +9.2 ps (shift, FF); converter input hold +21.7 ps at FF | top-12 sign-off | met |
| Flat timing across the hierarchy | no negative slack | setup +12.6 ps (func, SS); hold +3.1 ps (func, FF), -5.1 ps (shift, FF, band 2's reset synchronizer) | top-12, `make flat-timing` | missed in shift hold |
| core_clk insertion from the block pin, partitions and offsets included | at most 600 ps | 550.1 ps, routed and extracted (541.8 ps at the top's own registers, offset included) | top-12, `make clock-report-flat` | met |
| core_clk block pin to partition pin, and inside a partition | plan: 200 ps and 250 ps nominal | 258.6 to 283.1 ps at the tree stage's estimates, and 209.0 to 244.5 ps routed | top-12, band-13 | top share over plan, see runs/top_backend.rst |
| Skew, core_clk across the hierarchy, offsets left out | 100 ps | 116.7 ps across the hierarchy, 80.8 ps among the top's registers, routed and extracted | top-12, `make clock-report-flat`, `make clock-report-top` | missed |
| smp_clk insertion / skew within its partition | 350 ps / 80 ps | 189.2 ps / 16.3 ps | band-13, own clock report | met |
| Scheduled offsets | within 150 ps of nominal, arrival within 15 ps | joint_phase_cordic_input, +75 ps: +63.1 to +70.2 ps from the top's nominal (top only), +46.0 to +53.2 ps from the hierarchy's (flat); SRAM rows not needed | top-12, offset table, `make offset-check-flat` | met at the top, missed flat by 14 ps |
| Hold buffers | under 8% of cell area per level | partition 3.41%, top 6.78% (routed) | band-13, top-12, `make hold-share` | met |
| SLVT share | at most 28% of cells | partition 4.7%, top 21.8% (routed) | band-13, top-12, `make vt-share` | met |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.43%; top VDD 41.6% (south strip), VSS 1.20% | band-13, top-12 sign-off | top VDD missed |
| Slew, capacitance | Liberty and SDC limits (slew 320 ps) | top: 279 ps worst, 11.1 fF worst; partition met | top-12, band-13 sign-off | met |
| Port buffers | a buffer at every port | every port (sign-off's port_buffers check) | top-12 sign-off | met |
| DRC, LVS | no markers | partition clean; top DRC clean on 189 of 945 windows, routing clean, LVS opens, shorts and ports clean; LVS wells: 896 n-wells reported, every n-well of the four partitions, which `make well-taps` finds tapped ('tool:' row) | band-13, top-12 | top open on the wells row |
| Power at SS, sustained workload | none | 116.6 mW, partitions at 18.09 mW and SRAMs at 4 mW each | top-12 sign-off | estimate (SRAM view) |
| Partition cells | planned 26,000 (ceiling 52,000) | 60,007 at synthesis | band-12 | over plan, see the run record "Cell count and FFT size" |
| Top's own cells | planned 17,000 (ceiling 34,000) | 27,103 at synthesis | top-7 | over plan |
| Die | 342.144 x 267.300 um, fixed at RTL freeze | 91,455 um2 | top-12 sign-off (goal die_area_um2) | met |

Top timing rests on the partition's timing views and on the SRAM's typical-only view, so paths that touch
the SRAMs are estimates.

What is open, in order: a top run through sign-off on the floorplan of `490beaf` (whose global route
stage ran for over two hours in hold repair, see runs/release.rst), which carries the corrected power grid for the VDD drop at the south strip and the trim of the partition clock branches on
the routed tree (band 2's branch, which crosses its partition, arrived about 55 ps late in top-12 and set
the 116.7 ps skew, the flat offset figure and the flat hold miss in shift at FF); then one `make signoff`
from a clean checkout that runs through without a change, and the release runs of the top; the LVS well
row, which stays on 'tool:' with the comparison of band 3 and band 1 in runs/top_backend.rst; the top's
share of the core_clk tree (up to 283 ps to a partition pin against 200 ps); the cell count against the
plan (FFT_POINTS stays 64, see "Cell count and FFT size"). Misses that a check reports stand
in signoff/pending. Known design weaknesses are listed in the specification.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy (for the model and case generator).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, coverage and mutants at both levels, the partition through placement (without setup repair), the floorplan check, and `signoff run --early` at both levels (from a clean checkout with an empty HOME on this 15-core machine: 13 min 09 s on commit `8a843ff`, with an 8-thread placement run beside it) |
| `make place` | both levels through placement (synthesis, floorplan, power grid, scan swap, placement) |
| `make check` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates tests/cases/ from the reference model (model/gen_cases.py) |
| `make tables` | regenerates rtl/ofdmrx_tables_pkg.sv (model/gen_rtl_tables.py) |
| `make check-floorplan-band`, `make check-floorplan-top` | the floorplan and scan targets on the placed databases |
| `make xcheck`, `make scan-shift-band`, `make scan-shift-top` | the four-state reset run and the scan shift runs of each level (the top's in Verilator, about 7 minutes) |
| `make band-gds`, `make top-gds` | the partition and the top to GDS |
| `make signoff`, `make handoff` | every level rebuilt and signed off with the own checks; the hand-off views under build/handoff. `make -j3 signoff` runs the partition's sign-off beside the top's flow. The partition's stages run at 8 threads and the top's at 12 (`BAND_THREADS`, `TOP_THREADS`), the counts of the recorded runs |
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
