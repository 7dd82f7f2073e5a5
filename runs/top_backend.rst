Top clock tree and routing
==========================

top-4 takes the top from its partition views to global route with
``flow/top.mk`` and ``flow/top_route.mk`` at 8 threads. The partition is
band-12, routed and signed off, and its views are written from that routed
database with extracted parasitics and its clock tree. Timing is at SS with
the 5% derate, hold at FF, with placement parasitics after the tree. The SRAMs
have only a typical view, so every figure that involves them is an estimate.

Views for both modes
--------------------

The first view written from the routed partition covered func only, so in
shift the top saw the partition's converter, reset and chain-1 pins unclocked.
One view from one SDC with both clocks and ``test_mode`` free was tried and
dropped, because it timed arcs that exist in neither mode (``smp_rst_n``
setup against ``smp_clk`` went from 17.7 to 280.4 ps through the reset
bypass). Each corner is now written twice, from the func and the shift SDC,
and the shift view's ``scan_clk`` arcs (375 a corner) are added to the func
view. The view's ``core_clk`` tree arcs are 171 to 217 ps at SS, 114 to
141 ps at FF, and its clock-to-output falls from 325 ps at SS to 193 ps at FF,
so the fast view does not carry slow delays.

With such a view, plain ``check_setup`` reports the arcs on the other mode's
clock pin, which that mode holds constant::

    [INFO FLW-0505] check_setup: 2955 open scan inputs, 0 unstitched partition scan outputs,
      568 partition pins of the other mode, 0 other findings

``place_top.tcl`` lets such a pin through only when every setup arc at it
comes from a held or a clocked partition clock pin, with at least one clocked.
With the func-only view the same rule keeps all 272 real findings in shift.

Placement and chains
--------------------

The floorplan now takes the die from the outline fixed at RTL freeze,
342.144 x 267.300 um, and stops if the partitions and the top's cells need
more. The top's own flops are stitched after global placement, as in the
partition: chain 0 holds 2,861 flops on ``core_clk`` and chain 1 94 on
``ring_clk``, and chains 2 to 9 run through the partitions. The floorplan
check passes all 25 items, among them the new die outline item, which fails on
a copy of the database with the die grown by 0.432 um. Placement ended at
+3.5 ps on ``core_clk``.

Clock tree
----------

The tree builder put the SRAM and partition clock pins and all 44 clock gates
on one macro tree with long delay chains when they were left on (167 to
257 ps of skew in a trial). ``cts_top.tcl`` takes the 16 SRAM and 4 partition
clock pins off before building the register tree with M5 wire estimates, hangs
each SRAM on a leaf buffer of its own, and gives each partition's ``core_clk``
pin a branch delayed so that the pin arrival plus the view's mean insertion
meets the mean of the top's registers.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at SS, after repair
     - Figure
     - Limit
   * - top registers (2,863)
     - 411.3 to 456.5 ps, mean 436.2 ps
     -
   * - SRAM clock pins (8 macros)
     - 410.8 to 431.6 ps
     -
   * - block pin to partition pins
     - 241.9 to 255.2 ps
     - 200 ps nominal (missed)
   * - partition registers, pin plus view
     - 413.1 to 472.4 ps
     -
   * - insertion across the hierarchy
     - 472.4 ps
     - 600 ps
   * - skew across the hierarchy
     - 61.6 ps
     - 100 ps

The trunk from the west mux to the root of the register tree costs about
200 ps, which sets the registers' mean near 440 ps, so the partition pins must
sit near 250 ps for the partitions' registers to meet the top's. The plan's
200 ps share to a partition pin is missed by up to 55 ps, while insertion and
skew across the hierarchy are within their limits. ``smp_clk0`` and
``smp_clk1`` reach their partition pins in 6.3 ps and ``smp_clk2`` and
``smp_clk3``, which run over bands 0 and 1, in 89 to 90 ps.

Repair and hold
---------------

Before repair the joint phase CORDIC (stage 1 to 2) missed by 45.9 ps, and
setup repair closed ``core_clk`` to +10.8 ps. Hold ended at +6.7 ps at FF in
func and for ``scan_clk`` in shift. Hold repair added 1,655 cells in func and
2,314 in both modes, 4.31% of the top's cell area. SLVT is 24.3% of cells.

The common read address had +660.4 ps and the SRAM read data +600.5 ps after
the tree, before repair, so neither planned offset is built, and the offset
table keeps both rows as not needed with these figures.

Global route
------------

Global route does not converge. A diagnostic run on an earlier top database
with the same floorplan gave 37,266 of overflow at 14% usage::

    M3   753593   178767   23.72%   0 / 3 / 15127
    M5   576393    66283   11.50%   0 / 3 / 18588
    M7   392836     5273    1.34%   0 / 2 /  2601

Nearly every vertical violation (9,998 of 10,000 in its congestion report)
has zero capacity and lies over a partition, on the converter buses of bands
2 and 3 (``adc2_data``, ``adc3_data``) and the ``cfg_*`` inputs. M7, which the
partition leaves free, is 1.3% used. The placer had also put register-file
cells in the 10 um channel between bands 2 and 3, and blocking that channel in
a trial cut horizontal overflow from 2,790 to 171 but left the vertical
overflow. The cause of the zero capacity is the subject of top-5 below.

top-5: M7 over the partitions, the column channel closed
---------------------------------------------------------

The global router turned out to close its highest routing layer over any
block that obstructs the layer below it (OpenROAD's handling of macro
obstructions, ``extendObstructions``), so with M2 to M7 there was no track at
all over the partitions. The GRT-0053 table did not show it, since its
"Original" column already leaves the obstructions out. ``global_route_top.tcl``
now routes with M8 in the range at no capacity and writes the database with
M2 to M7. On top-4's database, with the same two iterations, overflow fell from
41,692 to 2,733, and the full stage converged after 35 iterations:

    Total          3777696        524108           13.87%             0 /  0 /  0

