Release build from a clean checkout
===================================

For release 1.0 we rebuilt every level from a clean checkout with build/
empty, with ``make -j3 signoff SIGNOFF_JOBS=12`` started at 11:51 on commit
``6286e55``. That commit pins each level's stages to the thread count of its
recorded runs (8 for the partition, 12 for the top), because detailed route
and repair repeat exactly only at a fixed count, and it lets the partition's
sign-off run beside the top's flow. The partition is band-14 in runs/ and the
top top-14.

Synthesis race
--------------

The first start stopped after four minutes in the partition's synthesis::

    File "/opt/orfs/flow/scripts/mem_dump.py", line 112, in <module>
    json.decoder.JSONDecodeError: Expecting ',' delimiter: line 57604 column 25 (char 1995732)
    make[2]: *** [Makefile:268: do-yosys] Error 1

Under ``make -j3`` the ORFS make of the partition inherited the job server
and started yosys once for each of its two synthesis outputs, and both runs
wrote the same ``mem.json``. The log shows each synthesis pass twice. Both
ORFS calls now run with ``-j1`` (commit ``1c4c8de``), and the build was
started again from empty at 11:57.

Partition
---------

The partition's stages took 80 minutes from synthesis to GDS. Every figure
repeats band-13's (the same flow at the same thread count): global route at
+1.3 ps of setup, 60,007 cells at synthesis and 66,571 placed, 9,186 um2 of
cells, 248,873 um of wire and 18.09 mW on the workload. The sign-off run in
the build and a release run (``signoff run signoff/ofdmrx_band.toml
--release``, 50 minutes at ``-j 3`` beside the top's flow) both gave::

    SIGNOFF PASS ofdmrx_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with setup +15.0 ps (func, SS), hold +1.7 ps (shift, FF) and the record
check passing against runs/signoff.csv. The scan shift run (two chains,
0 wrong bits) and the four-state run (top, partition and partition netlist
PASS) ran in the build as well.

Short at band 3's edge
----------------------

The top's stages repeated top-13 exactly up to the first repair round: the
same partition pin targets (247.2 ps), -3.1 ps of setup after global route,
and +26.3 ps of setup and -1.3 ps of hold on the extracted wires in func
mode. The shift run of that round (hold -22.1 ps before repair, 90 cells
added, whole top routed again) left the same short as top-13::

    violation type: Short
        srcs: inst:u_band3 net:net6371
        bbox = (255.4130, 177.3440) - (255.4860, 177.3760) on Layer M6

``net6371`` joins two repair buffers, one in the channel just east of band 3
(257.7, 176.6 um) and one above it (195.1, 259.5 um). The partition's view
obstructs M1 to M6 from 1.08 um inside its outline, so on band 3's east edge
the obstruction ends at x = 255.486 um, and the router ran the net up an M7
track 41 nm inside that edge and dropped its via to M6 there. The second
pass of commit ``dee15bb`` (the net's wires taken out and routed again from
its guides) moved the via 3 um down the same track and left two such
shorts, so the stage stopped::

    [ERROR FLW-0903] 2 detailed route markers after the repairs, see build/ofdmrx/reports/eco_drc.rpt

Commit ``798017b`` then gave every short against a partition's obstruction a
strip of V5 and V6 obstructions for the second pass, 0.3 um across the
obstruction's edge and 20 um long, and the build went on from the first
repair round with it. Both passes left the same two markers again, so the
guard did not move the wire and was taken out.

The guides show the cause. Global route gave ``net6371`` an M7 guide in the
gcell column from x = 255.36 to 255.93 um and an M6 guide from there east to
its driver. That column lies inside band 3's outline, over the 1.08 um
margin that the partition's view leaves free of obstruction (255.486 to
256.566 um), and its west 0.126 um is obstructed. The partition has pins only
in its north and south margins (166 and 69 on M5), so its east and west
margins serve no connection. The top's floorplan now closes them on every
layer that the partition obstructs (commit ``490beaf``, 48 shapes, and the
stage stops if a partition pin lies in one). The power grid stage inserted
every grid as before on the new floorplan.

Closed margins
--------------

The top ran again from its floorplan on commit ``490beaf`` in the same build
(started 16:35). Placement and the tree stage repeated the earlier figures
(partition pin target 247.2 ps). The first global route took 8 minutes and
left no overflow (392,515 um of wire), but its estimates read -704.1 ps of
setup and -231.7 ps of hold before repair (an earlier version of this record
gave -3.1 ps here, which was the previous build's figure). The stage's hold repair then ran for more than two
hours (16:53 to 19:06, when it was stopped): a stack trace showed every hold buffer's incremental global route in
``FastRouteCore::getOverflow2Dmaze`` and ``mazeRouteMSMD``, so the closed
margins leave the gcells along the partitions' side edges short enough of
capacity that each small reroute runs its overflow iterations. The stage had
not finished when the build was stopped, and no figure of it is taken.

As a trial of the fix alone, the first repair round's shift run (full global
and detailed route) ran outside make at 6 threads on a copy of the first
build's func repair database with the 48 margin obstructions added. Its
repairs matched the build's (90 cells added, 118 resized or moved), and its
detailed route stood at 257 markers after 17 iterations when it was
stopped at 19:06, so it does not show yet whether the short is gone.

