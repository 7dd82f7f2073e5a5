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

The picture is the top after detailed route, both repair rounds and fill (run top-11 in runs/), with the top's units in colour
and the fill in grey. It is made from the final database and reduced by `make images`.

## State

The partition is signed off: `signoff run signoff/ofdmrx_band.toml` gave SIGNOFF PASS with 27 checks on
run band-13 (commit `83ecd89`; the partition's RTL is that of `be2b068` and its flow is unchanged since
band-12). The top is routed to GDS and its sign-off run top-11 (flow of commit `069be00`, recorded with
--record) gave SIGNOFF OPEN: 27 checks pass, setup and hold in both modes at every corner among them,
and the two open checks stand on 'tool:' rows, where the project's own checks stand in (both pass): port
buffers for the ports that run straight into a partition (`make port-buffers`), and an LVS well finding
inside band 3 where the GDS's wells reach their taps (`make well-taps`). The block as a whole is
therefore not signed off. The RTL is frozen at commit `be2b068`, and the die outline is fixed at
342.144 x 267.300 um (91,455 um2). Figures come from the runs named (records in runs/); bench, coverage
and mutant figures from sign-off runs band-13 and top-11.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Aligned symbol spacing, 64 points | at most 40 cycles | 40.0 cycles | bench run workload | met |
| Joint phase loop, last pilot product to every band's table | at most 16 cycles | 16 cycles | RTL assertions, every bench run | met |
| Line and branch coverage | 90% each | partition 99.3% and 98.4%, top 99.6% and 98.0% | `make coverage` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | partition 27 and 18, top 26 and 15 | `make mutants` | met; survivors in "Surviving mutants" |
| Partition sign-off (`signoff run`, every check) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | band-13 | met |
| Partition setup / hold, both modes, every corner, extracted | no negative slack | +15.0 ps at SS / +1.7 ps | band-13 sign-off | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; electrical (port_buffers, 262 ports) and lvs (wells) open on 'tool:' rows | top-11 | open |
| Top setup / hold, both modes, every corner, extracted | no negative slack | +0.8 ps (func, SS) / +8.1 ps (func, FF); flat across the hierarchy +0.8 ps / +2.7 ps | top-11 sign-off, `make flat-timing` | met |
| core_clk insertion from the block pin, partitions included | at most 600 ps | 513.4 ps, routed and extracted, across the hierarchy | top-11, `make clock-report-flat` | met |
| core_clk block pin to partition pin, and inside a partition | plan: 200 ps and 250 ps nominal | 264.0 to 281.9 ps after the tree, and 209.0 to 244.5 ps | top-10, band-13 | top share missed by up to 82 ps |
| Skew, core_clk across the hierarchy | 100 ps | 91.1 ps, routed and extracted | top-11, `make clock-report-flat` | met |
| smp_clk insertion / skew within its partition | 350 ps / 80 ps | 189.2 ps / 16.3 ps | band-12, own clock report | met |
| Scheduled offsets | within 150 ps of nominal, arrival within 15 ps | none needed: read address +660 ps, read data +601 ps after the tree | top-4, offset table | no offset built |
| Hold buffers | under 8% of cell area per level | partition 3.41%, top 4.89% (routed) | band-13, top-11, `make hold-share` | met |
| SLVT share | at most 28% of cells | partition 4.7%, top 23.3% (placed) | band-12, top-10 | met |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.31%, top 1.34% (top-7: 3.34%) | band-13, top-11 sign-off | met |
| Slew, capacitance | Liberty and SDC limits (slew 320 ps) | top: 314 ps worst, 9.2 fF worst; partition met | top-11, band-13 sign-off | met |
| DRC, LVS | no markers | partition clean; top DRC clean on 189 of 945 windows, routing clean, LVS opens, shorts and ports clean; LVS wells: 896 n-wells reported in band 3, where `make well-taps` finds every merged well tapped ('tool:' row) | band-13, top-11 | top open on the wells row |
| Partition cells | planned 26,000 (ceiling 52,000) | 60,007 at synthesis | band-12 | over plan, see the run record "Cell count and FFT size" |
| Top's own cells | planned 17,000 (ceiling 34,000) | 27,103 at synthesis | top-7 | over plan |
| Die | planned about 230 x 180 um | 342.144 x 267.300 um, fixed | top-7 | follows the cell count |

Top timing rests on the partition's timing views and on the SRAM's typical-only view, so paths that touch
the SRAMs are estimates.

What is open, in order: the two 'tool:' rows of the top (port buffers of the ports that run straight
into a partition, whose buffers sit at the partition's pins; and the LVS well finding at band 3, where
sign-off reports 896 n-wells without a tap that the GDS shows tapped), with `make port-buffers` and
`make well-taps` standing in; the top's func setup margin of +0.8 ps at SS (the joint phase CORDIC's
inputs from the band input registers); the top's share of the core_clk tree (up to 282 ps to a partition
pin against 200 ps); the cell count against the plan (FFT_POINTS stays 64, see "Cell count and FFT
size"); one top mutant that no bench run reaches ("Surviving mutants"). Misses that a check reports
stand in signoff/pending. Known design weaknesses are listed in the specification.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with NumPy (for the model and case generator).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench`, coverage and mutants at both levels, the partition through placement (without setup repair), the floorplan check, and `signoff run --early` at both levels (from a clean checkout on this 15-core machine: 11 min 38 s on commit `271450a`) |
| `make place` | both levels through placement (synthesis, floorplan, power grid, scan swap, placement) |
| `make check` | `signoff run --only lock,design,bench` at both levels |
| `make cases` | regenerates tests/cases/ from the reference model (model/gen_cases.py) |
| `make tables` | regenerates rtl/ofdmrx_tables_pkg.sv (model/gen_rtl_tables.py) |
| `make check-floorplan-band`, `make check-floorplan-top` | the floorplan and scan targets on the placed databases |
| `make xcheck`, `make scan-shift-band`, `make scan-shift-top` | the four-state reset run and the scan shift runs of each level (the top's in Verilator, about 7 minutes) |
| `make band-gds`, `make top-gds` | the partition and the top to GDS |
| `make signoff`, `make handoff` | every level rebuilt and signed off with the own checks; the hand-off views under build/handoff |
| `make report-targets` | the own checks of insertion, skew, offsets, hold share, port buffers across the hierarchy, n-well taps of the top GDS and flat timing |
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