Its repair then stopped at -1,273 ps on nets of the register file and the group
tracker, which placement had put in the channel between bands 2 and 3: with
only M7 (north) free over the partitions, their nets to the column detoured
around them::

    final |  8 | 1434 | 123 | 5 | 67 | +0.0% | -1273.096 | -244454.0 | -309140.6 | 1007 | u_register_file/read_data\[0\]$_SDFF_PN0_/D

The floorplan now puts a blockage in that channel beside each partition. A
hard one stopped legalization (DPL-0036, buffers on wires over the partitions
with no legal place nearby), so it is soft. top-5 placed at +0.5 ps with no
logic in the column channel (picture in the README).

The clock tree of top-5 came out about 120 ps later than top-4's: the top's
registers at 526 to 581 ps, the partition pins at 365 to 392 ps, and the tree
builder added 56 delay buffers and the balancing pass 248 buffers toward
572.5 ps. Insertion across the hierarchy is 608.7 ps, over the limit of 600 ps,
and the cause is not found yet. After repair ``core_clk`` setup is -38.9 ps
(band 0's pilot pin registers to the joint phase CORDIC's sampling registers,
across the die) and hold -67.9 ps at FF. The worst hold path ran from band 0's
``smp_clk0`` chain to ``scan_out[3]``, which the func constraints timed against
``core_clk``; each scan port is now timed against its own chain's clock.
Hold buffers are 6.56% of the top's cell area in both modes.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - top-4
     - top-5
   * - ``core_clk`` setup at SS
     - +10.8 ps
     - -38.9 ps
   * - hold at FF
     - +6.7 ps
     - -67.9 ps
   * - insertion, skew across the hierarchy
     - 472.4 ps, 61.6 ps
     - 608.7 ps, 82.5 ps
   * - block pin to partition pins
     - 241.9 to 255.2 ps
     - 365.0 to 391.5 ps
   * - hold buffers, both modes
     - 4.31%
     - 6.56%
   * - global route
     - 41,692 after two iterations; 0 after 35 with the M7 fix
     - 258 after 50 iterations (M6)

top-5's own global route, on the database with the column channel closed and
the func constraints of before the scan port fix, did not converge. After 50
congestion iterations 258 of overflow were left, nearly all horizontal on M6,
now that every crossing between the partition columns goes through the channel
between the rows or the strip under the north edge::

    M6              398515         45030           11.30%             5 /  0 / 255
    M7              858784         52609            6.13%             0 /  0 /  0
    Total          3777837        590201           15.62%             6 /  0 / 258
    [ERROR GRT-0116] Global routing finished with congestion.

The column utilization line of ``5_place_top.txt`` is wrong for top-5 (a
negative free area), because the report took the keep-out's height from the
highest blockage, which is now a channel blockage. The report now reads the
hard blockage only, which gives 89.1 um on top-5's database.

top-6: the channels kept for the buses
--------------------------------------

In top-5 the placer had filled the channel between the rows and the strip
under the north edge with the register file, the ring node and part of joint
phase estimation (2,900 cells). Their ``cfg_*`` pins on all four partitions
drew them to the middle of the partition block. Those channels are the only
way east for the partitions' buses, and global route overflowed there. top-6
puts soft blockages over both, leaving only the west end of the row channel
open for the clock muxes, reset synchronizers and test control. Placement
then put all but 446 of the top's 27,799 cells in the column, at +9.5 ps, and
a global route of the placed database converged at once with no overflow.

With the registers together in the column the tree came out 79 ps earlier
than top-5's::

    core_clk top registers     2863, 466.5 to 521.7 ps (mean 497.0)
    core_clk block pin to partition pins 299.6 to 312.7 ps (nominal at most 200)
    core_clk insertion 529.9 ps with offsets (at most 600), skew 63.5 ps without them (at most 100)

After repair ``core_clk`` setup was +2.8 ps and hold +6.9 ps at FF. The top's
own registers now sit about 300 um from the clock pin, and the trunk from the
west edge plus the tree in the column take about 450 ps, so the partition
pins must arrive near 300 ps for the partitions' registers to meet the top's.
The plan's 200 ps share to a partition pin is missed by up to 113 ps. The tree
builder also delays its gated branches with 45 buffers (CTS-0036); with
``-delay_buffer_derate 0`` in a trial the tree came out the same.

Global route after the tree and hold repair overflowed again, now on
horizontal edges over band 1 and band 3, which have no horizontal track at
all. A diagnostic route of three iterations gave 8,493 of overflow. Three
causes were found in the congestion report and the database:

* In shift, placement's repair had strung three buffers along the
  ``scan_clk`` net to the partition pins, and the branch built below them
  reached ``u_band1/scan_clk`` at 390.2 ps against a target of 295.0 ps. The
  converter inputs of band 1 then missed hold against that late capture, and
  hold repair put 464 buffers on ``adc1_data`` and ``adc3_data``. Their pins
  lie under band 1, so the buffers went to the channel between the partition
  columns, with wires across band 1. The shift stage now takes those buffers
  out before it builds the branches (all four pins then within 12 ps of the
  target), and sets the partitions' ``scan_clk`` pins 40 ps ahead of balance,
  since shift has 10 ns for setup and a hold buffer for a converter input has
  no place near its pin. Overflow after three iterations fell to 1,149.
* Placement's repair had moved two buffers of long nets into the channel
  between the partition columns beside band 3, so their wires crossed band 3.
* A few registers of joint phase estimation sat beside the partition pins
  that they drive and the core reset synchronizer at the west end. The
  register tree's H-tree spanned the whole die for them, and two of its
  branches crossed band 3.

