Runs
====

These are the runs made on the way to sign-off, from the first synthesis that
elaborated to the release builds of 1.0 and the ECO runs of 1.1. The partition
runs use ``flow/band.mk`` and the top runs ``flow/top.mk`` and
``flow/top_route.mk``, through our own floorplan, power grid, scan swap and
placement stages and on through routing. Placement figures are at SS with the
5% derate, 28 ps of setup uncertainty, ideal clocks and placement parasitics,
with scan flops and clock gates in. The CORDIC runs are synthesis of that one
unit, timed against the 700 ps stage budget. The acquisition runs are the
reference model's self-check.

top-1 and top-2 placed the top against a stand-in partition, so their figures
are estimates. From top-3 on the top is built with views of the partition
(placed for top-3, routed from top-4), and the SRAM has only its typical view
throughout. The release 1.1 runs (band-eco and top-eco) are ECOs on the
release 1.0 databases and are recorded in runs/release_1_1.rst. band-18 and
band-19 lay out the patched RTL of release 1.2 by the same flow, with top-20
to top-27, and are recorded in runs/release_1_2.rst.

.. list-table::
   :header-rows: 1
   :widths: 8 8 17 8 9 7 6 5 9 10 13

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Cells
     - Record
   * - band-1
     - partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,527 (s)
     - 66,365 (s)
     - Cell count and FFT size
   * - band-2
     - partition
     - global placement, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,600 (s)
     - 66,941 (s)
     - Timing-driven global placement
   * - band-2w
     - partition
     - placement
     - -476.4
     - -56,957
     - \-
     - \-
     - \-
     - 9,255
     - 66,941 (s)
     - Band estimator CORDIC
   * - band-3
     - partition
     - placement
     - +63.9
     - 0
     - +18.4
     - \-
     - \-
     - 8,495
     - 60,006
     - Band estimator CORDIC, Cell count and FFT size
   * - band-4
     - partition
     - placement, failed at start
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - none
   * - band-5
     - partition
     - placement
     - +63.9
     - 0
     - \-
     - \-
     - \-
     - 8,495
     - 60,006
     - Scan enable tree
   * - band-6
     - partition
     - placement
     - +15.4
     - 0
     - \-
     - \-
     - \-
     - 8,511
     - 59,998 (s)
     - Scan enable tree
   * - band-7
     - partition
     - placement
     - +15.4
     - 0
     - +19.2
     - \-
     - \-
     - 8,563
     - 60,355
     - Scan enable tree
   * - band-8
     - partition
     - placement, LVT and RVT synthesis
     - -8.2
     - -211.9
     - \-
     - \-
     - \-
     - 8,549
     - 60,295
     - Partition to GDS
   * - band-9
     - partition
     - clock tree, repair in both modes
     - +10.3
     - 0
     - +8.7
     - \-
     - \-
     - 9,129
     - 66,016
     - Partition to GDS
   * - band-10
     - partition
     - global route
     - -0.1
     - -0.1
     - +6.3
     - 0
     - \-
     - \-
     - 66,476
     - Partition to GDS
   * - band-11
     - partition
     - detailed route, fill, GDS, sign-off
     - +15.4
     - 0
     - +3.6
     - 0
     - 0
     - 9,167
     - 66,476
     - Partition to GDS
   * - band-12
     - partition
     - detailed route, fill, GDS, sign-off
     - +15.0
     - 0
     - +1.7
     - 0
     - 0
     - 9,186
     - 66,571
     - Partition clock gates and scan clock buffer
   * - band-13
     - partition
     - sign-off again after the bench change (same GDS and RTL), SIGNOFF PASS, 27 checks
     - +15.0
     - 0
     - +1.7
     - 0
     - 0
     - 9,186
     - 66,571
     - Partition clock gates and scan clock buffer
   * - band-13 release
     - partition
     - release run (``signoff run --release``) on band-13's databases with signoff 1.6d: SIGNOFF PASS, 27 checks, none open
     - +15.0
     - 0
     - +1.7
     - 0
     - 0
     - 9,186
     - 66,571
     - Partition clock gates and scan clock buffer
   * - band-14
     - partition
     - every stage again from a clean checkout (``make -j3 signoff``, commit ``1c4c8de``, 8 threads), sign-off and release runs: SIGNOFF PASS, 27 checks, figures identical to band-13's
     - +15.0
     - 0
     - +1.7
     - 0
     - 0
     - 9,186
     - 66,571
     - Release build from a clean checkout
   * - band-15
     - partition
     - every stage from a fresh clone of ``17903c8`` with the top's tap cell (``make -j3 signoff SIGNOFF_RUN_ARGS=--release``, 8 threads): release run SIGNOFF PASS, 26 checks, figures identical to band-14's
     - +15.0
     - 0
     - +1.7
     - 0
     - 0
     - 9,186
     - 66,571
     - Release build
   * - cordic-3
     - CORDIC
     - synthesis
     - -476
     - \-
     - \-
     - \-
     - \-
     - 775.5 (s)
     - 6,714 (s)
     - Joint-loop CORDIC pipelining
   * - cordic-2
     - CORDIC
     - synthesis
     - -45
     - \-
     - \-
     - \-
     - \-
     - 881.7 (s)
     - 7,375 (s)
     - Joint-loop CORDIC pipelining
   * - acq-2
     - model
     - self-check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Acquisition length
   * - acq-6
     - model
     - self-check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Acquisition length
   * - top-1
     - top
     - placement
     - -412.5
     - -51,268
     - \-
     - \-
     - \-
     - \-
     - 28,994
     - Top placement
   * - top-2
     - top
     - placement
     - -9.1
     - -12.3
     - \-
     - \-
     - \-
     - \-
     - 26,852
     - Top placement
   * - top-3
     - top
     - placement, views of the placed partition
     - +1.1
     - 0
     - \-
     - \-
     - \-
     - 3,704
     - 26,788
     - Top placement
   * - top-4
     - top
     - clock tree and shift hold repair; global route stopped on overflow
     - +10.8
     - 0
     - +6.7
     - 37,266
     - \-
     - 3,862
     - 29,490
     - Top clock tree and routing
   * - top-5
     - top
     - clock tree and shift hold repair, global route stopped on overflow
     - -38.9
     - -218.8
     - -67.9
     - 258
     - \-
     - 3,956
     - 30,428
     - Top clock tree and routing
   * - top-6
     - top
     - clock tree and shift hold repair; global route after the shift fix converged, repair left -27.8 ps
     - +2.8
     - 0
     - +6.9
     - 8,493
     - \-
     - 4,017
     - 31,397
     - Top clock tree and routing
   * - top-7
     - top
     - GDS and a full sign-off run (open: hold, slew, clock slew, IR, LVS wells, crossings)
     - +14.2
     - 0
     - -16.4
     - 0
     - 0
     - 3,944
     - 29,753
     - Top clock tree and routing
   * - top-8
     - top
     - clock muxes locked; stopped in detailed route for top-9
     - -3.9
     - -7.0
     - +3.5
     - 0
     - \-
     - 3,878
     - 29,775
     - Top clock tree and routing
   * - top-9
     - top
     - GDS and a full sign-off run without the routed repair stages (open: hold, slew, LVS wells)
     - +3.6
     - 0
     - -32.7
     - 0
     - 0
     - 3,880
     - 29,773
     - Top clock tree and routing

   * - top-10
     - top
     - GDS and a full sign-off run; the repair stages' database lost the router's patches (open: routing, drc, hold, slew, LVS wells)
     - +1.1
     - 0
     - -3.3
     - 0
     - 0
     - 3,947
     - \-
     - Top clock tree and routing
   * - top-11
     - top
     - second repair round routed incrementally; GDS and a full sign-off run recorded: SIGNOFF OPEN on two 'tool:' rows (port buffers, LVS wells)
     - +0.8
     - 0
     - +8.1
     - 0
     - 0
     - 3,963
     - 30,802
     - Top clock tree and routing
   * - top-12
     - top
     - port buffers in edge strips, joint phase offset, three repair rounds; GDS and a full sign-off run recorded: SIGNOFF FAIL on ir (VDD at the south strip), lvs open on its 'tool:' row
     - +17.4
     - 0
     - +9.2
     - 0
     - 0
     - 4,129
     - 32,932
     - Top clock tree and routing
   * - top-13
     - top
     - partition branches trimmed on the routed tree; stopped in the first repair round (shift) on one short at band 3's edge
     - +26.3
     - 0
     - -1.3
     - 0
     - 1
     - \-
     - \-
     - Top clock tree and routing
   * - top-14
     - top
     - release build from a clean checkout: stopped in the first repair round (shift) on the short at band 3's edge; again from its floorplan with the side margins obstructed, stopped in global route's hold repair after two hours
     - +26.3
     - 0
     - -1.3
     - 0
     - 2
     - \-
     - \-
     - Release build from a clean checkout
   * - top-15
     - top
     - side margins without routing capacity below M7; GDS; sign-off of the figure checks failed on routing (22 nets that the second round's func run added, unrouted)
     - +4.6
     - 0
     - +9.7
     - 0
     - 0
     - 4,132
     - 32,984
     - Release build from a clean checkout
   * - top-16
     - top
     - top-15 from the second repair round, whose func run keeps an incremental route open; GDS; release run: SIGNOFF FAIL on two rows of signoff/pending (the IR row, met and then removed, and the LVS wells row)
     - +4.2
     - 0
     - +12.5
     - 0
     - 0
     - 4,133
     - 33,005
     - Release build from a clean checkout
   * - top-17
     - top
     - every stage from a fresh clone of ``17903c8`` (partition taps on the top's tap cell, converter reset allowance in shift), in the same ``make signoff`` as band-15; release run: SIGNOFF PASS, 29 checks, and every own check passed
     - +11.6
     - 0
     - +12.7
     - 0
     - 0
     - 4,130
     - 32,953
     - Release build
   * - band-eco
     - partition
     - release 1.1 ECO on band-15's rebuilt database: 39 cells added, the loss driver replaced, _465_ to SLVT, 79 nets routed with the rest held; record and release runs: 28 checks pass, routing fails on 7 corner-spacing markers (signoff/pending)
     - +15.0
     - 0
     - +1.0
     - \-
     - 7
     - 9,189
     - 66,609
     - release_1_1.rst
   * - top-eco
     - top
     - release 1.1 ECO on top-17's rebuilt database: band-eco's views, the joint phase offset's leaf from SLVT to LVT; record run: 28 checks pass, drc fails on band-eco's markers in the top's windows and levels on band-eco's report (signoff/pending)
     - +18.3
     - 0
     - +10.7
     - \-
     - 0
     - 4,130
     - 32,953
     - release_1_1.rst
   * - band-eco-2
     - partition
     - band-eco's edit with the held route closed by twelve 5 nm blockages (commit ``d83470f``); record run, then release run: SIGNOFF PASS, 29 checks
     - +15.0
     - 0
     - +1.0
     - \-
     - 0
     - 9,189
     - 66,609
     - release_1_1.rst
   * - top-eco-2
     - top
     - top-eco's database with band-eco-2's views; release run: SIGNOFF PASS, 31 checks
     - +18.3
     - 0
     - +10.7
     - \-
     - 0
     - 4,130
     - 32,953
     - release_1_1.rst
   * - top-eco-3
     - top
     - top-eco-2's databases; record run: SIGNOFF PASS, 30 checks, the same figures as top-eco's rows
     - +18.3
     - 0
     - +10.7
     - \-
     - 0
     - 4,130
     - 32,953
     - release_1_1.rst
   * - band-16
     - partition
     - the 1.0 partition of ``make -j3 signoff`` from a clean checkout (database built from an empty build/ at ``982bb0f``); release run in the last part at ``4edb8ba``: SIGNOFF PASS, 27 checks
     - +15.0
     - 0
     - +1.7
     - \-
     - 0
     - 9,186
     - 66,571
     - release_1_1.rst
   * - top-18
     - top
     - the 1.0 top of the same ``make signoff`` (database built at ``982bb0f`` and ``e43c78e``); release run beside top-eco-4: SIGNOFF PASS, 30 checks, and every own check passed
     - +11.6
     - 0
     - +12.7
     - \-
     - 0
     - 4,130
     - 32,953
     - release_1_1.rst
   * - band-eco-3
     - partition
     - the partition ECO of the same ``make signoff``, byte for byte band-eco-2's database; release run: SIGNOFF PASS, 29 checks
     - +15.0
     - 0
     - +1.0
     - \-
     - 0
     - 9,189
     - 66,609
     - release_1_1.rst
   * - top-eco-4
     - top
     - the top ECO of the same ``make signoff``; release run beside top-18: SIGNOFF PASS, 31 checks, and every own check on the ECO databases passed
     - +18.3
     - 0
     - +10.7
     - \-
     - 0
     - 4,130
     - 32,953
     - release_1_1.rst
   * - band-17
     - partition
     - the 1.0 partition of one ``make -j3 signoff`` from an empty build/ (commit ``b43456a``); release run: SIGNOFF PASS, 27 checks
     - +15.0
     - 0
     - +1.7
     - \-
     - 0
     - 9,186
     - 66,571
     - release_1_1.rst
   * - top-19
     - top
     - the 1.0 top of the same command; release run beside top-eco-5: SIGNOFF PASS, 30 checks, and every own check passed
     - +11.6
     - 0
     - +12.7
     - \-
     - 0
     - 4,130
     - 32,953
     - release_1_1.rst
   * - band-eco-4
     - partition
     - the partition ECO of the same command; release run: SIGNOFF PASS, 29 checks
     - +15.0
     - 0
     - +1.0
     - \-
     - 0
     - 9,189
     - 66,609
     - release_1_1.rst
   * - top-eco-5
     - top
     - the top ECO of the same command, which ended with exit status 0 after 3 h 14 min; release run: SIGNOFF PASS, 31 checks, and every own check on the ECO databases passed
     - +18.3
     - 0
     - +10.7
     - \-
     - 0
     - 4,130
     - 32,953
     - release_1_1.rst
   * - band-18
     - partition
     - release 1.2 RTL before the review's last repairs, 1.0 core kept (60.2% at the floorplan); routed and filled, 0 violations; figures at global route
     - +3.8
     - 0
     - +8.3
     - 0
     - 0
     - 8,896
     - 63,338
     - release_1_2.rst
   * - band-19
     - partition
     - release 1.2 RTL as released, 1.0 core kept (60.6% at the floorplan); routed and filled, 0 violations; figures from the flow's report on extracted parasitics; ``signoff run --record``: SIGNOFF PASS, 28 checks, setup +18.8 ps, hold +4.3 ps
     - +18.8
     - 0
     - +5.3
     - 0
     - 0
     - 8,958
     - 63,723
     - release_1_2.rst
   * - top-20
     - top
     - release 1.2 top from band-19's views, routed, three repair rounds, filled; sign-off: FAIL, 29 checks passed, clock slew at TT 91.4 ps at 10 pins, levels and record open
     - +19.9
     - 0
     - +5.4
     - 0
     - 0
     - 4,110
     - 32,346
     - release_1_2.rst
   * - top-21
     - top
     - top-20 again from the second repair round, with five clock slew buffers on two leaves of band 3's write buffer; sign-off (``--record``): every check passed, clock slew at TT 48.8 ps at worst; flat hold in shift at FF -5.6 ps (own check)
     - +18.3
     - 0
     - +5.4
     - 0
     - 0
     - 4,111
     - 32,357
     - release_1_2.rst
   * - top-22
     - top
     - top-21 again from the last repair round, converter reset hold allowance 35 ps; routed and filled; ``signoff run --release``: SIGNOFF PASS, 32 checks; flat hold at FF +3.8 ps in both modes
     - +18.3
     - 0
     - +5.4
     - 0
     - 0
     - \-
     - \-
     - release_1_2.rst
   * - top-23
     - top
     - band phase offsets, from synthesis; global route stopped with congestion (three trials at global route, none kept)
     - -7.6 (t)
     - -19.7 (t)
     - -20.0 (t)
     - 5
     - \-
     - \-
     - 29,330 (s)
     - release_1_2.rst
   * - top-24
     - top
     - top-23 with a 3 um corridor east of the partitions, from the floorplan; global route stopped with congestion
     - +2.6 (t)
     - 0 (t)
     - +6.4 (t)
     - 3
     - \-
     - \-
     - 29,330 (s)
     - release_1_2.rst
   * - top-25
     - top
     - refill and checks of the band offsets, from synthesis, routing reserve 20%; detailed route stopped with one marker against the keep-out
     - +8.4 (t)
     - 0 (t)
     - +7.4 (t)
     - 0
     - 1
     - \-
     - 29,810 (s)
     - release_1_2.rst
   * - top-26
     - top
     - top-25 from global route, with the south strip's last 1.2 um kept free of cells; routed and filled; ``signoff run --record --only`` (ten checks): func setup missed on 3 endpoints
     - -57.7
     - -98.8
     - +9.6
     - 0
     - 0
     - 4,517
     - \-
     - release_1_2.rst
   * - top-27
     - top
     - top-26 with a fourth repair round and an SLVT swap of 7 cells; routed and filled; ``signoff run --release``
     - +6.5
     - 0
     - +12.5
     - 0
     - 0
     - 4,519
     - \-
     - release_1_2.rst
   * - top-28
     - top
     - release 1.2 after the noise mend; offset trim after the slew buffers; the routed runs of rounds 2 and 3 route every signal net; routed and filled; ``signoff run --record --only``
     - -12.6
     - -12.6
     - +13.8
     - 0
     - 0
     - 4,601
     - \-
     - release_1_2.rst
   * - top-29
     - top
     - top-28 with the SLVT swap margin at 20 ps (53 swaps); ``signoff run --release``: electrical fails on one pin's slew
     - +9.1
     - 0
     - +13.8
     - 0
     - 0
     - 4,601
     - \-
     - release_1_2.rst
   * - top-30
     - top
     - top-29's flow from an empty build/ with a last slew round (one driver widened); ``signoff run --release``: SIGNOFF PASS, 32 checks
     - +12.1
     - 0
     - +13.8
     - 0
     - 0
     - 4,601
     - \-
     - release_1_2.rst

WNS and TNS are for ``core_clk``. Hold is the worst hold slack at the fast
corner with ideal clocks, before any hold repair. Overflow is global-route
overflow and DRC the router's count, so both wait for routing. A dash means
that the stage was not reached or that the figure was not taken from that
run. Area and cells are placed figures, or synthesis figures where marked
(s). The top's cells are its own, without the partitions and the SRAMs.

band-4 decided nothing. ``place.tcl`` was edited while OpenROAD was still
reading it, the run stopped on STA-0341 and was repeated as band-5.

band-12's hold figure is sign-off's worst over both modes at FF (the flow's own
report reads +3.8 ps). top-4's figures are after the tree and its repair, with
placement parasitics, and its overflow is that of a diagnostic global route on
an earlier database of the same floorplan; its hold figure is after repair.

top-6's overflow is that of a diagnostic global route of three iterations;
its figures are after the tree. top-7's WNS and hold are sign-off's, worst
over both modes and all corners on extracted wires, and its DRC count is the
router's. top-8's slack is at global route estimates after repair.
top-9's WNS is the repair stage's on extracted wires (sign-off found no
setup miss), and its hold figure sign-off's, worst over both modes and all
corners. top-10's, top-11's and top-12's WNS and hold are sign-off's, worst over both modes
and all corners; their area is sign-off's cell area, and top-11's and top-12's cell counts sign-off's
placed cells (fill, decap and taps aside). top-13's WNS and hold are the first
repair round's on extracted wires in func mode, before repair. top-14's are the same (the
build repeated top-13 up to that round), and its DRC count is the markers
left by the second route pass. top-15's, top-16's and top-17's WNS and hold are
sign-off's, worst over both modes and all corners, and their area and cells
sign-off's.

top-20's, top-21's and top-22's figures are sign-off's (top-22's from its release run). top-23's and
top-24's WNS, TNS and hold, marked (t), are the tree stage's summary at SS and FF with placement
parasitics, and their overflow is global route's after 50 congestion iterations, as are top-25's.
top-25's DRC count is the detailed router's markers. top-26's to top-29's figures are sign-off's, the
area its cell area; top-28's WNS is the output setup miss. band-18's WNS and hold are its global-route stage's, with estimated parasitics, and band-19's
the flow's final report on extracted parasitics (SS and FF, both modes); their area and cells are
placed figures. The WNS and hold of band-16, band-17, top-18, top-19 and every band-eco and top-eco run are sign-off's, worst over both modes and all corners, and
their area and cells sign-off's; band-eco's DRC count is sign-off's routing markers.