Side margins by routing capacity
--------------------------------

The margin obstructions were the cause of the slow stage, not the margins'
capacity. We took the shift stage's database of that build, removed the 48
obstructions again, and ran the top's global route alone on it three times
(4 threads each, outside make), with the partitions' east and west margins
given no capacity on no layer, on M6 only, and on M2 to M6
(``set_global_routing_region_adjustment`` of 1.0 over each margin, full
partition height). With the obstructions, the same stage had taken 8 minutes
to route and left -704.1 ps of setup at its estimates.

.. list-table::
   :header-rows: 1

   * - Margins
     - Route time
     - Overflow
     - Setup at estimates
     - net6371's guides
   * - obstructed on M1 to M6 (``490beaf``)
     - 8 min 06 s
     - none
     - -704.1 ps
     - not read
   * - open
     - 60 s
     - none
     - -23.0 ps
     - M6 into the column 255.36 to 255.93 um, M7 up it (the short's route)
   * - no M6 capacity
     - 58 s
     - none
     - -27.8 ps
     - M5 up the same column, M6 and M7 from it at y = 253 um
   * - no M2 to M6 capacity
     - 49 s
     - none
     - -50.4 ps
     - M5 up the column 256.50 to 257.07 um, clear of the obstruction

Only the last setting keeps every layer change of that net off the gcells
that straddle band 3's obstruction edge. Its worst path at the estimates is
the unbuffered ``scan_in[0]`` wire (70.7 fF), which the stage's own repair
buffers. The top's router now takes no capacity below M7 in every partition's
east and west margins (``top_routing_layers`` in flow/scripts/routing_layers_top.tcl,
used by the global route stage and by both repair rounds), and the floorplan
no longer obstructs them.

top-15
------

The top ran again from its floorplan on commit ``9fbd9e6`` (in the same
build, whose partition stages were up to date), at 12 threads. Global route
took 65 s with no overflow (382,611 um) and its repair left -2.6 ps of setup
and -3.3 ps of hold at the estimates. The detailed route of the whole top
ended with no marker, and so did the shift run of the first repair round,
which routes the whole top again::

    [INFO FLW-0901] shift on extracted wires: setup 3509.1 ps, hold -24.6 ps, 10 slew misses
    [INFO FLW-0902] 371 cells added, 279 resized or moved, 1073 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The short beside band 3 is gone. The second and third repair rounds ran
through, with the joint phase offset at +80.7 ps for its +75 ps target after
one delay cell, and the top reached GDS at 21:49.

A sign-off run of the figure checks (``--record --only`` bench, size,
placement, routing, power, slack and the constraint checks) then failed on
routing::

    FAIL  routing      4 of 5 items passed, 553 s
            fail opens: 22 of 33875 signal nets open: net10693 (u_band3_core_clk_delay10694/A on M1 at
            3.429 133.785 um does not reach u_band3_core_clk_delay10693/Y), ...

Every one of the 22 nets was added by the func run of the second round (the
partition branch trims, the offset's delay cell and one hold buffer), and
none has guides or a wire in that round's database or any later one. The
func run had no global route open, so its new nets got no guides. The shift
run marks each listed net for the incremental router by taking one pin off
and putting it back, which reroutes a net that has guides, but the router
left these without, and the detailed router gave them no wire and no marker.
The other 22 nets that the func run had listed, which had guides from earlier
rounds, were routed. top-12 had passed the same check because its func run
added no net. The func run now keeps an incremental global route open while
it changes the netlist, as the shift runs do, and a routing run stops if any
net of two pins or more has no wire (commit ``032ef4e``). The rest of that
run passed (setup +4.6 ps at SS and hold +9.7 ps at FF, both in func mode;
116.61 mW), but its figures are not recorded, and the top went on from the
second round as top-16.

top-16
------

top-16 is top-15 from the second repair round on, with commit ``032ef4e``
(started 22:11 in the same build). The func run's nets now all had guides
before the shift run, which routed them with no marker, and the third round
left shift hold at +7.8 ps before its repair with a 15 ps margin (585 cells
added). The top reached GDS at 22:56. A release run
(``signoff run signoff/ofdmrx.toml --release``, 50 minutes at ``-j 10``)
gave::

    SIGNOFF FAIL ofdmrx (not signed off): 28 passed; failed: ir, lvs; not applicable: frozen, antenna, rebuilt, faults

Both failures are rows of signoff/pending. The IR drop is met on both
rails, and the check fails only because the row that listed top-12's miss
was still there::

    FAIL  ir           2 of 3 items passed, 1022 s
            fail pending/*: nothing fails under the pending row ofdmrx:ir: remove the row

The row is removed, and ``signoff run signoff/ofdmrx.toml --only ir`` on the same
database then passed (2 of 2 items, 560 s). The LVS row is the wells row, 896 n-wells of the
partitions reported without a tap, the same count as on top-11 and top-12.
Comparing the levels once more, one difference remains that the check can see.
The partition's taps are ``TAPCELL_ASAP7_75t_L`` and the top's
``TAPCELL_ASAP7_75t_R``, so the partition's tap cells come into the top's GDS
under a name that the top's own database does not use. The next partition
build takes the top's tap cell, and the row no longer starts with
'tool:'. Every other check passed, DRC (189 of 945 windows), mutants (27 of
30 and 15 of 20, top 20 now caught by ``reset_smp``), gatesim (24 runs on
both netlists) and the record check among them. A run of the figure checks with
``--record`` on the same database wrote runs/signoff.csv.

.. list-table:: Sign-off worst paths, top-16
   :header-rows: 1
   :widths: 12 10 10 68

   * - Mode
     - Corner
     - Slack
     - Path
   * - func
     - SS, setup
     - +4.2 ps
     - ``u_joint_phase/u_cordic/g_stage[0].x_q[1]`` to ``g_stage[1].x_q[18]``
   * - func
     - SS, hold
     - +23.5 ps
     - ``adc2_data[32]`` into band 2's pin
   * - func
     - FF, hold
     - +12.5 ps
     - ``g_band_input[2].pilot_i_held[5]`` to ``u_joint_phase/u_cordic/sampled_x[5]`` (offset sink)
   * - shift
     - SS, hold
     - +23.7 ps
     - ``core_rst_n`` to ``u_core_rst_sync/settled``
   * - shift
     - FF, hold
     - +12.5 ps
     - the func path above (shift times it too)

Setup in shift mode has over 5 ns to spare at SS, and setup at FF 300 ps.

The IR run loaded each partition with the 18.09 mW of its own run and each
SRAM with 4.00 to 4.02 mW (sign-off's current file lists the load of every
instance):

.. list-table:: Static IR drop at SS, top-16
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
   * - VDD
     - 7.89 mV (1.25%)
     - 2.0%
   * - VSS
     - 7.45 mV (1.18%)
     - 2.0%
   * - inside a partition (band-14)
     - 0.43%
     - 1.0%

The power grid fix of commit ``0505f72`` therefore holds: top-12's VDD drop
of 41.6% at the south strip is gone.

The project's own checks ran on the same databases (``make report-targets``,
``make handoff-check`` and ``make scan-shift-top``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - top-12
     - top-16
   * - core_clk insertion, block pin to the latest register, flat
     - 550.1 ps
     - 563.2 ps
   * - core_clk skew across the hierarchy, offsets left out
     - 116.7 ps (miss)
     - 84.2 ps
   * - joint phase offset, flat, target +75 ps
     - +46.0 to +53.2 ps (miss)
     - +76.6 to +83.5 ps, 8.5 ps from the target
   * - hold buffers, top
     - 6.78%
     - 6.93%
   * - SLVT share, top
     - 21.8%
     - 21.9%
   * - flat setup, func, SS
     - +12.6 ps
     - +4.2 ps
   * - flat hold, shift, FF
     - -5.1 ps (band 2)
     - -6.0 ps, total -21.7 ps (band 1's reset synchronizer)
   * - scan shift through every chain
     - pass
     - pass, 0 wrong bits
   * - hand-off views read back
     - 22 passed
     - 23 passed

The trims of the partition branches on the routed tree closed the skew and
the flat offset figure. The flat hold miss in shift stays in signoff/pending.
It is a removal path from a converter reset port into a partition's reset
synchronizer, which the top's sign-off reads at +12.5 ps through the
partition's view, and it is worse flat because the view carries no hold
margin at the partition's pins.

State
-----

top-16 is not signed off. Its release run fails only on the two rows of
signoff/pending that stood when it started. The IR row is removed now that the
drop is met, and the wells row stays open. No ``make signoff`` has yet run
through from an empty build/ without a change, since this build was changed
four times (``1c4c8de``, ``490beaf``, ``9fbd9e6``, ``032ef4e``) and the top was
restarted twice. The partition's stages ran once, from an empty build/
on ``6286e55``, and its sign-off passed again in the build at 23:00 on the
bench of commit ``7867de6``. The next full build takes the top's tap cell in
the partition. It needs about six hours, so it has to start at the beginning
of a session.

That build is recorded in "Release build" (band-15 and top-17).