The remaining 1,149 were those five nets over band 3. A full run of the
stage on that database (6 threads, outside make) did converge, with no
overflow, but the repair at route estimates stopped at -27.8 ps of setup and
-11.5 ps of hold, on the ring node's request address into the register file
and on joint phase paths, so it was not routed further. top-7 removes the rows
in the channel between the partition columns beside each partition (a hard
blockage there had failed ``check_placement`` on the taps in the channel), so
no cell can be placed there, legalizes with a reach of 130 um, and gives the
registers more than 20 um west of the column a branch of their own from the
root, delayed to the registers' mean.

top-7: no rows between the partition columns
--------------------------------------------

top-7 is the first top run whose clock tree and global route meet the limits
together. Placement ended at +4.2 ps with 447 cells outside the column (the
clock muxes, reset synchronizers and repair buffers at the west end and in the
channels), and the floorplan check passed its 25 items. Eight registers west
of the column went to branches of their own, which arrived within 13 ps of
their 440.9 ps target, and the balancing pass aimed at 453.7 ps instead of
513.4 ps::

    core_clk top registers     2863, 420.3 to 480.0 ps (mean 441.8)
    core_clk block pin to partition pins 247.4 to 262.4 ps (nominal at most 200)
    core_clk insertion 480.0 ps with offsets (at most 600), skew 61.3 ps without them (at most 100)

In shift the four ``scan_clk`` pins came within 19 ps of their target, 40 ps
ahead of balance. Global route converged with no overflow after three
congestion iterations::

    Total          3793730        537485           14.17%             0 /  0 /  0
    [INFO FLW-0702] global route estimates: setup -26.8 ps, hold -30.1 ps

and repair at the route estimates left one endpoint at -4.3 ps of setup and
hold at +3.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-5
     - top-6
     - top-7
   * - ``core_clk`` insertion, skew across the hierarchy
     - 608.7 ps, 82.5 ps
     - 529.9 ps, 63.5 ps
     - 480.0 ps, 61.3 ps
   * - block pin to partition pins
     - 365.0 to 391.5 ps
     - 299.6 to 312.7 ps
     - 247.4 to 262.4 ps
   * - setup at SS / hold at FF after the tree and repair
     - -38.9 ps / -67.9 ps
     - +2.8 ps / +6.9 ps
     - +9.6 ps / +7.5 ps
   * - hold buffers, both modes
     - 6.56%
     - 5.81%
     - 4.21%
   * - global route
     - 258 after 50 iterations
     - 8,493 after 3 iterations
     - 0, repair to -4.3 ps

top-7 to GDS and its sign-off run
---------------------------------

top-7 went on to detailed route (12 threads, 20 minutes, no marker left),
fill and GDS. The GDS stage at first streamed every RVT and SLVT cell as an
empty dummy, because the ``ADDITIONAL_LEFS`` that the recipe passed replaced
the platform's list and left only the LVT cell LEF; the other two are now
named, and a stream of top-6's placed database had shown it before any routed
top existed. The scan shift run passed on top-7's final database (all 35,511
scan flops on the ten chains).

``signoff run signoff/ofdmrx.toml -j 10`` on it was the first sign-off of a
routed top. Every check of gatesim, equivalence, structure, placement, macros,
grid, routing, antennas, power, DRC (on 189 of 945 windows), corners,
parasitics, SDC, exceptions and constraints passed, so their pending rows had
to go. Setup passed at every corner in both modes (+14.2 ps). These were open:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Finding
     - Cause and what followed
   * - slack
     - hold -3.6 ps at FF in func (5 endpoints, scan inputs of joint phase
       registers), -16.4 ps at FF in shift (``smp_rst_n2`` to
       ``u_band2/smp_rst_n``)
     - routed clock and data wires against placement estimates; a hold
       repair stage per mode now runs on the extracted routed database. In a
       trial on top-7's database the func stage read -3.574 ps before repair,
       the figure sign-off gave, and met it with 30 buffers
   * - electrical
     - 27 pins over the slew limit, worst ``u_ring_clk_mux/u_mux/B2``
       1.078 ns; 269 ports meet logic with no buffer
     - the tree builder had moved the ring clock mux 270 um east and left its
       select inverter at the pin; the muxes are now locked (see below for
       the ports)
   * - clocks
     - clock-pin slew 69.8 ps at TT on ``u_joint_phase/phase_slot[4]``
       (limit 60 ps)
     - the register's own branch from the root ended in a long wire; each
       such branch now ends in a buffer beside its register
   * - ir
     - 2.94% on VDD, 3.34% on VSS (limit 2.0% at the top), at the SRAMs
     - each SRAM's 4 mW enters the grid at its centre, and the SRAM region had
       M7 every 10.8 um and M8 and M9 every 21.6 um. Trials on the database
       with sign-off's own drop analysis: 2.53% and 2.88% with M8 and M9 twice
       as dense, 1.9% and 2.05% with M6 also twice as wide and M7 twice as
       dense in the column
   * - lvs
     - 896 n-wells reach no tap, all at x = 195.195 um and y 135 to 157 um,
       inside band 3
     - not found; band 1 holds the same cells at the same place in the
       partition and is not reported, and the partition's own run passes
   * - crossings
     - 3,383 crossings with no entry
     - the top had no crossing list; the ring handshake, its held data and
       the resets are now listed, and crossings passes on top-7
   * - levels, record
     - no PASS run of the partition on the same GDS and RTL; no row in
       ``runs/signoff.csv``
     - the partition's bench changed with the overflow case, so the
       partition is signed off again

The 269 ports are the converter ports, step outputs, ``smp_clk``,
``smp_rst_n`` and scan ports that run straight between a pin and a partition,
whose own port buffers sit inside it where sign-off does not look, and the
clock and reset inputs of the top's muxes. ``scripts/port_buffers.tcl`` checks
the first kind against the partition's database; on top-7 it failed on
``core_clk``, ``core_rst_n`` and ``test_mode``, which now get a port buffer.

