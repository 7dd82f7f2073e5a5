Release 1.2
===========

Release 1.2 repairs ten faults of releases 1.0 and 1.1 that were seen at the
top-level ports with legal input, and the faults that reviews of the repaired
rules then found in the same places (specification, "Release 1.2", and the
review table, "Review of the release 1.2 rules" and "Review of the band phase
offsets"). The changes are patches under eco/, applied after those of 1.1,
and the patched RTL is laid out anew. This record covers the RTL, the benches,
the layouts of both levels and their sign-off runs. The partition passes a
release run (band-19). The top without the last two repairs passes a release
run and the own checks (top-22). Those repairs, the band phase offsets of the
last sections, change the top only, and its new layout does not yet route
(top-23 and top-24).

Repairs
-------

Each row is one cause, mended where it occurs. The flop counts are from the
RTL; no area or timing figure below is a synthesis result unless it names the
run.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Cause found
     - Mend
   * - rejoining band opens a group alone and becomes the active set
     - every admitted window close replaced the active set with its members
       in sync, and a joining band's sums, taken with c = 0, entered the next
       estimates
     - a window that no active band joined leaves the set as it was; a
       joining band enters when the window of its symbol n + 2 closes
       (``joint_phase``, 12 flops)
   * - wrong framing kept on clean data
     - p was decided once, from six symbols
     - the correlator keeps running in sync on samples 0 and 1 of each word;
       early, on-time and late sums over 32 symbols, a loss on word 13 of the
       next symbol when early or late exceeds O + (O >> 4) (``cp_sync``,
       ``cp_correlator``, 5 flops)
   * - detector steps walk the converter
     - the metric from sample differences averages to zero on a signal with
       data on every subcarrier
     - E from the pilot pairs 16 subcarriers apart, e = E >>> 7, decided 27
       cycles after the last kept pop (``phase_detector``, ``ofdmrx_band``)
   * - two corrections after a symbol lost in a gap
     - each band numbered symbols by its starts only
     - the derotator passes a symbol after 10 idle cycles and every 40 after,
       taking its number and table entries; output numbers come from the
       derotator's starts (``nco_derotator``, ``band_backend``, 13 flops)
   * - two step pulses closer than a symbol after a ``STEP_LEAD`` write
     - a pending decision issued at the first pop of the new position
     - an issue waits for ``SYMBOL_WORDS`` words since the last one
   * - one more step after ``SPD_WINDOW`` = 0 meets a metric update
     - the decision used the window of the cycle before
     - the decision needs a nonzero window in its own cycle
   * - latency assertions fire after a core reset of two to eight cycles
     - their ``$past`` terms reached values from before a reset shorter than
       the pipeline
     - each multi-cycle look-back applies only with ``rst_n`` high over all of
       it (assertions only, no logic)
   * - ring read near a core reset returns a mix of bits
     - the core reset cleared ``read_data`` at an edge unrelated to
       ``ring_clk``
     - the read data change only with the acknowledge toggle, and a reset
       leaves a loaded value in place (``register_file``, no flop added)

The review of the repaired rules, from the documents alone, found eleven
faults (review table, numbers 28 to 38). The four serious ones were mended
in the RTL: a write-side count of each gap modulo ``SYMBOL_WORDS`` and a bit
in the FIFO word, so that only a gap of whole symbols keeps a band in sync
(``input_fifo``, ``cp_sync``, 21 flops); symbol 0 one symbol later, at the
first word with w >= 160 and w mod 20 = p, so that a rejoining band starts on
its converter's time (``cp_sync``, 1 flop); a passed symbol advancing the NCO
by 80f and restarting the frequency estimator (``nco_derotator``,
``band_backend``, ``freq_estimator``, about 29 flops); and the active set of
an estimate, which the RTL already took at the window's open and which the
specification now states. A window of 0 now also drops a pending decision.
The rest were corrections of the text. A correction now also reaches every
band in sync whose numbering the top knows, so a band in a gap of two or more
symbols takes the corrections made while it is away (``joint_phase``, 14
flops).

Tests that fail before the mend
-------------------------------

Every test is stimulus added to an existing case, since both benches already
have the twelve runs that sign-off allows. Each was run on the RTL before its
mend with the new bench, model and cases:

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Case
     - Stimulus
     - Before the mend
   * - ``skew``
     - band 0 at 16 cycles, ``smp_rst_n0`` pulsed, rejoins with p = 0 and
       opens a group alone
     - ``MISMATCH symbol 40 beat 0 ... band 0 subcarriers 0/1: expected
       faef70f6f052, seen ff7f5cf59007``, 26 mismatches; with symbol 0 at
       w >= 140 the generator refuses the case (``window margin 1``)
   * - ``resync``
     - an ordinary rejoin of band 1 after ``smp_rst_n1``
     - ``MISMATCH symbol 63 beat 0``, all four lanes turned, 19 mismatches
   * - ``band_steady``, ``band_tie``
     - first acquisitions that frame one word early and one word late
     - ``BENCH FAIL: 41 mismatches`` and ``BENCH FAIL: 36 mismatches``,
       ``0 stat_sync_loss pulses, expected 1``
   * - ``steps``
     - bands 0 and 1 sampled 0.26 sample late, 2 and 3 early, window 1,
       threshold 0
     - ``band 0 step 2 was bwd, expected fwd`` and the same in every band
   * - ``band_track``
     - reset settings, converter 0.3 sample late and applying every step,
       noise of 6 rms per axis, 120 symbols
     - ``0 stat_step pulses, expected 10``, ``sampling phase 0.300 sample
       from the right one, limit 0.125``
   * - ``band_steps``
     - lead from 3 to 6 with a decision on its way; window 0 written at 34
       phases of the symbol period; window 0 written between a decision and
       its issue
     - ``step pulses 34 cycles apart``; ``34 stat_step pulses, expected
       29``; ``34 stat_step pulses, expected 30``
   * - ``stop_gap``
     - converter 3 loses a whole symbol, later converters 3 and 0 lose two and
       three, on a drifting carrier
     - ``MISMATCH symbol 64 beat 2 ... band 3``, 28 mismatches; then
       ``BENCH FAIL: 53 mismatches`` for the longer gaps
   * - ``band_gap``
     - a whole symbol lost with the estimator on, and seven words lost at a
       symbol boundary
     - ``MISMATCH symbol 7 pilot sum``, 38 mismatches; ``MISMATCH symbol 30:
       sc_sym_num 2, expected 1``, 52 mismatches
   * - ``reset_core``
     - eleven core resets of 2 to 8 cycles across the group period, and a
       read whose data the node takes just after a 2-cycle reset falls
     - ``joint_phase.sv:232: Assertion failed``, then ``MISMATCH ring timed
       frame 1 ... data 0000, expected 0fd4``; with the new assertion on the
       old register file, ``register_file.sv:296`` fires

The same holds as a sign-off check: each configuration has a ``[[fault]]``
entry for every repair, a patch under tests/faults/ that takes the mend out
again in a copy, and the ``faults`` check passes only if the bench then
fails. ``signoff run signoff/ofdmrx_band_eco.toml --only faults`` and the
same at ``ofdmrx_eco`` passed, 9 of 9 and 5 of 5:

.. code-block:: text

   framing_kept         caught by bench:run/test=steady: BENCH FAIL: 38 mismatches
   gap_any_length       caught by bench:run/test=gap: BENCH FAIL: 52 mismatches
   metric_sign          caught by bench:run/test=steps: BENCH FAIL: 4 mismatches
   step_spacing         caught by bench:run/test=steps: BENCH FAIL: 4 mismatches
   window_zero          caught by bench:run/test=steps: BENCH FAIL: 3 mismatches
   window_zero_pending  caught by bench:run/test=steps: BENCH FAIL: 2 mismatches
   no_pass              caught by bench:run/test=gap: BENCH FAIL: 57 mismatches
   pass_phase           caught by bench:run/test=gap: BENCH FAIL: 38 mismatches
   estimate_across_gap  caught by bench:run/test=gap: BENCH FAIL: 32 mismatches
   active_set           caught by bench:run/test=reset_smp: BENCH FAIL: 32 mismatches
   members_only         caught by bench:run/test=stop_gap: BENCH FAIL: 51 mismatches
   no_pass (top)        caught by bench:run/test=stop_gap: BENCH FAIL: 53 mismatches
   assertion_guard      caught by bench:run/test=reset_core: joint_phase.sv:331: Assertion failed
   read_data_reset      caught by bench:run/test=reset_core: register_file.sv:299: Assertion failed

The move of symbol 0 has no fault entry of its own, since every case
fails without it.

The window rule is held twice in the RTL, by the decision's gate and by the
pending decision's drop when the window is 0. Taking out either alone changes
no output, so the fault patch takes out both, and a second one takes out only
the drop, which the case with window 0 between decision and issue sees.

Measurements made with probes
-----------------------------

Some figures that verification needs were measured in throw-away copies of
the benches that read signals inside the design, which the project's benches
may not do. None of these probes is committed.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Where it stands
   * - pop of word 139 to entry into SYNC
     - 12 cycles (word 140 at 13)
     - specification, "Acquisition"
   * - pop of a symbol's first prefix word to its last pilot product (D)
     - 60 cycles (8, 49 and 3)
     - "Why corrections apply at symbol n + 3"
   * - last kept pop to output cycle 3, and to the detector's decision
     - 22 and 27 cycles
     - "Sampling-phase detector and phase steps"
   * - ring node's action on a write to the new value at every band's
       ``cfg_*`` pins
     - third ``core_clk`` edge after the ``ring_clk`` edge
     - ports and registers, "Register ring"

Function checks
---------------

``make eco-check`` (lock, design and bench of both ECO configurations) passes:
the partition bench 17 of 17 items, the top bench 21 of 21, all twelve runs
of each. The reference model's self-checks pass, among them the framing check
on 10,240 symbols of random QPSK (no correct framing left, at most 0.971 of
the on-time sum against the limit of 1.0625) and the pilot metric against
3 p\ :sup:`2` sin(pi t / 2) for t from -0.75 to 0.75 sample.

Mutants on the patched RTL, before and after the new tests for the
survivors (runs/mutants.rst, "Release 1.2"):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - First run
     - After the new tests
   * - partition
     - 27 of 30, 16 of 20 in control logic
     - 27 of 30, 19 of 20
   * - top
     - 26 of 30, 14 of 20
     - 27 of 30, 15 of 20

Coverage on the patched RTL before the tests for the survivors: the partition
99.1% of lines and 98.1% of branches, the top 99.3% and 98.1%. It was not
run again after them.

The floorplan check gained a list of items that stand in signoff/pending as
misses (``CHECK_LISTED``). Such an item is judged and printed as MISS, and a
listed item that passes fails, so that its row is removed. On the release 1.2
partition with ``utilization floorplan`` listed it gave ``MISS utilization
floorplan 60.6% of the core in 4_scan.odb (target 58 +- 1%)`` and exit status
0; with ``pins south`` listed instead, an item that passes, it failed with
``listed as a miss in signoff/pending, whose row must go``.

First layout of the partition (band-18)
---------------------------------------

The repairs add about 4% to the partition's cell area: synthesis of the
RTL before the review's last repairs gave 8,167 um\ :sup:`2` against 7,811
for the 1.1 RTL by the same flow (the detector 487 against 290, the
correlator 1,443 against 1,386, the rest within a few percent), and the
floorplan's cell area with scan is 8,825 um\ :sup:`2` for the final RTL
against 8,429 for 1.0. At the plan's 58% the core grows to 122.9 x 123.1 um,
and the top's floorplan then needs about 270.5 um of height against the fixed
267.3, and 348.3 um of width against 342.144. The top's outline was fixed
at RTL freeze with no room in width and under 2 um in height. So the
partition keeps the 1.0 core (``BAND_CORE_SIZE``, 120.582 x 120.690 um, die
122.742 x 122.850 um), with the same pins, and starts at 60.6%. That misses
the plan's 58% and stands in signoff/pending as ``band_utilization``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - band-18 (RTL before the last review repairs)
     - band-19 (final RTL)
     - 1.0, band-17
   * - placement, SS setup
     - -13.1 ps, 61.1% of the core
     - -12.5 ps, 61.6%
     - \-
   * - after the tree, setup / hold
     - +10.2 / +8.8 ps
     - +9.6 / +6.2 ps
     - \-
   * - global route, setup / hold, overflow
     - +3.8 / +8.3 ps, 0
     - +1.7 / +4.7 ps, 0
     - \-
   * - detailed route violations
     - 0
     - 0
     - 0
   * - final, extracted, setup SS / hold FF
     - not reported
     - +18.8 / +5.3 ps (func and shift)
     - +15.0 / +1.7 ps (sign-off)

``signoff run signoff/ofdmrx_band_eco.toml --record`` on band-19 then gave
SIGNOFF PASS (28 checks, record written to runs/signoff.csv): setup +18.8 ps,
hold +4.3 ps, power 20.43 mW at SS (1.1: 18.10 mW), cell area 9,598 um\ :sup:`2`,
with frozen (ports, pins, pin order and outline against the 1.0 partition),
equivalence, gatesim, mutants, faults, drc and lvs among the passed checks. A
run before it had failed only its record check, on the moved figures. The
1.0 databases that the ``[frozen]`` tables read were copied into the working
build from the release build of ``b43456a``; ``make signoff`` now waits for
them.

band-19's figures in the table above are the flow's own report (``make
release-band-report``), not sign-off's. The worst paths at placement are in
the FFT twiddle multipliers, as in 1.0, and the detector's new product stage
came in at -5.7 ps at placement in band-18 before repair. band-18 was laid
out in a scratch checkout, and a later mistake there rebuilt its early stages
from the 1.0 RTL, so only its routed and filled database and its stage
reports before that are its own.

First layout of the top
-----------------------

``make release-top`` laid out the top from band-19's views (top-20), 06:55 to
08:02: global route setup -1.4 ps and hold -4.6 ps at one endpoint each (1.0:
-2.6 and -3.3 ps), then the three repair rounds (shift hold -29.6 to +7.9 ps
in the first, +5.1 to +5.4 ps in the second). ``signoff run
signoff/ofdmrx_eco.toml`` on it gave SIGNOFF FAIL with 29 checks passed,
setup +19.9 ps, hold +5.4 ps and power 126.02 mW:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed
         fail slew/func/TT: 91.447 ps (at most 60), g_write[3].u_buffer_write/waddr[6]$_DFF_P_/CLK; 10 of 2985 pins over
   FAIL  levels       0 of 1 items passed
         fail ofdmrx_band: build/signoff/ofdmrx_band_eco/report.json says FAIL
   FAIL  record       16 of 20 items passed

The levels item read the partition's report before its record run passed, and
the record item compared with release 1.1's figures.

Clock slew at the top (top-21)
------------------------------

The ten pins over the limit were every register on one leaf of band 3's
write-buffer clock (``clknet_2_0_0`` below the gate of ``g_write[3]``). The
tree builder had clustered seven data registers at y = 152 to 163 um with the
three upper write-address registers at y = 127 um, and the router took the
leaf from its buffer at (295, 157) north on M3, west on M4, down through a
chain of M2 and M3 pieces and on M5 to the address registers, about 80 um of
wire for a 63 um bounding box. The buffer's output edge was 13.8 ps at TT;
the pins saw 64 to 91 ps, the address registers the worst. In the flow's own
extraction at SS the same pins read 72 to 83 ps, in sign-off's SS 73 to 95 ps.

The tree stage estimates clock wires on M5, so a leaf that the router spreads
over M2 and M3 is only seen once routed. We repair it where the routed
wires are known, in the func run of the second repair round
(``eco_patch_top.tcl``). With ``ECO_CLOCK_SLEW`` set, every register clock pin
over that slew at SS is collected by leaf, pins within 12 um of each other form
a group, and each group gets a BUFx4 in SLVT at its centre, fed from the
same leaf. Release 1.2 sets it to 50 ps (``RELEASE_CLOCK_SLEW`` in
flow/release.mk), which leaves room for sign-off's extraction reading up to
14% more than the flow's. Release 1.0 leaves it unset, so its stages are
unchanged. top-21 reran the top from that stage (6_7 to the GDS, 10:00 to
10:22 at 12 threads):

.. code-block:: text

   [INFO FLW-0919] clknet_2_0_0_g_write\[3\]...: 1 clock pins up to 72.5 ps of slew get a buffer at 268.531 159.159 um
   [INFO FLW-0919] clknet_2_0_0_g_write\[3\]...: 6 clock pins up to 81.2 ps of slew get a buffer at 282.238 156.505 um
   [INFO FLW-0919] clknet_2_0_0_g_write\[3\]...: 3 clock pins up to 82.9 ps of slew get a buffer at 289.843 129.02 um
   [INFO FLW-0919] clknet_2_1_0_g_write\[3\]...: 1 clock pins up to 53.4 ps of slew get a buffer at 297.529 187.779 um
   [INFO FLW-0919] clknet_2_1_0_g_write\[3\]...: 2 clock pins up to 50.3 ps of slew get a buffer at 279.277 187.919 um
   [INFO FLW-0920] 5 clock slew buffers for clock pins over 50 ps

No hold miss followed in that run. The shift rounds then added 21 and 630
cells (shift hold -3.2 ps before the last round, +5.4 ps after it, 0 route
markers).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - top-20
     - top-21
   * - clock slew at TT, worst register pin
     - 91.4 ps, 10 pins over 60 ps
     - 48.8 ps, none over
   * - setup / hold, worst over modes and corners
     - +19.9 / +5.4 ps
     - +18.3 / +5.4 ps
   * - power at SS
     - 126.02 mW
     - 126.03 mW
   * - placed cells / cell area
     - 32,346 / 4,110.0 um\ :sup:`2`
     - 32,357 / 4,110.9 um\ :sup:`2`

``signoff run signoff/ofdmrx_eco.toml --record`` on top-21 passed every check
except the three pending rows, which now had nothing under them, and wrote
the figures to runs/signoff.csv. The rows were removed.

Release run of the partition, and own checks (top-21)
-----------------------------------------------------

``signoff run signoff/ofdmrx_band_eco.toml --release`` on band-19 gave
SIGNOFF PASS with 29 checks (setup +18.8 ps, hold +4.3 ps, 20.43 mW, 69,964
placed cells). The row ``band_utilization`` is the floorplan check's own and
no check of sign-off stands under it.

The own checks ran on band-19 and top-21, the flat ones on sign-off's
netlists and SPEF of both levels (copied aside first, so that the release
runs could start):

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Check
     - Result
     - State
   * - four-state run, top RTL, partition RTL, partition netlist
     - 0 unknown samples in each (after the fix below)
     - pass
   * - scan shift, partition (2 chains) and top (10 chains)
     - 0 wrong bits
     - pass
   * - partition clocks, SS extracted
     - core_clk 256.5 ps insertion, 43.8 ps skew; smp_clk 188.3 ps and 13.6 ps
     - pass
   * - core_clk across the hierarchy, flat
     - 547.0 ps insertion, 75.3 ps skew
     - pass
   * - joint phase offset, flat
     - +68.5 to +73.5 ps for +75 ps, 6.5 ps from the target at worst
     - pass
   * - hold buffers / SLVT
     - partition 3.27% / 5.6%, top 6.18% / 21.9%
     - pass
   * - n-well taps of the top GDS
     - 0 of 1,498 untapped
     - pass
   * - flat setup / hold, func
     - +18.3 ps at SS / +3.8 ps at FF
     - pass
   * - flat setup / hold, shift
     - met / +16.1 ps at SS, **-5.6 ps at FF** (total -13.0 ps)
     - fail
   * - hand-off views read back (``make handoff``, ``make handoff-check``)
     - 23 of 23
     - pass

The four-state run first failed to compile the patched RTL: Icarus 13 cannot
parse a size cast inside a concurrent assertion (``check_in_time`` in
cp_sync). ``-gno-assertions`` drops every concurrent assertion after parsing,
so xcheck.sh now compiles each file that holds one from a run-time copy
without them and counts them in its log. With a copy of cp_sync whose
assertion never ends it stops with ``unterminated concurrent assertion`` and
exit status 1. Release 1.0's RTL still passes it.

The flat shift hold miss is the removal check of band 1's converter reset
synchronizers (``u_smp_reset_sync``, and ``u_smp_reset_to_core`` at
-1.0 ps). Through the partition's view the top reads the same port at
+37.8 ps. Two things differ. The view's hold arc at the pin is 133.2 ps, where
the flat clock and data paths inside the partition give 152.9 ps, and the
input delay, set at the mean register arrival, counts from 284.3 ps at the top
and from 260.1 ps in the flat design, whose mean takes in the partitions'
registers. The shift rounds allow 20 ps for this (``RESET_HOLD_ALLOWANCE``),
which covered release 1.0 (flat +3.2 ps) and now falls short by about 6 ps.

Release 1.2 now gives the top's last repair round an allowance of 35 ps
(``RELEASE_RESET_ALLOWANCE``, top-22, from stage 6_9, 14:38 to 14:47). With
its margin of 15 ps it should raise the top's slack at that port to about
50 ps and the flat one to about +7 ps. The round added 632 cells where top-21's
added 630 (shift hold -3.2 ps before it and +5.4 ps after it in both, 0 route
markers). ``signoff run signoff/ofdmrx_eco.toml --only timing`` on top-22
(its own ``--out``) passed all eight timing checks, setup +18.3 ps and hold
+5.4 ps, and flat timing on that run's SPEF then gave hold +3.8 ps at FF in
both func and shift (``u_band3/sc_data[1]``), the reset synchronizers no
longer among the worst. The other flat runs and own checks were not repeated
on top-22, and it has no full sign-off run yet.

Release run of the top (top-22)
-------------------------------

``signoff run signoff/ofdmrx_eco.toml --release -j 10`` on top-22 gave
SIGNOFF PASS with 32 checks (antenna and rebuilt not applicable), setup
+18.3 ps, hold +5.4 ps, 126.03 mW, and its figures matched runs/signoff.csv
within the record check's bounds. The own checks then ran on that run's
netlists and SPEF:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Check
     - Result
     - State
   * - flat setup / hold, func
     - +18.3 ps at SS / +3.8 ps at FF
     - pass
   * - flat setup / hold, shift
     - met / +16.1 ps at SS, +3.8 ps at FF (``u_band3/sc_data[1]``)
     - pass
   * - core_clk across the hierarchy, flat
     - 547.0 ps insertion, 75.3 ps skew
     - pass
   * - joint phase offset, flat
     - +68.5 to +73.5 ps for +75 ps
     - pass
   * - hold buffers / SLVT, top
     - 6.19% / 21.9%
     - pass
   * - n-well taps / scan shift of the top (10 chains)
     - 0 of 1,498 untapped / 0 wrong bits
     - pass

The hand-off read-back was not repeated on top-22. top-22 is release 1.2
without the repair of the next section, so it is kept only as this record.

Carrier phase of a band that joins late
---------------------------------------

Two more faults were seen at the ports of release 1.2 (top-22) with legal
input, both also in 1.0 and 1.1. A band that enters acquisition at another
time than the others keeps a phase of its own for good: entry into ACQUIRE
clears its NCO accumulator, so it derotates from another sample than the other
bands, and the difference is the carrier's turn in between. Its frequency
estimator only nulls the turn from symbol to symbol, and the top sends one
common correction, which cannot remove a phase that belongs to one band.
Once active, that band's pilot sums, measured against its own reference, also
pulled the bands in sync. Second, the groups of a rejoining band's symbols
n' to n' + 2, which carry c = 0, were released.

The mend is in the top only, in ``joint_phase`` and ``group_tracker``, so the
partition's RTL, cases and layout (band-19) stand. Each band gets a 16-bit
phase offset that goes out added to every correction. A band that joins after
an acquisition is measured once the loop's c has taken effect in it: its
pilot sum of the next group goes through the CORDIC in a cycle that the joint
estimate leaves free, and the difference to that group's joint angle is added
to its offset. It is measured again after each new offset has taken effect,
until the difference is within 512 (2.8 degrees), and enters the active set
once a correction with that offset takes effect. A group whose window closes
with a member that is not aligned, while another band is, is discarded and
counted. The RTL adds about 160 flops (the offsets are 64 of them). The
loop's own path is unchanged, so its 16-edge count stands.

Tests that fail before the mend. The bench had its twelve runs already, so
``ppm_fast`` and ``ppm_slow`` became one run, ``ppm``, with two converters
200 ppm slow and two 200 ppm fast, and the new run ``one_carrier`` puts the
four bands on one carrier (8.25e-5 cycles a sample low, 239 degrees, the
offset preset in ``FREQ_INIT``), starts converter 0 532 words late and resets
band 3 twice while converter 3 goes on sending. Its generator turns every
released symbol's lanes back against the sent subcarriers and requires them
within 6 degrees of each other, and of the sent phase from the 20th released
symbol on. On the release 1.2 model the generator refuses the case
(``released symbol 0 (sent [35, 35, 35, 35]) has its lanes at +178.9, -2.9,
-2.5, -2.7 degrees`` in a first version with band 0 alone late), and the
bench fails on the release 1.2 RTL:

.. code-block:: text

   one_carrier rc=0 BENCH FAIL: 75 mismatches
   ppm rc=0 BENCH FAIL: 65 mismatches

On the repaired RTL all twelve runs pass, and ``one_carrier`` gives a lane
spread of 3.92 degrees at worst and 2.47 degrees from the sent phase. Every
case whose groups the rule changes was written again:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Released symbols / discards before
     - After
   * - ``reset_smp``
     - 56 / 108 to 120
     - 32 / 138 to 142
   * - ``stop_gap`` (140 symbols, was 100)
     - 55 / 36
     - 56 / 75
   * - ``skew``
     - 76 / 11 to 13
     - 65 / 22 to 24
   * - ``steps``
     - 52 / 11
     - 33 / 30
   * - ``resync`` (140 symbols, was 100)
     - 65 / 26 to 30
     - 68 / 63 to 65
   * - ``ppm_fast``, ``ppm_slow`` / ``ppm``
     - 63 / 1 and 63 / 0
     - 36 / 28
   * - ``one_carrier``
     - (new)
     - 40 / 81 to 85

A band of the standard cases, whose bands have offsets and carrier phases of
their own and no preset, needs its frequency estimate to settle before a
measurement holds, so its rejoin now costs up to about 30 groups. In
``stop_gap`` the losses of band 3 and band 0 were moved 40 symbols later, so
that they fall after band 1's rejoin and their symbols are released, and
``resync`` runs 40 symbols longer for the same reason. The clock stop of
``reset_smp`` moved six symbols later, because band 0's entry into the active
set now fell inside the ``STATUS`` read.

The model showed one fault of its own on the way: an acquisition after a
reset of a band that had accepted no word yet took the reset values of the
settings, where the RTL loads the written ``FREQ_INIT``. The model now loads
the written value after any reset of the band. No case before
``one_carrier`` had such a reset.

``[[fault]]`` entries take each part out again: the offset left out of the
correction, a single measurement whatever its size, a measurement on the
symbol that still carried the old c, and a group released with a member that
is not aligned. With the bench of the repaired RTL each fails: ``no_offset``,
``single_measure`` and ``unaligned_release`` in seven runs, ``closing_symbol``
in ``skew``. The earlier patches ``active_set``, ``assertion_guard`` and
``members_only`` were written again against the new ``joint_phase``.

Two cases were worked with the model and left. A set that forms while the
active set is empty still takes its members as aligned. That holds after a
core reset, but not after every active band has lost sync while bands with
other histories stay in sync (review table, number 40). Taking one member
and measuring the others cost ``workload`` 31 of its groups at start-up in a
trial, because its bands have offsets of their own and no preset. And a band
whose frequency estimate still settles when it enters keeps turning against
the others by what the estimate still lacks: without the preset, converter 0
starting late left its lane 8.5 degrees from the others at worst.

Refills and checks of the band offsets
--------------------------------------

Three cases of the same cause were then seen at the ports with legal input.
In each a band carried a carrier phase of its own that nothing measured: a
band that stayed aligned through a valid gap while the other three were reset
and refilled the empty active set with a new reference; bands whose NCOs
started up to 72 samples apart and refilled the set together at start-up
(60 degrees at 2.94e-3 cycles a sample); and a band admitted on one
measurement within the limit that then drifted to 64 degrees while its
frequency estimate, at ``FREQ_SHIFT`` 5, still settled.

The mend is again in ``joint_phase`` and ``group_tracker`` only:

- A window that closes on an empty active set makes only its lowest member
  active and aligned. Every other band, aligned before or not, is measured
  against it, measurements in flight end, and the group is discarded.
- While no band is measuring, each estimate checks one band in turn (band 1,
  2, 3, 0 and so on, one step a group). Its pilot sum is measured as a
  joining band's, the difference goes into its offset, and a band off by more
  than 512 leaves the active set at the next group's open and is measured
  again. Its symbols are discarded until it enters again.
- A band's offset is held at 0 while its ``stat_sync`` is low.

Two details came out of the first bench runs against the model. With the
checks moving offsets, a check that landed just before a band reset counted
in some timing variants and not in others, so the generator stopped on
``one_carrier: symbol (207, 207, 207, 207) differs between timing variants``.
Clearing the offset of a band out of sync removed that, since the offset
belonged to the accumulator that the next acquisition clears. The first RTL
took a checked band out two cycles after the CORDIC result, which in ``ppm``
came one cycle before a window's last cycle in the RTL and one after it in
the model, so ``ppm`` and ``one_carrier`` failed with 30 and 87 mismatches
on a group that the RTL released. The band now leaves at the next group's
open, which comes at least 3 cycles after any result, and both pass.

Test. ``one_carrier`` runs 330 symbols instead of 130. After the earlier
parts, converter 1 stops for 30 whole symbols and bands 0, 2 and 3 are reset
together while it is stopped, so that they refill the set 75 degrees of
carrier away from the reference that band 1 kept (band 1's first measurement
on its return reads -13,650, or -75 degrees). Last, band 1 is reset and
acquires from a ``FREQ_INIT`` 8.1e-5 cycles a sample above the carrier, and
the run has ``FREQ_SHIFT`` 4, so its estimate settles over many symbols. On
the model without the mend the generator's lane check fails on every one of
the 116 released symbols, the first of them at start-up (``+5.0, -3.8, -4.9,
+0.1`` degrees, since ``FREQ_SHIFT`` 4 leaves the bands' estimates settling
apart), and it drifts to 18 degrees in the first part alone. With the mend
the 86 released symbols hold a lane spread of 5.2 degrees at worst and 3.89
degrees from the sent phase after the 20th. The case of converters that start
up to 19 words apart at a large offset is not in the bench, since every part
of ``one_carrier`` runs at 8.25e-5, where 76 samples make 2.3 degrees; the
refill rule that mends it is the one that every run's start-up now uses.

Every case was written again, since every start-up and every check changes
which groups are released. All twelve runs pass on the repaired RTL:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Released symbols / discards before
     - After
   * - ``workload``
     - 95 / 0
     - 63 / 32
   * - ``reset_core``
     - 69 / 0 to 26
     - 10 / 14 to 16
   * - ``reset_smp``
     - 32 / 138 to 142
     - 14 / 156 to 160
   * - ``reset_ring``
     - 51 / 0
     - 19 / 32
   * - ``ppm``
     - 36 / 28
     - 29 / 35
   * - ``stop_gap``
     - 56 / 75
     - 53 / 78
   * - ``skew``
     - 65 / 22 to 24
     - 55 / 32 to 34
   * - ``skew_over``
     - 0 / 62
     - 0 / 62
   * - ``steps``
     - 33 / 30
     - 3 / 60
   * - ``ring``
     - 39 / 0
     - 0 / 39
   * - ``resync``
     - 68 / 63 to 65
     - 34 / 97
   * - ``one_carrier`` (330 symbols, was 130)
     - 40 / 81 to 85
     - 86 / 225 to 231

The standard cases' bands have frequency offsets and carrier phases of their
own and start from ``FREQ_INIT`` 0, so the first measurement of a band that
refilled with another was up to 166 degrees off (``workload``), and the
release 1.2 RTL released those start-up symbols with the bands that far
apart. They are now discarded until every band's estimate has settled within
the limit, about 32 groups. ``ring`` starts its traffic after the register
sweep and ends before that, so it releases no symbol now, and in ``steps``
the forced sampling-phase steps turn the bands' pilots often enough that
checks keep taking them out (3 released). Neither run is about the released
data, and both still check their own items against the model, but they no
longer exercise the reader and guard recovery.

``[[fault]]`` entries take each part out again, and each fails the bench of
the repaired RTL: every refill member taken as aligned (11 runs), a band
aligned before a refill kept aligned (``one_carrier``), the refill's group
released (8 runs), a checked band never taken out (``ppm`` and
``one_carrier``), a check that does not move the offset (12 runs) and the
offset kept through a loss of sync (5 runs). ``active_set`` and
``unaligned_release`` were written again against the new code. The other
top entries fail as before.

Layout of the top with the band offsets (top-23, top-24)
--------------------------------------------------------

``make release-top`` laid the repaired top out again from synthesis (29,330
cells in Yosys's statistics). The partition's keys did not change, so band-19
stands. top-23 reached the tree stage at -7.6 ps setup and -20.0 ps hold at
FF (CORDIC stage paths, which the later rounds repair), and its global route
stopped after its 50 congestion iterations:

.. code-block:: text

   M4   570821  106852  18.72%   1 / 0 / 1
   M6   337172   49154  14.58%   1 / 0 / 4
   Total                         2 / 0 / 5
   [ERROR GRT-0116] Global routing finished with congestion.

The five overflows sit on three nets (``cfg_freq_init[0]``,
``cfg_spd_threshold[2]`` and a repair net into band 0's input register
``sc_data_held[2]``), all in gcells at x = 253.6 to 256.5 um, inside the east
margins of band 1 and band 3, which have no capacity below M7 by design
(``routing_layers_top.tcl``). In the placement the first 10 um of the column
at the row channel's mouth held 70% cells against 32% in top-22, and the
register file had moved 15 um south to it. The joint loop's output registers
stand there too: each band now has its own 16-bit ``phase_value``, where
top-22 had one register that synthesis shared, since every band took the same
c, so twice as many phase nets run through the row channel.

Three trials, each judged at global route and none kept:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Trial
     - Result
   * - placement density 0.50 in place of 0.60, from placement
     - mouth bin 39%, tree stage +3.9 / +4.9 ps, global route 11 overflows,
       again at the east edges of band 1 and band 3
   * - no routing reserve over the column at the mouth (x 256.6 to 268.6,
       y 110 to 150 um), on top-23's tree stage
     - 17 overflows, along the same edges
   * - a placement blockage 6 um wide at the mouth, added at placement
     - illegal placement (``DPL-0033``): the taps stand in it

The nets in the overflows showed the cause: band 0's input registers were
placed against band 1's east edge, at y = 104 to 112 um beside their SRAM
pair, with their drivers in the row channel, and the router cut the corner
through the margin. top-24 therefore keeps 3 um east of the partitions free
of rows from the floorplan on (``TOP_EAST_CORRIDOR``, 588 rows cut, release
1.2 only). It reached the tree stage at +2.6 ps setup and +6.4 ps hold, and
its global route ended with 3 overflows on M6, all on one net,
``delaynet_40_core_clk``. That clock net runs from a delay buffer in the row
channel (196.4, 134.3 um) to one in the column (259.7, 172.1 um). Clock nets
route on M4 and above, the row channel's east end had no horizontal track
left on them, and the router crossed band 3's east margin at y = 164 um. So
the remaining bottleneck is the row channel's east end, which the second set
of phase nets makes fuller than in top-22 (not measured net by net). The
channel is as wide as the fixed outline and partitions allow. The top with the band offsets is therefore not routed, and it has no
sign-off run. signoff/pending lists it as ``top_global_route``. One more
trial on top-24's tree stage set the routing reserve over the channel's last
60 um to 0.1: global route warned ``GRT-0114 Underflow in reduce`` 200 times
and ended with 1,735 overflows, so a region adjustment there is no way out as
written.

Mouths of the row channel and the north strip (top-25)
------------------------------------------------------

A global route of top-24's tree stage that was let finish despite the
overflows (``-allow_congestion``, 8 threads) ended with 4 overflows, on
``cfg_freq_init[16]`` (band 0's, from the register file at the channel's
mouth to band 0's pin 235 um west) across band 3's east margin at y = 181 um,
and on a repair net across band 1's margin just above the keep-out. Neither
net needed to go there: both cut round the mouth of the row channel. Its
route guides, counted where they cross x = 255 um, the column's west edge:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Strip
     - M2
     - M4
     - M6
     - per um of height
   * - row channel, 10.0 um
     - 182
     - 134
     - 71
     - 18.2 / 13.4 / 7.1
   * - north strip, 7.8 um
     - 144
     - 102
     - 60
     - 18.4 / 13.0 / 7.7

Both mouths are filled alike, so widening the row channel to the 12 um that
the plan allows would only move the shortage to the north strip, which it
narrows. Every core-side net of the four partitions enters the column
through one of these two mouths, and the band offsets added a second set of
phase buses to each. The die as a whole used 19% of its tracks, while the
routing reserve of 25% applied everywhere. Trial G ran global route on
top-24's tree stage with a reserve of 20% on M2 to M7: no overflow, in
1 min 58 s against about 20 min, and 413 mm of wire against 451. Release
1.2 takes that reserve at the top (``RELEASE_ROUTE_ADJUSTMENT``); release
1.0 keeps 25%.

top-25 laid out the RTL with the refill and the checks from synthesis
(29,810 cells in Yosys's statistics) with that reserve. The tree stage read
+8.4 ps setup and +7.4 ps hold at FF, and global route ended with no
overflow and -12.9 ps setup after its repair, on route estimates. Detailed
route then kept one marker through its last 60 passes:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: ... net:net10711
     bbox = (256.5950, 1.8360) - (256.6080, 1.8540) on Layer M2

``net10711`` is band 3's ``adc_step_bwd``, which global route's repair had
buffered twice, with two buffers at the south strip's east end (x = 255.6 to
256.2 um). Their wire came down over band 1's east edge and met M2 13 nm
short of the keep-out's obstruction, which starts 44 nm east of band 1. The
route stage keeps only a clean route, so top-25 stopped there. top-26 took
the same tree stage and put a placement blockage over the last 1.2 um of the
strip before the row-end taps from global route on (``KEEPOUT_CLEARANCE``,
release 1.2 only): the port buffers there already ended at 255.2 um, and
repair now legalizes its buffers west of 255.4 um. Global route again ended
with no overflow (-3.6 ps after repair), and detailed route with no marker.

Sign-off of the refilled top (top-26, top-27)
---------------------------------------------

top-26 went on through the three repair rounds to GDS. ``signoff run
signoff/ofdmrx_eco.toml --record --only`` with the checks that give the
recorded figures (bench, size, placement, parasitics, slack, corners, power,
routing, exceptions, goals) passed all but one:

.. code-block:: text

   FAIL  slack  44 of 45 items passed
     fail setup/func/SS: -0.057712 ns (at least 0),
       g_band_input[1].pilot_q_held[0]$_DFF_P_/QN to u_joint_phase/u_cordic/sampled_y[15]$_DFF_P_/D;
       3 of 7921 endpoints miss, by 0.09878 ns in all

The path is the joint sum into the CORDIC inputs, 988 ps from the clock pin
to D on the offset's late capture clock, and it carried four hold buffers
(``hold11849`` to ``hold11852``, 25 to 40 ps each) from the shift rounds. The
first func round had left +3.5 ps, the second read -37.0 ps before its run,
so the shift rounds had taken the setup that they cannot see in shift mode.
top-27 adds a fourth round to release 1.2 (``TOP_SETUP_ROUND``): the func
repair of the first round on the final database, then the shift hold repair
of the second, routed. Func setup went from -57.7 to +11.7 ps by 79 resized
cells and 15 pin swaps with no new buffer, and the shift run added 26 hold
buffers (shift hold -0.5 to +12.5 ps). Sign-off then read one endpoint at
-1.2 ps (``correction[0]`` into ``phase_value[10]``). A last scripted stage,
``setup_swap_top.tcl``, puts the combinational cells of every func path
within 5 ps of a miss into SLVT, which shares footprint and pins, so no wire
moves: 7 cells, func setup +6.5 ps and func hold unchanged at +12.5 ps in
the flow's own extraction. Its first version extracted the parasitics itself
and then wrote the database, and sign-off's routing check found 13,976 M2
minimum-area markers and about 3,300 corner-spacing markers: extraction
reorders the wires and drops the detailed router's patches, which is why
``eco_top.tcl`` writes its database before it extracts. The stage now reads
the SPEF that the routed shift run writes after its route.

The first ``signoff run signoff/ofdmrx_eco.toml --release`` of top-27
passed 31 checks (setup +6.5 ps, hold +12.5 ps, 127.2 mW, drc in 1,163 s)
and failed only ``record``: ``timed_endpoints: 16288, recorded as 15380``,
since the checks of the record run above do not give that figure. ``signoff
run --record --only constrained,clocks`` renewed it, and the release run was
repeated: ``SIGNOFF PASS ofdmrx_eco: 32 passed; not applicable: antenna,
rebuilt``, with the same figures and ``record`` 20 of 20.

Own checks on top-27
~~~~~~~~~~~~~~~~~~~~

``make eco-reports`` on sign-off's netlists and SPEF of top-27 and band-19,
the scan shift and the four-state run:

.. code-block:: text

   PASS  setup func slow        worst 6.5 ps, at u_joint_phase/u_cordic/g_stage[5].y_q[12]
   PASS  hold func fast         worst 3.6 ps, at u_band3/sc_data[1]$_DFF_P_/SI
   PASS  hold shift fast        worst 0.8 ps, at u_band1/u_smp_reset_sync/meta$_DFF_P_
   FAIL  insertion core_clk     604.6 ps at u_joint_phase/u_cordic/sampled_x[2]$_DFF_P_/CLK (at most 600 ps)
   PASS  skew core_clk          63.8 ps over 31268 sinks with 32 offset sinks left out (at most 100 ps)
   FAIL  arrival joint_phase_cordic_input 45.2 ps from its target +75.0 ps at worst (at most 15 ps)
   PASS  ofdmrx       4159 hold buffers, 303.4 of 4518.7 um2, 6.71% (under 8%)
   PASS  ofdmrx       7800 of 35855 cells SLVT, 21.8% (at most 28%)
   SCAN PASS (ten top chains, 35,972 scan flops)

The two misses have one cause. The second repair round
(``eco_patch_top.tcl``) first trims the offset, which it read at +89.9 ps
with no delay cell to take out, and then gives long clock leaves a buffer
of their own (``TOP_CLOCK_SLEW``). In top-26, which top-27 continues, it put
5 and 16 of the offset leaf's 32 sinks (``net8050``) behind two such buffers
(``clock_slew_8`` and ``clock_slew_9``), so they arrive about 40 ps after the
other 11. No set of delay cells on the leaf brings a 42 ps spread into the
30 ps window. The repair is to give the leaf its slew buffers before the
trim, or every sink one, and to trim after; that changes the second round,
so the top's rounds from there on run again, which did not fit in this
session. Both stand in signoff/pending.

Not run yet
-----------

One ``make signoff`` from an empty build/ on this flow. ``make handoff`` and
``make handoff-check`` ran on top-27 and band-19 and passed. The partition's
utilization, the offset arrival and the flat insertion stay listed misses.
