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

![Top level after placement: the four partitions in the west, the SRAM pairs above the keep-out](doc/images/ofdmrx_place.png)

The picture is the top placed against the routed partition's views (run top-5 in runs/), before the
clock tree. It is made by the placement stage and reduced by `make images`.

## State

The partition is signed off: `signoff run signoff/ofdmrx_band.toml` gave SIGNOFF PASS with 26 checks on
run band-12 (RTL and flow of commit `be2b068`). The top is placed against the routed partition's views
and has its clock trees and hold repair in both modes, but it has no detailed route, GDS or sign-off
run on a routed database yet, so the block as a whole is not signed off. With the global router kept
off M8, top-4's database routes globally with no overflow, but nets from the channel between the
partition columns detour and miss timing by over 1 ns; top-5 keeps that channel clear, leaves 258 of
overflow on M6 in the channel between the rows, and its clock tree came out 120 ps later, so it misses
setup, hold and the 600 ps insertion limit (run record "Top clock tree and routing"). The RTL is
frozen at commit `be2b068`, and the die outline is fixed at 342.144 x 267.300 um (91,455 um2).
Figures come from the runs named (records in runs/); bench, coverage and mutant figures from the CI run
on commit `e58542f`.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Aligned symbol spacing, 64 points | at most 40 cycles | 40.0 cycles | bench run workload | met |
| Joint phase loop, last pilot product to every band's table | at most 16 cycles | 16 cycles | RTL assertions, every bench run | met |
| Line and branch coverage | 90% each | partition 99.3% and 98.4%, top 99.3% and 97.5% | `make coverage` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | partition 27 and 18, top 26 and 15 | `make mutants` | met; survivors in "Surviving mutants" |
| Partition sign-off (`signoff run`, every check) | SIGNOFF PASS | SIGNOFF PASS, 26 checks | band-12 | met |
| Partition setup / hold, both modes, every corner, extracted | no negative slack | +15.0 ps at SS / +1.7 ps | band-12 sign-off | met |
| Top setup / hold after the tree, both modes (placement parasitics) | no negative slack | top-4: +10.8 ps at SS / +6.7 ps at FF; top-5: -38.9 ps / -67.9 ps | top-4, top-5 | open; not extracted |
| Top sign-off | SIGNOFF PASS | not run (no routed database) | - | open |
| core_clk insertion from the block pin, partitions included | at most 600 ps | top-4: 472.4 ps (485.8 ps in the own clock report); top-5: 608.7 ps | top-4, top-5 | open |
| core_clk block pin to partition pin, and inside a partition | plan: 200 ps and 250 ps nominal | 241.9 to 255.2 ps, and 209.0 to 244.5 ps | top-4, band-12 | top share missed by up to 55 ps |
| Skew, core_clk across the hierarchy | 100 ps | top-4: 61.6 ps (76.4 ps in the own clock report); top-5: 82.5 ps | top-4, top-5 | met before routing |
| smp_clk insertion / skew within its partition | 350 ps / 80 ps | 189.2 ps / 16.3 ps | band-12, own clock report | met |
| Scheduled offsets | within 150 ps of nominal, arrival within 15 ps | none needed: read address +660 ps, read data +601 ps after the tree | top-4, offset table | no offset built |
| Hold buffers | under 8% of cell area per level | partition 3.41%, top 4.31% (top-5: 6.56%) | band-12, top-4, own hold-share check | met before routing at the top |
| SLVT share | at most 28% of cells | partition 4.7%, top 24.3% | band-12, top-4 | met |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.31% | band-12 sign-off | open at the top |
| Partition DRC, LVS | no markers | clean | band-12 sign-off | met |
| Partition cells | planned 26,000 (ceiling 52,000) | 60,007 at synthesis | band-12 | over plan, see the run record "Cell count and FFT size" |
| Top's own cells | planned 17,000 (ceiling 34,000) | 27,115 at synthesis | top-4 | over plan |
| Die | planned about 230 x 180 um | 342.144 x 267.300 um, fixed | top-4 | follows the cell count |

Top figures rest on the partition's timing views and on the SRAM's typical-only view, so they are
estimates until the top is routed, extracted and signed off.

What is open, in order: the top's clock tree of top-5 (120 ps later than top-4's, cause not found) and
its setup miss on the joint phase inputs; the top's detailed routing, fill, GDS and full `signoff` run in
both modes; flat timing
across the hierarchy with both levels' parasitics, and the clock report, offset check and hold share on
the routed top; the scan shift run at the top; the top's share of the core_clk tree (up to 255 ps to a
partition pin against 200 ps); the cell count against the plan and the FFT size that would reduce it
(FFT_POINTS stays 64, see "Cell count and FFT size"); three top mutants that no bench run reaches
("Surviving mutants"). Misses that a check reports stand in signoff/pending. Known design weaknesses
are listed in the specification.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy (for the model and case generator).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, coverage and mutants at both levels, the partition through placement (without setup repair), the floorplan check, and `signoff run --early` at both levels (from a clean checkout on this 15-core machine: 14 min 24 s on commit `a04d703`, beside a top flow run) |
| `make place` | both levels through placement (synthesis, floorplan, power grid, scan swap, placement) |
| `make check` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates tests/cases/ from the reference model (model/gen_cases.py) |
| `make tables` | regenerates rtl/ofdmrx_tables_pkg.sv (model/gen_rtl_tables.py) |
| `make check-floorplan-band`, `make check-floorplan-top` | the floorplan and scan targets on the placed databases |
| `make xcheck`, `make scan-shift-band` | the four-state reset run and the scan shift run |
| `make band-gds`, `make top-gds` | the partition and the top to GDS |
| `make signoff`, `make handoff` | every level rebuilt and signed off with the own checks; the hand-off views under build/handoff |
| `make report-targets` | the own checks of insertion, skew, offsets, hold share and flat timing |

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