top-8 and top-9: the fixes from top-7's sign-off
------------------------------------------------

top-8 ran from the clock tree with the clock muxes locked where the stage puts
them (the stage now stops if the tree builder moves one) and a buffer at the
end of each outlier branch. The muxes stayed in place, insertion was
480.8 ps and skew 62.5 ps, and global route repair left -3.9 ps of setup. It
was stopped in detailed route, because top-7's sign-off had meanwhile shown
the drop at the SRAMs, which needs a new grid from the power grid stage on.

top-9 runs from the power grid stage with M6 straps of 0.576 um, M7 every
5.4 um, M8 and M9 every 10.8 um and M5 stripes of 0.216 um over the SRAMs, a
buffer on each input that reaches top logic (``core_clk``, ``core_rst_n``,
``ring_clk`` and ``test_mode``), and the two hold repair stages on the
extracted routed database. The port buffers added about 18 ps to the tree::

    core_clk top registers     2863, 433.4 to 477.2 ps (mean 458.4)
    core_clk block pin to partition pins 264.1 to 281.6 ps (nominal at most 200)
    core_clk insertion 498.8 ps with offsets (at most 600), skew 65.4 ps without them (at most 100)

Global route converged with no overflow, with repair at the route estimates
leaving -4.1 ps of setup and -2.3 ps of hold, and detailed route (12 threads,
24 minutes) left no marker. On the extracted wires the func repair stage read
setup +3.6 ps and hold -6.1 ps and added 33 buffers, and the shift stage read
hold -25.0 ps and added 24 before routing the whole top again.

top-9's sign-off run
--------------------

The first repair stage on the routed database read func setup +3.6 ps and
hold -6.1 ps on the extracted wires and added 33 buffers; the second read
hold -25.0 ps in shift and added 24. Its detailed route then stopped after
30 minutes with no message in the log. A second try with the output kept
showed the cause: after a full global route the router took the old wires for
obstacles beside the new guides, and reported 364,828 violations at 40%. The
stage now takes every signal wire out before it routes the top again; that
version has not run to its end yet.

So top-9's database was filled and streamed from its detailed route, without
the repair stages, and signed off with ``signoff run signoff/ofdmrx.toml
-j 12`` (22 checks passed). Against top-7 it passes crossings, clocks and IR
drop as well::

    ir   VDD 8.45 mV (1.34%) at u_sram_b0/clock_balance5917, VSS 8.34 mV (1.32%), at most 2.0%

.. list-table::
   :header-rows: 1

   * - Check, top-9
     - Finding
   * - slack
     - hold -32.7 ps at SS in shift (``scan_in[0]`` to
       ``u_joint_phase/phase_slot[4]``, a register on its own branch),
       -5.4 ps at FF in both modes (scan inputs of those registers,
       13 endpoints), -1.2 ps at SS in func (``adc3_data[19]``); setup met in
       every mode and corner
   * - electrical
     - 17 pins over the 320 ps slew limit at SS, worst 411 ps on the register
       file, and 370 ps at the ring clock mux's ``test_mode`` input at TT;
       port_buffers as in top-7 (see signoff/pending)
   * - lvs
     - the same 896 n-wells at x = 195.195 um as in top-7
   * - drc
     - 34 markers of M6.W.3 on the 189 sampled windows, at the M6 straps:
       a width of 0.576 um is 18 times the 32 nm minimum, and the deck bars
       even multiples. The grid now asks for 0.608 um, which pdngen accepts;
       it has not been routed or checked yet
   * - levels
     - the partition's run band-13 on the same GDS and RTL gave SIGNOFF PASS

The hold misses would have gone to the repair stages, and the slew misses
need a repair of the routed database too.

The project's own checks on top-9's routed database and the partition's,
with both levels' netlists and sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report-flat``
     - PASS: core_clk insertion 517.6 ps, skew 88.3 ps over 30,927 sinks
   * - ``make hold-share``
     - PASS: top 4.59% (2,482 hold buffers), partition 3.41%
   * - ``make port-buffers``
     - PASS: 513 ports (FAIL on top-7: ``core_clk``, ``core_rst_n``,
       ``test_mode``)
   * - ``make offset-check-flat``
     - N/A: both offsets not needed, their sinks 18 to 35 ps early of the
       477.5 ps nominal
   * - ``make flat-timing``
     - FAIL on hold: -6.5 ps func slow, -5.4 ps func fast, -32.0 ps shift
       slow; setup met

top-10: repair of slew and hold on the routed database
------------------------------------------------------

top-10 (12 threads) ran from the power grid stage
with M6 straps of 0.608 um (19 times the 32 nm minimum) and three changes
after top-9's sign-off:

- The global route stage repairs slew on route estimates (``repair_design``,
  10% margin) with the ``scan_en`` and ``test_mode`` cases lifted, as
  placement does. It read 16 slew misses, among them the ring clock mux's
  select: the ``test_mode`` net runs 285 um from one buffer at x = 190 um to
  the mux at the west edge and the ring reset synchronizer at the east, since
  the tree stage puts the mux back beside the ``ring_clk`` pin. After the
  repair (10 buffers, 9 resized) 2 misses of under 1.2 ps were left at the
  estimates, and the repair left setup at -8.5 ps (the joint phase CORDIC's
  inputs, as in top-9) and hold at -3.8 ps.
- The first repair stage on the routed database repairs setup first when the
  extracted wires miss it, and the second repairs slew (10% margin) before
  hold.
- The second stage takes every signal wire out before its detailed route.

Detailed route (21 minutes) left no marker. The repair stages then read::

    func on extracted wires: setup 2.0 ps, hold -3.6 ps, 6 slew misses    (37 cells added)
    shift on extracted wires: setup 3586.2 ps, hold -20.6 ps, 7 slew misses
    shift after: setup 3572.2 ps, hold -12.0 ps, 5 slew misses, 27 cells added

