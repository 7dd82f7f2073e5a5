Release 1.1 ECO
===============

Release 1.1 makes a flagged word popped in ACQUIRE a loss of sync, as the
specification describes under "Changes in release 1.1". It is built as an ECO
on the routed 1.0 databases, which ``make`` rebuilds from the frozen RTL and
scripts.

1.0 rebuilt
-----------

The machine of the release build was replaced, so build/ started empty. On
this checkout (release 1.0's RTL and flow, with records and README on top)
``make -j3 top-gds`` rebuilt both levels from synthesis in 2 h 32 min (11:25
to 13:57, partition at 8 threads, top at 12), and ``make -j2 signoff
SIGNOFF_JOBS=6 SIGNOFF_BAND_JOBS=4 SIGNOFF_RUN_ARGS=--release`` then ran the
1.0 sign-off configurations on those databases with every own script. Both
release runs passed:

.. code-block:: text

   SIGNOFF PASS ofdmrx_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 3527 s
   SIGNOFF PASS ofdmrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check now runs (27 and 30 checks against 26 and 29 in the clone of
the release build). Every figure equals band-15's and top-17's: partition
setup +15.0 ps and hold +1.7 ps, top setup +11.6 ps and hold +12.7 ps, flat
hold +3.2 ps at FF in both modes, the joint phase offset 13.3 ps from its
target, hold buffers 3.41% and 6.83%, SLVT 4.7% and 21.9%, 0 of 1,498 n-wells
untapped, and every hand-off view read back.


The machine was replaced once more before the ECO runs. ``make -j3
top-gds`` rebuilt both levels again (19:17 to 22:43, beside the ECO runs), and
record runs of the 1.0 configurations on those databases (``signoff run
--record --only size,parasitics,slack,corners,power,sdc,constrained,
exceptions,electrical``, with bench at the top) gave partition setup +15.0 ps
and hold +1.7 ps, as band-15, and top setup +11.6 ps and hold +12.7 ps, as
top-17. runs/signoff.csv now holds these figures in place of top-16's. Its
``ofdmrx`` power row stays at top-17's 116.62 mW, because a run limited by
``--only`` leaves out the partitions' power (it read 44.2 mW). The 1.0 release
runs were not repeated on this machine.

The patched benches on the 1.0 RTL
----------------------------------

``make eco-copy`` puts the patched RTL, model, benches and cases under
build/eco/. Before any netlist edit, the patched benches were run on the 1.0
RTL (a throw-away design list naming rtl/ with the patched benches and cases,
``signoff run ... --only bench``). The new and changed cases fail there, and
every other run passes:

.. code-block:: text

   FAIL  bench        15 of 17 items passed, 33 s
     fail run/test=acq_gap: BENCH FAIL: 28 mismatches
     fail run/test=acq_restart: BENCH FAIL: 59 mismatches
   MISMATCH 0 stat_sync_loss pulses, expected 1                      (band_acq_gap)
   MISMATCH symbol 0 pilot sum: expected i 580 q 1212, seen i -853 q -847   (band_acq_restart)
   FAIL  bench        19 of 21 items passed, 40 s
     fail run/test=reset_smp: BENCH FAIL: 1 mismatches
     fail run/test=resync: BENCH FAIL: 35 mismatches
   MISMATCH SYNC_LOSS_COUNT(0) 2 outside [295, 311]                  (reset_smp)

On the patched RTL both benches pass (17 of 17 and 21 of 21, ``make
eco-check``, which CI runs).

The loss decode in the 1.0 netlist
----------------------------------

Synthesis recoded the sequencer one-hot (``state[0]`` is ACQUIRE, ``[1]``
ALIGN, ``[3]`` SYMBOL) and merged ``replay`` with ``stat_sync_loss``. The loss
net is driven by ``u_cp_sync/_474_``:

.. code-block:: text

   loss  = NOR2(_187_, _192_)
   _187_ = NAND2(available & gap, ALIGN | SYMBOL)
   _192_ = (~take_in_state | position == 0) & ~ALIGN

A search of every flop's fan-in for the gap bit that does not pass through
the loss net found two more places where the decode was merged:

- ``u_cp_sync/_479_`` computes ``~loss & read_reset_n`` from ``_187_`` and
  ``_192_``. It feeds ``acq_clear``, ``stat_sync``, the state flops and
  ``acq_count[1]`` to ``[7]``.
- ``drop_word``'s AOI211 (``u_cp_sync/_618_``) builds its own ``~loss`` from
  ``_186_`` and ``_191_``.

The subterms ``_186_``, ``_187_``, ``_190_`` and ``_191_`` also feed the
position, align and second-half logic and the FIFO's read pointer, whose
functions do not change, so the edit leaves them alone. ``stat_sync_loss``
(and with it ``replay``), ``acq_count[0]`` and the correlator's clear tree
read the loss net itself.

The netlist edit
----------------

The first edit followed the three places above and added five cells: the
term ``available & gap & ACQUIRE & ~second_half`` into the loss driver (an
OAI21 in place of ``_474_``), after ``_479_`` and after ``_618_``. It routed
with no marker and kept every clock arrival, but the sign-off run failed
equivalence on 86 registers (the sequencer, the status flags, the correlator
and the FIFO read pointer). Equivalence compares each register's next state
from any start state, so the one-hot state register's illegal codes count. In
a code such as ACQUIRE and SYMBOL together, the resynthesized RTL takes a
flagged word as a loss where the 1.0 decode and the short term do not, and
synthesis had merged the decode into the next state of every sequencer and
status register, not only the two places found by the gap-bit search.

``flow/scripts/eco_band_edit.tcl`` now builds the RTL's term exactly,
``take & gap & ACQUIRE`` with ``take & ACQUIRE = available & ACQUIRE &
(~second_half | ALIGN | in_prefix)``, and gives each register that the loss
reaches its value under a loss at its D pin while the term holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - ``eco_acquire``, ``eco_align``, ``eco_symbol``, ``eco_in_prefix``,
       ``eco_acquire_take``, ``eco_acquire_gap_n``
     - the new term from the one-hot flops' QN, the position's upper bits,
       ``_133_`` (``~second_half``) and ``_184_`` (available and gap)
   * - ``eco_loss`` OAI21x1 (SL)
     - ``loss = ~((_187_ | _192_) & ~acquire_gap)``, in place of ``_474_``;
       the loss net keeps its name, buffer tree and loads
   * - ``eco_acquire_run``, ``eco_acquire_run_n``
     - the term and ``_193_`` (no 1.0 loss, out of reset)
   * - 18 OR2 or AND2 (``eco_set_*``, ``eco_clear_*``)
     - set: ``acq_clear``, ``acq_count[0]``, ``second_half``,
       ``stat_sync_loss``, ``state[0]``; clear: ``acq_count[1]`` to ``[7]``,
       ``drop_word``, ``stat_sync``, ``state[1]`` to ``[3]``, ``word_taken``
   * - 5 INV and 5 AO22 (``eco_q_inv_*``, ``eco_hold_*``)
     - hold: ``align_left[0]`` to ``[4]`` keep their value
   * - ``eco_acquire_first_n``, ``eco_pop``
     - the FIFO pop held off on the first word of a pair

That is 39 new cells and the one removed. The edit was worked out against the
resynthesized netlist with a Yosys SAT miter of the ``cp_sync`` module, cut at
its flops and at the correlator (a working aid, not kept in the repository):
the five-cell edit differed on 25 outputs and this one on none. Every 1.0
cell stays LOCKED during ``detailed_placement``, so only the new cells move,
and the fillers within 3 um of each (1,733) are taken out and placed again
with the prefix ``ECO_FILLER_``. 79 nets change.

Held-wiring route
-----------------

``flow/scripts/eco_route_held.py`` reads the edited DEF in a scratch session,
turns the other nets into special nets whose wire and via shapes are special
wiring, and routes the changed nets (global, then detailed route). Their
wiring is then copied into the edited database with ``dbWire::append`` and
compared shape by shape. ``flow/scripts/eco_final.tcl`` checks placement, that
no net is left without wires, and the design rules round the changed nets
(``drt::check_drc``), and writes the ECO database.

Three faults came up on the way:

- The first trial spliced the wiring into the edited DEF and read it back.
  That flattened the 1.0 hierarchy (113 module instances to none), and the
  clock-arrival script then lost 1,001 nets between its SPEF and the netlist
  (STA-1650), with arrivals about 15 ps low. Copying the wires into the
  hierarchical database removed both: 0 STA-1650, and every clock sink within
  0.04 ps of 1.0 on the five-cell edit.
- The router does not hold corner spacing (M2 and M3, 0.02 um) against
  special wiring. The five-cell edit's sign-off run failed routing on two
  such markers between a changed net and a held one, and routing the held
  neighbours again in later rounds only moved the markers (8, 6, then 12 in
  three rounds of the 39-cell edit).
- Leaving the 4,224 signal nets whose pins all lie within 2 um of the changed
  cells regular in the scratch session, so that the router sees them, did not
  close either: detailed route stalled at 26 violations in its stubborn-tile
  iterations (the region's edge, where regular wires meet held ones), and
  the run was stopped. Pin access alone takes 12 to 30 minutes a round,
  single-threaded, on the 260,000 cells.
- The make stages then turned each marker on a changed net into a routing
  blockage 30 nm round it for the next round. The second round, with the
  eight blockages of the first (its check report), stalled in detailed route
  at 2 violations after seven iterations (8 threads), where the first round
  had reached 0 in the router and 8 only in the check.

The later trials ran in a scratch window (see below), at 4 threads each:

- Blockages 10 nm round each of the eight markers in place of 30 nm: the
  router stalled at 1 violation, and the run was stopped.
- The held nets kept regular in the scratch DEF, their wiring typed FIXED
  (which the router neither rips up nor writes back), so that every rule is
  checked against them: the router stopped in its first iteration with
  DRT-1231 (a scan-enable pin of a held flop without an access point) after
  20 minutes, and with the held nets' route guides cleared as well it stopped
  the same way after 23. No wiring came out of either.
- Each held via's enclosures added as metal rectangles of the special net,
  on the guess that the router finds no corner at a special via: the router
  then reported 82 violations in its first iteration and closed to 0, but the
  check found 9 markers on changed nets, again at held via enclosures.

All eight markers of the first round lie between a changed net's via
enclosure or wire end and a held net's via enclosure on the next track, 18 nm
apart across the track and 2 to 5 nm along it. Lengthening the changed end
until it runs beside the held one would clear the four on M3 and trade the
four on M2 for end-of-line spacing (0.02 um side reach on M2), so no shape
was patched by hand. The partition's route is therefore one round, with the
two blockages of the next section, and ``ECO_MARKERS_ALLOWED = 8`` lets
exactly its eight markers through ``flow/scripts/eco_final.tcl``; one more
stops the stage. Sign-off's routing check fails on them, and signoff/pending
lists them.

Blockages where the kit's deck also sees a marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record run of the first round's database (below) failed drc as well as
routing: the kit's deck reports two of the eight markers as M2.S.6
(corner-to-corner 20 nm), both at pin vias of ``u_cp_sync/_042_``, and none
of the other six. Three trial rounds with a blockage on just those two spots
(30, 15 and 5 nm round the marker) gave: 30 nm stalled at 2 router
violations; 15 and 5 nm routed clean in the router, with both ``_042_``
markers gone and eight left (two on M2 and six on M3, two of them new). The
5 nm boxes are committed as flow/ofdmrx_band/eco_blockages.txt, read by the
first round (``BAND_ECO_BLOCKAGES``), and ``make band-eco-gds`` gave the same
eight markers as the trial at the same 4 threads (``ECO_ROUTE_THREADS``).
Sign-off's routing check reports seven of them, two on M2 and five on M3,
each between a changed net's via and a held net's via enclosure; the eighth,
between two changed nets (``_042_`` and ``eco_q_align_left_4``, 18 nm across
and 8 nm along), is one that the project's ``drt::check_drc`` reports and
sign-off's check does not.

Closing the markers with 5 nm blockages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's record run of that database (below) showed that the kit's deck
reports the other markers too, where its windows cover them. Two more trial
rounds at 4 threads, each adding a blockage 5 nm round every marker that the
round before had left: with ten blockages the router closed to 0 and the
check found 2 markers (``_133_`` and ``_137_`` again, M2, and one on M3 at
63.71 35.85 um); with those two added, twelve in all, the router closed to 0
after one iteration at 1 violation, and the check found no marker on a
changed net. The twelve boxes replace the two in
flow/ofdmrx_band/eco_blockages.txt, ``ECO_MARKERS_ALLOWED`` is back at 0,
and ``make band-eco-gds`` at commit ``d83470f`` gave a database with no
marker (``FLW-1125``). The sign-off runs of that database are in "Sign-off
runs on the closed route" below; the sections between record the runs of the
database with markers (commit ``2e97d89``).

Scratch window
~~~~~~~~~~~~~~

The router finds access points on every cell before it routes. The scratch
session now removes every cell that lies wholly outside a 10 um margin round
the pins of the changed nets (219,466 of 260,043 cells); the held wiring
stays. Round 1 then took 7 minutes in place of 25, with its 8 markers at the
same places as those of the whole-block session (the wiring itself was not
compared).

First partition sign-off run
----------------------------

The five-cell edit was signed off once (``signoff run
signoff/ofdmrx_band_eco.toml --release -j 6``) before the faults above
were known. 25 checks passed, among them bench (17 of 17 on the patched RTL),
gatesim, rtl, lvs, drc, power and slack, and four failed:

.. code-block:: text

   FAIL  frozen       2 frozen.except names that match no change: FILLER*, ECO_FILLER*
   FAIL  equiv        86 of 8145 registers' next states differ from the synthesised netlist
   FAIL  routing      rules/Corner_Spacing/M2: 2 (u_cp_sync/_133_ and u_cp_sync/_137_, u_cp_sync/_145_ and u_cp_sync/_271_)
   ERROR record       runs/signoff.csv has no row for ofdmrx_band_eco

Its setup slack was +11.1 ps at SS (1.0: +15.0 ps) and hold +1.5 ps at FF
(1.0: +1.7 ps). [frozen] counted 5 cells added, 1 removed, 0 resized, 0 moved
and 12 nets rerouted, and no filler, so the filler entries are gone from the
exceptions. On the same database ``make eco-clock-compare`` passed (8,145
sinks, 1,814 moved, worst by -0.04 ps), ``make eco-xcheck`` passed (the
netlist without fill and tap cells) and ``make eco-scan-shift-band`` passed
(8,139 scan flops on two chains, 0 wrong bits).

Setup through the new loss driver
---------------------------------

The record run of the first round's database (``signoff run
signoff/ofdmrx_band_eco.toml --record``) passed equiv (5 of 5) and frozen on
the 39-cell edit, and failed setup in func at SS by 11.6 ps, one endpoint:

.. code-block:: text

   u_input_fifo/read_binary[1] (QN)  0.3009
   u_input_fifo/_5694_ AO21x1_SL     0.5544
   u_cp_sync/_465_ AND3x1_R          0.6373   (+83 ps)
   u_cp_sync/_468_ NAND2x1_L         0.6750
   u_cp_sync/eco_loss OAI21x1_SL     0.7295   (+55 ps; 1.0: NOR2x2_SL)
   u_cp_sync/_579_ OR3x4_SL          0.7804
   ... correlator clear ...
   u_cp_sync/u_correlator/word_total[7] D  1.1186 against 1.1070 required

The OAI21 drives the four loads of the loss net more slowly than the 1.0
NOR2x2 did (the library has no OAI21x2). The edit script now swaps the AND3
``_465_`` on that path from RVT to SLVT, a cell of the same footprint and
pins, so nothing moves and no wire changes. [frozen] counts it as one resized
cell (goal ``cells_resized`` at most 1). Listed under except as well, it
failed the frozen check ("names that match no change"), since a swap of one
footprint changes none of the kept items, so it stands as a goal only.

Top offset trim
---------------

``flow/scripts/eco_top_trim.tcl`` first added a buffer ahead of the joint
phase offset's leaf buffer. On the 1.0 top under placement estimates the
smallest candidate (BUFx2 in SLVT) added 16.1 ps and the others 17.6 to
25.7 ps, at or over the 16.4 ps that keeps every sink within 10 ps of its
target. The script now tries the leaf buffer itself (BUFx8 in SLVT) in the
other threshold-voltage flavours of its size: LVT added 7.3 ps (spread
0.05 ps over the 33 sinks) and RVT 19.6 ps. The buffers of the delay chain
ahead of it are tried only if no flavour of the leaf fits (each BUFx4 added
7.7 to 7.9 ps as RVT in the trial). The leaf goes to LVT: the same footprint
and pins, so no cell moves and no net is routed again, and the top's route
stage is a check of placement and connectivity only. [frozen] of
``ofdmrx_eco`` lists the leaf under except (the clock tree's cells changed)
with goals of 0 cells added, at most 1 resized, 0 moved and 0 nets rerouted.

Sign-off runs of the database with markers
------------------------------------------

Each configuration had a record run of its own (``--record``, writing
runs/signoff.csv) and then a release run (``--release``), on the databases of
commit ``2e97d89`` (the partition's route and edit as committed since; the
later commits change documents, pending rows and the picture only).

Partition, ``ofdmrx_band_eco`` (``-j 4``, about 31 minutes each):

.. code-block:: text

   record run:  SIGNOFF OPEN ofdmrx_band_eco (not signed off): 27 passed; open: routing
   release run: SIGNOFF FAIL ofdmrx_band_eco (not signed off): 28 passed; failed: routing
   figures: synth_cells=59790 power_mw=18.098 setup_slack_ns=0.015015 hold_slack_ns=0.001006

Equivalence with the resynthesized patched RTL passed (5 of 5), frozen
passed (39 cells added, 1 removed, 1 resized, 0 moved, 79 nets rerouted,
within the goals), and bench (17 of 17 on the patched benches), gatesim,
rtl, lvs, power, ir, coverage and mutants passed. Setup is +15.0 ps at SS
(1.0: +15.0 ps) and hold +1.0 ps at FF (1.0: +1.7 ps). drc passed, but its
deck ran on 36 of the 169 windows and none covers the ECO: the top's run
below shows that the deck reports the routing markers too. The release run
failed only on routing, whose seven markers stand in signoff/pending.

Top, ``ofdmrx_eco`` (``-j 7``, about 44 minutes for the record run):

.. code-block:: text

   record run: SIGNOFF FAIL ofdmrx_eco (not signed off): 28 passed; failed: drc, levels
   FAIL  drc     rule/M2.S.6: 2 ... (63.49, 37.20), (63.91, 36.86) in ofdmrx
                 rule/M3.S.6: 7 ... (61.72, 35.85), (63.05, 35.27), (62.76, 35.57) and 4 more
   FAIL  levels  ofdmrx_band: build/signoff/ofdmrx_band_eco/report.json says FAIL
   figures: power_mw=116.63 setup_slack_ns=0.018275 hold_slack_ns=0.01074 cycles_per_256_subcarriers=40

Setup is +18.3 ps (1.0: +11.6 ps) and hold +10.7 ps (1.0: +12.7 ps).
Equivalence (6 of 6), frozen (0 cells added, 1 resized, 0 moved, 0 nets
rerouted), bench (21 of 21, the new top case among them), routing, lvs,
power, ir, macros and mutants passed. The drc markers lie at band 0's copy
of the partition (placed at 1.104, 2.700 um): the two M2 markers are
``_098_`` and ``_133_`` against ``_137_``, and five of the M3 markers the
five M3 routing markers, two of them again in band 1's copy. The partition's
markers are therefore rule breaks in the kit's deck, not only in the
router's rules. Both top items and the partition's report stand in
signoff/pending at the time. The release run of ``ofdmrx_eco``, started
eleven minutes after the record run, ended ``SIGNOFF FAIL ofdmrx_eco (not
signed off): 29 passed; failed: drc, levels``, with the record check passing
(20 of 20) on the figures above.

Sign-off runs on the closed route
---------------------------------

The database of commit ``d83470f`` (twelve blockages, no marker) had a
record run and then, started two and a half minutes later, a release run of
``ofdmrx_band_eco`` (``-j 5`` each, about 30 minutes):

.. code-block:: text

   record run:  SIGNOFF PASS ofdmrx_band_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   release run: SIGNOFF PASS ofdmrx_band_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: synth_cells=59790 power_mw=18.098 setup_slack_ns=0.015015 hold_slack_ns=0.001029

Routing passed (5 of 5) and drc passed (on the deck's 36 sampled windows of
169), with equiv, frozen (39 added, 1 removed, 1 resized, 0 moved, 79 nets
rerouted), bench, gatesim, rtl, lvs, power, ir, coverage, mutants and record.
Setup +15.0 ps at SS, hold +1.0 ps at FF (1.0: +15.0 and +1.7 ps).

Then a release run of ``ofdmrx_eco`` on the same top database with the
views of the closed partition (``make top-eco-gds`` rebuilt the views, trim,
final stage and merged GDS; the trim again chose the leaf's LVT flavour at
7.3 ps), ``-j 12``, 34 minutes. It had no record run of its own: its record
check compared against top-eco's rows, made from the same top database with
the earlier partition views, and passed:

.. code-block:: text

   SIGNOFF PASS ofdmrx_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: power_mw=116.63 setup_slack_ns=0.018275 hold_slack_ns=0.01074 cycles_per_256_subcarriers=40

The deck again ran on 189 of the top's 945 windows, as in the run that had
found the partition's markers in band 0's and band 1's copies on the
earlier database.

Top record run on the closed partition's views (top-eco-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record run of ``ofdmrx_eco`` on the same databases (``-j 4``, 80
minutes) then gave the top's rows a run of their own on the final views.
It wrote the same 18 figures that top-eco had recorded, so
runs/signoff.csv did not change:

.. code-block:: text

   SIGNOFF PASS ofdmrx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=27103 cell_area_um2=4129.5 power_mw=116.63 setup_slack_ns=0.018275 hold_slack_ns=0.01074

More draws of the drc windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deck checks a sample of 36 of the partition's 169 windows, and the
first draw had passed on the database whose corner-spacing breaks the top's
windows later showed. On the closed route, ``signoff run
signoff/ofdmrx_band_eco.toml --only drc`` ran twice more with ``--seed 11``
and ``--seed 12`` (``-j 2``, 24 minutes each). Both passed: 0 markers in the
judged rules, 11,581 and 10,661 markers in the 17 rules that stock blocks
break too. The draws may overlap, so the part of the die that has been
checked is not stated.

The top had the same kind of draw: ``signoff run signoff/ofdmrx_eco.toml
--only drc --seed 11`` (``-j 3``, 113 minutes) ran the deck on another 189
of the 945 windows and passed, with 0 markers in the judged rules and
213,825 in the 19 rules that stock blocks break too.

Own checks on the ECO databases
-------------------------------

All of these ran on the databases of commit ``d83470f`` (the closed route),
and had run with the same results on those of ``2e97d89`` before, except
where noted. ``make eco-reports SIGNOFF_OUT=build/signoff_record`` reads the
record runs' netlists and parasitics: band-eco-2's for the partition, and
top-eco's for the top, whose database the closed route did not change.

- Flat timing, both netlists: setup +12.5 ps (func, SS); hold +3.0 ps (func
  and shift, FF), +17.6 ps (func, SS), +5.2 ps (shift, SS). 1.0: setup
  +11.6 ps and hold +3.2 ps at FF. No report called for the hold repair
  round held in reserve, so it was not used.
- core_clk insertion 556.9 ps across the hierarchy (at most 600 ps; 1.0:
  549.9 ps), skew 80.9 ps with the offset sinks left out (1.0: 80.9 ps).
  Inside the partition: insertion 244.5 ps, skew 35.5 ps; smp_clk 189.2 ps
  and 16.3 ps, as in 1.0.
- Offsets, flat: the joint phase offset's 32 sinks at +68.7 to +75.6 ps
  against +75 ps, 6.3 ps from the target at worst (1.0: +61.7 to +68.6 ps,
  13.3 ps). The trim moved them by 7.0 ps, against the 7.3 ps estimated.
  The SRAM rows stay not needed (-36.3 to -15.1 ps, -23.1 to -18.3 ps).
- Hold buffers 3.41% and 6.83% of cell area, SLVT 4.7% and 21.9% of cells,
  as in 1.0 (the swaps move one cell each between flavours); 0 of 1,498
  merged n-wells untapped in the top's GDS.

Also on these databases: ``make eco-xcheck`` passed (RTL with the patched
``cp_sync`` and the ECO partition's netlist), ``make eco-scan-shift-band``
passed (8,139 scan flops on two chains, 0 wrong bits), ``make
eco-scan-shift-top`` passed (10 chains, 0 wrong bits), ``make handoff`` and
``make handoff-check`` passed (every 1.1 view read back).

``make eco-clock-compare`` failed: the same 8,145 sinks, 7,269 of them moved,
92 by more than its 0.5 ps bar, the worst +0.91 ps at
``u_cp_sync/acq_count[0]`` (on the database with markers: 7,243 moved, worst
+0.96 ps). Every clock wire is held, so the move comes from the
extraction: the leaf net of the edited ``cp_sync`` registers
(``clknet_leaf_315_core_clock_regs``) reads 1.369 fF of wire capacitance
against 1.202 fF in 1.0 (database with markers), with the same pins and wires, since the new signal
wires beside it add coupling that the extractor lumps to ground. The bar
stays at 0.5 ps and the check stands as a miss, listed in signoff/pending
as ``eco_clock_compare``; the sign-off's slack checks above include the
move.

Release build from a clean checkout
-----------------------------------

``make signoff`` now signs off all four configurations: the 1.0 runs, with
their own checks and hand-off, joined the target (commit ``982bb0f``), each
level's status kept to the last step as before. A fresh clone of that commit,
with build/ an empty folder and the lock beside it, ran ``make -j3 signoff
SIGNOFF_JOBS=8 SIGNOFF_RUN_ARGS=--release``. The partition was routed at
08:35, 1 h 17 min after the start, and its 1.0 release run passed with 27
checks. The partition ECO's release run failed:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/ofdmrx_band_eco/1_synth.v
   ERROR equiv        0 of 1 items passed, 102 s
   ERROR gatesim      12 of 13 items passed, 2661 s
   FAIL  record       13 of 14 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL ofdmrx_band_eco (not signed off): 25 passed; failed: gatesim, size, equiv, record

The resynthesised patched netlists, which only equivalence, size and gatesim
read, were not prerequisites of the sign-off runs, and in the working build
they had been made by hand with ``make band-eco-synth`` and ``make
top-eco-synth``. Commit ``e43c78e`` adds both to the graph. The run was
stopped while the top was in its repair rounds, the clone was brought
to that commit, and ``make -j3 signoff`` started again in the same build/
(10:04). Stages are keyed by the content of their inputs, so no stage of
either level was built again; the two netlists were made, and every sign-off
run and own check ran anew.

Every database that the rebuild wrote equals the working build's: the
partition's and the partition ECO's byte for byte, and the top's with the
same router log line for line (internal object ids differ by one).

.. code-block:: text

   SIGNOFF PASS ofdmrx_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ofdmrx_band_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: ofdmrx_band setup_slack_ns=0.015019 hold_slack_ns=0.001667; ofdmrx_band_eco setup_slack_ns=0.015015 hold_slack_ns=0.001029

The top's 1.0 release run then passed with figures equal to top-17's, and
make's 1.0 steps went on to the own checks and the 1.0 hand-off:

.. code-block:: text

   SIGNOFF PASS ofdmrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: setup_slack_ns=0.011643 hold_slack_ns=0.012656 power_mw=116.61

make started the top ECO's run only once the 1.0 steps were done, and that
run was still in its mutants check when the session had to end. A release
run of ``ofdmrx_eco`` on the same databases, started by hand beside make at
12:59 (``--out build/signoff/ofdmrx_eco.early-start``, ``-j 6``), passed with
figures equal to top-eco-2's, and ``make eco-reports`` on its netlists and
parasitics passed.

The wait was in the graph, not in the work. The ECO top run reads only the
ECO databases and the partition ECO's report, yet it sat behind the 1.0 top
run, its own checks and the 1.0 hand-off, which put the whole command at
about 7 h. Commit ``4edb8ba`` splits ``make signoff`` into two chains that
make runs side by side, ``signoff-1.0-run`` and ``signoff-eco-run``, each
writing its status for the last step, and gives the two hand-off read-backs
their own folders and reports (``handoff_check`` and ``handoff_check_1_0``),
since they now run at the same time.

The clone was brought to ``4edb8ba`` and ``make -j3 signoff SIGNOFF_JOBS=7
SIGNOFF_RUN_ARGS=--release`` started again in the same build/ at 15:02. No
stage was built again (the content stamps matched), so this last part ran
every sign-off run and own check on the databases that the first part had
built, and it ended at 17:06 with exit status 0 and all four status files
at 0:

.. code-block:: text

   SIGNOFF PASS ofdmrx_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ofdmrx_band_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofdmrx_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ofdmrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two partition runs ended at 15:48, about 45 min at ``-j 3`` each. The
two top runs then ran side by side at ``-j 7`` each (load about 14 on 15
cores) and ended at 16:28 (ECO) and 16:43 (1.0).
Every figure equals the earlier runs' on these databases (band-16, top-18,
band-eco-3 and top-eco-4 in the runs table). The own checks passed on both
sets of databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Own check
     - 1.0 databases
     - ECO databases
   * - flat setup, func, SS
     - +11.6 ps
     - +12.5 ps
   * - flat hold at FF, func / shift
     - +3.2 / +3.2 ps
     - +3.0 / +3.0 ps
   * - flat hold at SS, shift
     - +5.7 ps
     - +5.2 ps
   * - core_clk insertion / skew, flat
     - 549.9 / 80.9 ps
     - 556.9 / 80.9 ps
   * - joint phase offset, worst from its target
     - 13.3 ps (+61.7 to +68.6 ps)
     - 6.3 ps (+68.7 to +75.6 ps)
   * - hold buffers, partition / top
     - 3.41% / 6.83%
     - 3.41% / 6.83%
   * - SLVT, partition / top
     - 4.7% / 21.9%
     - 4.7% / 21.9%
   * - n-wells without a tap
     - 0 of 1,498
     - 0 of 1,498
   * - scan shift, four-state run
     - pass at both levels
     - pass at both levels
   * - hand-off read-back
     - 22 items, 0 failed
     - 22 items, 0 failed

The partition ECO's database is again byte for byte the working build's,
and the top ECO's differs only in internal object ids, as before.

So ``make signoff`` has run to its end on a clean checkout, in three parts
in one build/: the first (``982bb0f``) built every database from an empty
folder, the second (``e43c78e``) added the two resynthesised netlists, and
the third (``4edb8ba``) ran the four sign-off runs and every own check.
With the two chains side by side, the longest path is the partition's flow,
the top's flow and ECO, the top ECO's sign-off run and its own checks.

One command from an empty build/
--------------------------------

``make -j3 signoff SIGNOFF_JOBS=7 SIGNOFF_BAND_JOBS=2 SIGNOFF_RUN_ARGS=--release``
then ran as a single command on a fresh clone of ``b43456a`` (the records of
``824d259`` on top of the sign-off commit ``4edb8ba``), with build/ a link to
an empty folder, from 03:28 to 06:42, 3 h 14 min, and ended with exit status
0. Every sign-off status file reads 0. The machine had been replaced once more,
so the databases could not be compared with the earlier builds byte for byte;
every figure equals theirs.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Ended
     - Result
   * - partition routed, filled and streamed (6_final.gds)
     - 04:04
     - \-
   * - partition ECO (7_final.gds)
     - 04:11
     - \-
   * - ``ofdmrx_band`` release run (band-17)
     - 04:46
     - SIGNOFF PASS, 27 checks
   * - ``ofdmrx_band_eco`` release run (band-eco-4)
     - 05:00
     - SIGNOFF PASS, 29 checks
   * - top and top ECO streamed
     - 05:31 and 05:32
     - \-
   * - ``ofdmrx_eco`` release run (top-eco-5)
     - 06:12
     - SIGNOFF PASS, 31 checks
   * - ``ofdmrx`` release run (top-19)
     - 06:20
     - SIGNOFF PASS, 30 checks
   * - own checks of both chains, both hand-offs and their read-backs
     - 06:42
     - every script passed

.. code-block:: text

   SIGNOFF PASS ofdmrx_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ofdmrx_band_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofdmrx_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ofdmrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   EXIT 0 06:42:01

Sign-off gave partition setup +15.0 ps and hold +1.7 ps (ECO +1.0 ps), top
setup +11.6 ps and hold +12.7 ps (ECO +18.3 ps and +10.7 ps), and power
116.61 mW (ECO 116.63 mW). The own checks gave the figures of the table above
on both sets of databases: flat setup +11.6 and +12.5 ps, flat hold +3.2 and
+3.0 ps at FF in both modes, insertion 549.9 and 556.9 ps, skew 80.9 ps, the
offset 13.3 and 6.3 ps from its target, hold buffers 3.41% and 6.83%, SLVT
4.7% and 21.9%, 0 of 1,498 n-wells untapped, the scan shift and four-state
runs, and 22 of 22 read-back items for each hand-off. The partition's
clock-arrival comparison, which is not part of ``make signoff``, was not run.

CI (``.ci/run``, with ``make eco-check`` in it) passed in 14 min 13 s on the
landing of commit ``f41889f``.