The whole top routed again in 20 minutes with no marker. On the final
database (``make top-report``) func setup was +1.1 ps and hold -2.5 ps at SS
(``smp_clk2``, three converter inputs of band 2), and shift hold -12.0 ps at
SS on ``scan_en`` into three joint phase registers whose branch (13 BUFx4 in
a row) arrives 72 ps after the reference register at SS. The repair had
placed its buffers with 5 ps of margin; routing everything again moved those
paths by up to 17 ps.

``signoff run signoff/ofdmrx.toml --record -j 10`` on top-10 (SIGNOFF FAIL,
24 checks passed):

.. list-table::
   :header-rows: 1

   * - Check, top-10
     - Finding
   * - routing, drc
     - about 2,500 corner spacing markers (M2 to M6), 16,400 minimum area
       markers and 23,079 markers of V1.M2.EN.2 in the DRC windows, and one
       wire missing from the GDS. The second repair stage wrote its database
       after the extraction of its summary, and the extraction drops the
       router's patches, as the fill stage's comment already said. M6.W.3 is
       gone. Both repair stages now write the database first
   * - slack
     - hold -2.5 ps at SS in func (``adc2_data[32]`` to band 2, 3 endpoints),
       -3.3 ps at SS in shift (``scan_in[0]`` to
       ``u_joint_phase/phase_slot[4]``), -1.2 ps at FF in shift (band 3's
       ``sc_data`` into its held register, 3 endpoints); setup met
   * - electrical
     - 5 slew misses at SS, worst 341 ps (``wire8804``, a repair buffer on a
       long wire); port_buffers as before (a 'tool:' row)
   * - lvs
     - the same 896 n-wells at x = 195.195 um in band 3
   * - record
     - the run wrote 18 figures of the top to runs/signoff.csv, so the
       pending row for a missing record failed as unused; top-11's run
       records them again
   * - clocks, ir
     - passed: IR drop VDD 1.34%, VSS 1.31%

The LVS finding was looked at in the GDS (``$PYTHON_EXE`` with KLayout,
n-well layer 1/0, merged). Band 3's n-wells between y = 133.9 and 160 um are 47
merged wells that each span the partition from x = 134.904 um, the same 47
as in band 1, and x = 195.195 um is no edge of any of them: the partition's
tap columns stand at 1.08, 26.03, 50.98, 75.92, 100.87 and 121.55 um from its
origin, and the reported point lies 10.4 um east of one and 14.6 um west of
the next. ``make well-taps`` (scripts/well_taps.py) merges the n-well of
every cell of the top GDS, partitions included, and counts the merged wells
that touch no tap cell's n-well: 0 of 1,495 on top-9 and top-10. Its three
bad inputs (``make well-taps-bad``: a missing GDS, the taps of three rows of
the top taken out, every tap of the partition cell taken out) each fail it.
The pending row for the wells now starts with 'tool:'. Sign-off's own method
was not looked into.

top-11: a second repair round routed incrementally
--------------------------------------------------

The full route of the second stage moves hold by more than its margin, so a
second round follows it on the routed database (``eco_patch_top.tcl``): hold
in func, legalized among locked cells, then hold and slew (25% margin) in
shift, with ``global_route -start_incremental`` before the repairs, the func
run's nets marked changed, and a detailed route that keeps every untouched
wire. It reads the first round's SPEF rather than extracting, since the
extraction would drop the patches of the wires that it keeps. The first
round's hold margin went from 5 to 10 ps and its slew margin from 10% to 20%.

top-11 (12 threads, commit ``069be00``) ran from the first repair stage on
top-10's detailed route; the stages before it are top-10's. The stages read::

    round 1, func:  setup 2.0 ps, hold -3.6 ps, 6 slew misses; 148 cells added, nothing routed
    round 1, shift: hold -20.9 ps, 7 slew misses; 93 cells added, 130 resized or moved;
                    whole top routed again (no marker): hold -18.0 ps, 0 slew misses
    round 2, func:  setup 0.8 ps, hold -2.2 ps; 2 cells added, 4 nets to route
    round 2, shift: hold -18.0 ps; 25 slew and 11 hold buffers, 89 nets to route;
                    incremental route (26 minutes, 21 markers after the first pass, none at the end):
                    hold +8.2 ps, 0 slew misses

The -18.0 ps after the full route were again ``scan_en`` into the three joint
phase registers on their own branch; the first round's larger margin did not
hold through a full route, and the second round's did through an incremental
one. The first round's func repair took 39 minutes, most of it in
``repair_timing -hold`` among locked cells. On the final database
(``make top-report``) func setup is +0.8 ps at SS and every hold slack is
+8.1 ps or more.

``signoff run signoff/ofdmrx.toml --record -j 12`` on top-11 gave
SIGNOFF OPEN: 27 checks pass; open are lvs and electrical, both on 'tool:'
rows, and record is not applicable in a recording run (18 figures written to
runs/signoff.csv). Worst paths and figures::

    setup/func/SS   +0.8 ps   g_band_input[0].pilot_i_held[4]$_DFF_P_/QN to u_joint_phase/u_cordic/sampled_x[14]$_DFF_P_/D
    hold/func/SS    +8.7 ps   adc2_data[26] to u_band2/adc_data[26]
    hold/func/FF    +8.1 ps   adc2_data[50] to u_band2/adc_data[50]
    hold/shift/SS  +22.8 ps   smp_rst_n0 to u_band0/smp_rst_n
    hold/shift/FF   +8.2 ps   u_band1/sc_data[18] to g_band_input[1].sc_data_held[18]$_DFF_P_/D
    slew            314 ps worst at SS (wire9031/Y), limit 320; capacitance 9.2 fF worst, limit 23.04
    port_buffers    262 ports (the 'tool:' row)
    clocks          core_clk port skew 33.5 ps at SS (limit 47.05); clock slew 45.9 ps at TT (limit 60)
    ir              VDD 8.44 mV (1.34%), VSS 8.24 mV (1.31%), at most 2.0%
    power           163.3 mW, workload at SS
    routing         0 violations, 0 opens, 0 shorts, no net above M7; 314,550 um of wire
    drc             clean on 189 of 945 windows (210,854 markers in the 19 rules that stock blocks also break, not judged)
    lvs             wells: the same 896 n-wells at x = 195.195 um; opens, shorts, ports, devices and the GDS pass

The project's own checks on top-11 and band-13, with both levels' sign-off
netlists and parasitics (``make report-targets``), and the top scan shift:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report-flat``
     - PASS: core_clk insertion 513.4 ps, skew 91.1 ps over 30,927 sinks
   * - ``make clock-report-band``
     - PASS: core_clk 244.5 ps and skew 35.5 ps, smp_clk 189.2 ps and 16.3 ps
   * - ``make offset-check-flat``
     - N/A: neither offset is needed; their sinks lie 26 to 41 ps early of the
       479.3 ps nominal
   * - ``make hold-share``
     - PASS: top 4.89% (2,656 hold buffers), partition 3.41%
   * - ``make port-buffers``
     - PASS: 513 ports
   * - ``make well-taps``
     - PASS: 0 of 1,495 merged n-wells without a tap
   * - ``make flat-timing``
     - PASS: setup +0.8 ps func slow; hold +3.0 ps func slow, +3.3 ps func
       fast, +6.7 ps shift slow, +2.7 ps shift fast
   * - ``make scan-shift-top``
     - SCAN PASS: ten chains, 0 wrong bits (Verilator, 9 minutes)

The worst flat hold paths all end inside a partition, and flat hold (+2.7 ps
at worst) lies between the partition's own sign-off (+1.7 ps, band-13) and the
top's (+8.1 ps).

top-12: port buffers in edge strips, a scheduled offset on the joint phase loop
-------------------------------------------------------------------------------

Four things changed, the floorplan first among them, so top-12 ran every top
stage from the floorplan on (12 threads).

*Port buffers.* Every port that switches now meets one BUFx4 at its pin. The
converter data, valid, step and reset ports and each ``smp_clk`` get theirs in
a strip of two rows along the south edge, under the partitions, which moved up
by 1.62 um (two rows and the 1 um macro halo, which the tap step cuts from
every row). The channel between the partition rows stays 10 um and the strip
under the north edge shrank from 9.44 to 7.82 um. Repair buffers that placement
had left on a converter net (8 in top-12) are taken out first, so data, valid
and the forwarded clock pass the same cell. The west-edge ports get theirs in
the rows at the west end of the channel, and the demapper outputs along the
north edge. Ports whose loads or driver are buffers already keep them
(``scan_in[1]`` on its stitching buffer, ``ring_out`` on the ring node's
buffers). The tree stage stops if any port is left without a buffer.

*Joint phase registers.* In top-11 the phase slot and valid registers of band 0
and band 2 sat beside those partitions' pins, more than 20 um west of the
column, so the tree stage gave them branches of their own from the root,
delayed by a chain of BUFx4 to the registers' mean at placement estimates.
Routed, the three of band 2 (13 BUFx4 in a row) arrived 36 to 53 ps after the
mean of the top's registers at SS (449.1 ps), and ``scan_en`` into them was the
worst shift hold after every full route. Their paths into the partitions had
588 to 655 ps of setup slack, so the tree stage now moves any joint phase
register that lies west of the column into the column's west edge before the
tree is built, where it joins the register tree like the rest of its unit.
Six moved in top-12; the two registers of the core reset synchronizer at the
west end keep their branches.

*Scheduled offset.* On top-11 at SS the binding path ran from
``g_band_input[0].pilot_i_held[4]`` (clock at 475.9 ps, by the band input
registers beside band 0's pilot pins) to ``u_joint_phase/u_cordic/sampled_x[14]``
(369.7 ps at the capture edge, early derate) with +0.8 ps, and the CORDIC stage
after the 32 sampled registers had +298 ps at worst
(``sampled_x[1]`` to ``g_stage[0].x_q[14]``). The sum of the two stages is
about 299 ps, far above the 30 ps below which the plan closes a loop in logic.
The row ``joint_phase_cordic_input`` schedules ``sampled_x*`` and
``sampled_y*`` 75 ps late. That leaves both stages well above the 15 ps
arrival tolerance, stays at half the 150 ps limit and under the 600 ps
insertion limit less the nominal less 15 ps (600 - 449 - 15 = 136 ps on
top-11), and keeps the hold that it costs on the registers' scan inputs small.
The tree stage builds it after the tree: the 32 clock pins leave their leaves
for one BUFx8 on the parent of the leaf that held most of them, and BUFx4
delay cells ahead of it bring their mean to nominal + 75 ps at placement
estimates (three cells, +80.8 ps, in top-12). The stage stops if the sinks sit
below different clock gates.

*SRAM power in IR analysis.* The top's sign-off took the SRAM's timing and
power from the kit's view, whose tables gave each macro 5.85 mW at SS, and the
locked ``macro_mw`` of 4 mW was added to that, so top-11's IR run loaded every
SRAM with 9.85 mW. The top's sign-off configuration now names the flow's copy
of the view, which has the power tables taken out, so each SRAM counts the
specification's 4 mW in all.

*First repair round.* top-12 was the first run whose extracted setup after
detailed route was negative (-11.6 ps, ``g_band_input[1].pilot_i_held[3]`` to
``sampled_x[13]``, hold -14.2 ps), so the first round's ``repair_timing
-setup`` ran for the first time, and OpenROAD stopped with a segmentation
fault::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

On extracted wires the resizer reports each change to the global router,
which had no nets in that session. The second round already opened an
incremental global route from the database's guides before its repairs, and
did not crash. The first round now does the same. A trial on top-12's
detailed route reached +10.1 ps (25 cells resized, 6 pin swaps) and closed
the incremental route without error, and the stage then ran from there.

*Offset on the routed tree.* After detailed route the 32 offset sinks lay
+56.5 to +63.6 ps from the nominal 468.0 ps at SS (extracted), short of the
+75 ps target by up to 18.5 ps, where the offset check allows 15 ps. At
placement estimates the tree stage had built +80.8 ps. The second round's func
run now adds a delay cell ahead of the offset's leaf buffer while the routed
mean lies more than 8 ps short of the target. Trials on the same database
gave a mean of +77.1 ps with one BUFx2 in SLVT, +80.5 ps with a BUFx2 in LVT,
+82.7 ps with a BUFx4 in SLVT and +86.6 ps with a BUFx4 in LVT; the first
keeps the 7 ps spread of the sinks inside the tolerance.

The stages read::

    tree (placement estimates):  insertion 542.0 ps with the offset, skew 70.6 ps without it,
                                 partition pins 258.6 to 283.1 ps; setup +11.4 ps, hold +8.6 ps at FF
    global route estimates:      setup -27.0 ps, hold -11.3 ps, 50 slew misses before repair;
                                 -2.9 ps, -1.4 ps and 7 slew misses after it, no overflow
    detailed route:              no marker (its first pass alone took 34 minutes)
    round 1, func (extracted):   setup -11.6 ps, hold -14.2 ps; 25 cells resized, 360 added
    round 1, shift:              hold -18.9 ps; 262 cells added, whole top routed again:
                                 hold +3.9 ps, 2 slew misses
    round 2, func:               setup +17.8 ps, hold +8.0 ps; offset at +67.3 ps, no delay cell added
    round 2, shift:              35 cells added, incremental route: hold -9.6 ps at FF
    round 3, shift:              583 hold buffers (15 ps margin), incremental route: hold +13.9 ps

Round 2's shift run left -9.6 ps at FF on paths from the ring node's request
registers into the register file, which are crossings in func mode but run on
``scan_clk`` on both sides in shift, where the two trees' arrivals differ by
187 ps (175.3 ps at the ring node, 362.5 ps at the register file). A third
round (``6_9_eco_hold_shift``) runs the same script on its result with a hold
margin of 15 ps. The top's hold buffers came to 6.78% of its standard-cell
area in the end (top-11: 4.89%).

``signoff run signoff/ofdmrx.toml --record -j 12`` on top-12 (flow of commit
``4caf40b``, 12 threads) gave SIGNOFF FAIL: ir failed and was not
yet on a pending row, lvs stayed open on its 'tool:' row, and every other
check passed, electrical with its port buffers among them (the 'tool:' row of
top-11 is gone). Worst paths and figures::

    setup/func/SS   +17.4 ps  g_band_input[0].pilot_i_held[0]$_DFF_P_/QN to u_joint_phase/u_cordic/sampled_x[15]$_DFF_P_/D
    setup/func/FF  +392.5 ps  same path family
    hold/func/SS    +22.3 ps  adc2_data[32] to u_band2/adc_data[32]
    hold/func/TT    +22.2 ps  u_group_tracker/slot_done[23]$_SDFF_PP0_/QN to u_group_tracker/slot_done[2]$_SDFF_PP0_/SI
    hold/func/FF    +13.9 ps  u_joint_phase/u_cordic/g_stage[0].x_q[11]$_DFF_P_/QN to u_joint_phase/u_cordic/g_stage[0].y_q[11]$_DFF_P_/SI
    hold/shift/SS   +37.3 ps  u_group_tracker/slot_done[23]$_SDFF_PP0_/QN to u_group_tracker/slot_done[2]$_SDFF_PP0_/SI
    hold/shift/TT   +20.4 ps  smp_rst_n2 to u_band2/smp_rst_n
    hold/shift/FF    +9.2 ps  smp_rst_n2 to u_band2/smp_rst_n
    converter hold  +21.7 ps at FF (adc2_data[54]), top-11 +8.1 ps
    port_buffers    pass: every port meets a buffer (455 added by the tree stage)
    ir              VDD 262 mV (41.6%) at adc3_data_63__port6806 (255.015, 1.35); VSS passes
    lvs             wells: the same 896 n-wells; opens, shorts, ports, devices and the GDS pass
    mutants         pass; top survivor 20 is caught (stop_clock), 10, 24, 29 and five control mutants survive
    drc             clean on 189 of 945 windows (212,277 markers in the 19 rules that stock blocks also break, not judged)
    power           116.6 mW at SS on the workload: each partition 18.09 mW (its own run), each SRAM 4 mW
    clocks          core_clk port skew 36.4 ps at SS (limit 47.05); clock slew 54.1 ps at TT (limit 60)
    goals           die area 91,455 um2 (at most 91,456), 40 cycles a symbol

The IR miss is ours. In the south strip pdngen placed the VSS M6 strap across
the whole strip (y 1.289 to 1.897 um), but the VDD strap of the same pair
(1.993 to 2.601 um) lay 0.1 um under the partitions' M6 obstruction and was
cut, except in the channel between the partition columns and at the west end.
The strip's VDD rail therefore reaches M7 only there, and the east end of band
1's strip reads 262 mV. With the M6 offset at 0.297 um in place of 0.513 both
straps run the length of the strip (the power grid stage alone, run on
top-12's floorplan: VDD 1.777 to 2.385 um, VSS 1.073 to 1.681 um, every shape
connected). That grid has not been placed, routed or signed off.

The project's own checks on top-12 and band-13 (``make report-targets``,
``make scan-shift-top``, ``make xcheck``, ``make handoff-check``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report-flat``
     - FAIL: core_clk insertion 550.1 ps (pass), skew 116.7 ps from 433.4 ps
       (``u_joint_phase/u_cordic/g_stage[0].x_q[18]``) to 550.1 ps (band 2's
       flops), with the 32 offset sinks left out
   * - ``make offset-check-flat``
     - FAIL: the offset's sinks at +46.0 to +53.2 ps from the hierarchy's
       nominal 488.7 ps, 29.0 ps short of +75 ps at worst; the SRAM rows are
       not needed (-53.3 to -30.7 ps and -34.9 to -30.5 ps)
   * - offset table of the hand-off (top only)
     - +63.1 to +70.2 ps from the top's nominal 471.6 ps, 11.9 ps from the
       target at worst
   * - ``make hold-share``
     - PASS: top 6.78% (3,839 hold buffers), partition 3.41%
   * - ``make vt-share``
     - PASS: top 21.8% SLVT (7,190 of 32,932 cells), partition 4.7%, on the
       routed databases
   * - ``make port-buffers``
     - PASS: 513 ports
   * - ``make well-taps``
     - PASS: 0 of 1,498 merged n-wells without a tap
   * - ``make flat-timing``
     - FAIL: setup +12.6 ps func slow; hold +17.6 ps func slow, +3.1 ps func
       fast, +16.5 ps shift slow, -5.1 ps shift fast (total -17.9 ps, at
       ``u_band2/u_smp_reset_to_core/meta`` RESETN)
   * - ``make scan-shift-top``
     - SCAN PASS: ten chains
   * - ``make xcheck``
     - PASS: top, partition and partition netlist
   * - ``make handoff-check``
     - PASS: 22 of 22 views read back (``make handoff`` on top-12 and band-13)

The offset's hold cost stayed within the repairs. The worst hold into the 32
offset sinks at FF is +14.9 ps in both modes (``g_band_input[3].pilot_q_held[2]``
to ``sampled_y[2]``), against +12.5 ps in top-11 (on a scan input), and the
worst hold at FF in the CORDIC around them is +13.9 ps (func, a scan input of
``g_stage[0]``). The loop path itself went from +0.8 ps (top-11) to +17.4 ps at
SS, and the stage after the offset sinks has +173.9 ps at worst
(``sampled_x[0]`` to ``g_stage[0].x_q[14]``), so together the two stages keep
191 ps of the about 299 ps that top-11 had.

The two misses of the flat clock checks have one cause. Each partition's
branch is delayed in the tree stage, at placement estimates, until the
partition's registers meet the mean of the top's registers. Routed, the
partition registers arrive about 17 ps later than the top's (the
hierarchy's mean is 488.7 ps against the top's 471.6 ps), which raises the
latest sink and the nominal that the flat offset check measures from. The
second round trims the offset against the top's registers only, since the top
sees a partition through its view. What sets the top's share of the tree to a
partition pin (258.6 to 283.1 ps in top-12 at estimates, against the plan's
200 ps) is the same balance: a pin is delayed until its partition's registers
meet the top's mean, which the column's tree puts at about 460 ps, less the
partition's own insertion of about 190 to 240 ps. The tree stage cannot
shorten that share without making the partitions early against the top, and
the top's own tree is set by the 255 um from the west-edge clock pin to the
column.

LVS wells: band 3 against band 1
--------------------------------

Sign-off's LVS reports "896 n-wells reach no tap (fill every row)" on every
top run since top-7 and lists five points, all at x = 195.195 um inside band 3.
We compared top-11's merged GDS around those rows of band 3 (band-relative
x 46 to 81 um, y 0 to 26 um) with the same window of band 1, flattened through
the whole hierarchy and shifted by the 132.84 um between the two instances:

* on the n-well, implant, select, active and poly layers (1/0 to 18/0, 88/0,
  97/0, 98/0, 100/0), the labels and M1 to M6 with their vias, the two windows
  are identical shape for shape, and every shape comes from the partition;
* the top draws no front-end shape over any partition, and no top n-well
  touches a partition's n-well (2.43 um below band 3, 2.16 um above band 1);
* they differ only on M7 to M9 and their vias (the top's straps and signal
  wires), and by one strip on layer 31/0 over band 3's lower edge, which is
  the row channel's placement blockage that the DEF reader writes as a layer
  of its own, reaching 10 nm into band 3 and band 2 alike;
* all four bands are plain references to one ``ofdmrx_band`` cell, identical
  to the partition's own GDS (303,930 shapes on 20/0, for one).

x = 195.195 um is the middle of band 1 and band 3, and each listed point is the
centre of one of band 3's merged row wells, each a strip across the whole
partition. Each partition holds 224 such wells, and 896 is 4 x 224: every
n-well of the four partitions, each of which touches one of the partition's
own ``TAPCELL_ASAP7_75t_L`` cells. The top's own 599 wells, tapped by
top-level ``TAPCELL_ASAP7_75t_R`` cells, are not reported. The one difference
we found in how the two kinds of tap reach the merged GDS is that the merge
defines every standard cell of the partition twice (once from the kit, once
from the partition's GDS, with each shape doubled). A copy of top-11's GDS
with each cell defined once gave the same 896 wells in a sign-off LVS run
(``--only lvs``), so that is not the cause. The partition's own sign-off run
passes its wells, and ``make well-taps`` finds every merged well of the top
GDS tapped. The row stays on 'tool:' with this comparison as its evidence.

Not run
-------

The corrected power grid (commit ``0505f72``) has run only as its own stage on
top-12's floorplan; no top has been placed, routed or signed off with it. The
partition was not run again this session (band-13 stands). ``make
well-taps-bad`` ran on top-9's GDS only. No release run (``--release``) has
been made. The flat hold miss in shift at FF inside band 2 was not traced
further than its endpoint, and the partition branches were not trimmed on the
routed tree.
