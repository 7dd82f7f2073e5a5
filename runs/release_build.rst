Release build
=============

This is the build of release 1.0: ``make -j3 signoff SIGNOFF_JOBS=12
SIGNOFF_RUN_ARGS=--release`` on a fresh clone of commit ``17903c8`` with an
empty build/, started at 01:04 and left to run without a change. Its
partition run is band-15 and its top run top-17. Two flow changes went into
it, both aimed at the misses that top-16 left.

LVS wells and the partition's tap cell
--------------------------------------

top-16's release run failed LVS on the wells item, as every top run before it
had:

.. code-block:: text

   FAIL  lvs    wells: 896 n-wells without a tap

Every reported well lies in a partition, and top-11's GDS had shown band 3 and
band 1 identical on every well, implant and device layer. One difference
between the levels was left. The partition placed TAPCELL_ASAP7_75t_L, the
first Vt flavour of the flow, and the top TAPCELL_ASAP7_75t_R. In the merged
GDS the two cells have the same outline and the same n-well, and the L cell
carries the LVT implant (layer 98/0) as well.

Before the build we tried the change on top-16's own layout. A KLayout script
pointed the 1,792 tap instances inside the partition cell of the merged top
GDS at TAPCELL_ASAP7_75t_R (already in that GDS from the top's own taps) and
did the same in the partition's GDS. ``signoff run signoff/ofdmrx.toml --only
lvs`` on top-16's database with those two files then passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 683 s

That edited GDS was a diagnosis only and is not kept. The fix is in the flow:
``floorplan_band.tcl`` now places the top's tap cell, and the partition is
rebuilt from its floorplan, so the release build's GDS comes from the flow
alone. The LVS row left signoff/pending for this build, because a release run
also fails on a pending row that nothing fails under (top-16's IR row).

Converter resets in shift
-------------------------

top-16's flat timing missed hold in shift at FF by -6.0 ps (total -21.7 ps)
at band 1's converter reset synchronizers, a removal check from
``smp_rst_n1`` against ``scan_clk``:

.. code-block:: text

   u_band1/u_smp_reset_to_core/meta$_DFF_PN0_/RESETN   341.9   335.9   -6.0 (VIOLATED)
   u_band1/u_smp_reset_to_core/settled$_DFF_PN0_/RESETN 341.9  336.0   -5.8 (VIOLATED)
   u_band1/u_smp_reset_sync/settled$_DFF_PN0_/RESETN   326.4   321.5   -4.9 (VIOLATED)
   u_band1/u_smp_reset_sync/meta$_DFF_PN0_/RESETN      326.5   321.5   -4.9 (VIOLATED)

The top's sign-off reads the same path at +12.5 ps through the partition's
view. The shift budget of the input counts from the register nearest the
mean scan_clk arrival. In flat timing that is a partition register (band 2,
268.5 ps), while the top's own analysis picks one of the top's registers, so
the two readings differ by 18.5 ps on this port. At the top the path holds only
the port buffer, and the top's repairs never saw it short.

The top's shift stages (the shift stage and the shift runs of the three
repair rounds) now tighten the minimum input delay of the four
``smp_rst_n`` ports by 20 ps (``RESET_HOLD_ALLOWANCE`` in ``flow/top_route.mk``,
applied in ``load_timing.tcl``), and sign-off and the flat timing keep the
SDC's own budget. On top-16's final database at placement estimates the
reported slack at ``u_band1/smp_rst_n`` moved from +79.9 to +56.2 ps with the
allowance. That is still above the hold margin, so the buffers are expected
from the repair rounds on extracted wires, where the top read +12.5 ps.

Partition, band-15
------------------

The partition ran from synthesis to GDS in 52 minutes (01:04 to 01:56, 8
threads), and its release run (``--release``, 3 jobs beside the top's flow)
took 38 minutes:

.. code-block:: text

   SIGNOFF PASS ofdmrx_band: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure equals band-14's, since the R tap cell has the L cell's outline
and placement did not move:

.. list-table::
   :header-rows: 1

   * - Figure
     - band-14
     - band-15
   * - setup, func, SS
     - +15.0 ps
     - +15.0 ps
   * - hold, worst (shift, FF)
     - +1.7 ps
     - +1.7 ps
   * - placed cells, cell area
     - 66,571, 9,186 um2
     - 66,571, 9,186 um2
   * - hold repair, both modes
     - 3.25%
     - 3.25% (4,092 cells)
   * - IR drop
     - 0.43%
     - 0.43% (2.72 mV)
   * - power, sustained workload
     - 18.09 mW
     - 18.09 mW
   * - line and branch coverage
     - 99.3%, 98.4%
     - 99.3%, 98.4%

The lock check is not applicable in the clone, which has no lock beside it.
``signoff run --only lock`` in the working checkout, whose limits files are
those of the clone's commit, passed at both levels. The four-state runs and
the partition's scan shift (chains of 7,012 and 1,127 flops, 0 wrong bits)
passed in the same build.

Top, top-17
-----------

The top's stages ran from 01:58 (views of the routed partition) to 04:00 (GDS),
and its release run took 47 minutes, most of it DRC:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 2639 s
   SIGNOFF PASS ofdmrx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

LVS's wells item now reads ``0 n-wells reach no tap``. The stages up to the
first repair round's func run match top-16's to within two cells (the shift
stage added 2,315 hold cells against 2,313, the allowance's share at
placement estimates), and the build diverges from there. The third repair
round started from -0.0 ps of shift hold on extracted wires, with the
allowance in, and added 565 cells (585 in top-16).

.. list-table:: Worst paths of the top's sign-off, top-17
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - Corner, check
     - Slack
     - Path
   * - func
     - SS, setup
     - +11.6 ps
     - ``g_band_input[1].pilot_q_held[1]`` to ``u_joint_phase/u_cordic/sampled_y[12]`` (offset sink)
   * - func
     - SS, hold
     - +23.5 ps
     - ``adc2_data[32]`` to ``u_band2/adc_data[32]``
   * - func
     - FF, hold
     - +12.7 ps
     - ``u_guard_recovery/dm_data[24]`` to ``g_band_input[2].sc_data_held[4]`` (SI)
   * - shift
     - SS, hold
     - +37.0 ps
     - ``u_guard_recovery/g_set[2].g_part[0].product_low[11]`` to ``u_guard_recovery/bypass[6]`` (SI)
   * - shift
     - FF, hold
     - +12.7 ps
     - the func path at FF above (shift times it too)

Setup in shift has over 5 ns to spare at every corner, and setup at FF 384 ps.

.. list-table:: Sign-off and own checks, top-16 and top-17
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - top-16
     - top-17
   * - sign-off (release run)
     - FAIL, 28 passed (ir on a stale row, lvs wells)
     - PASS, 29 passed
   * - setup, func, SS
     - +4.2 ps
     - +11.6 ps
   * - hold, FF
     - +12.5 ps
     - +12.7 ps
   * - IR drop, VDD and VSS
     - 1.25%, 1.18%
     - 1.25%, 1.18%
   * - placed cells, cell area
     - 33,005, 4,133.2 um2
     - 32,953, 4,129.5 um2
   * - flat setup, func, SS
     - +4.2 ps
     - +11.6 ps
   * - flat hold, func, FF
     - +3.1 ps
     - +3.2 ps
   * - flat hold, shift, FF
     - -6.0 ps (band 1's reset synchronizer)
     - +3.2 ps
   * - core_clk insertion, flat
     - 563.2 ps
     - 549.9 ps
   * - core_clk skew across the hierarchy
     - 84.2 ps
     - 80.9 ps
   * - joint phase offset, flat, target +75 ps
     - +76.6 to +83.5 ps
     - +61.7 to +68.6 ps, 13.3 ps from the target
   * - hold buffers, top
     - 6.93%
     - 6.83%
   * - SLVT share, top
     - 21.9%
     - 21.9%
   * - n-well taps of the merged GDS
     - 0 of 1,498 untapped
     - 0 of 1,498 untapped
   * - scan shift, ten chains
     - pass
     - pass, 0 wrong bits
   * - hand-off views read back
     - 23 passed
     - 22 passed

The clock report across the hierarchy (``make clock-report-flat``):

.. code-block:: text

   PASS  insertion core_clk   549.9 ps at u_joint_phase/u_cordic/sampled_x[0]$_DFF_P_/CLK (at most 600 ps)
   PASS  skew core_clk        80.9 ps, 441.2 ps at u_joint_phase/u_cordic/g_stage[0].x_q[18]$_SDFF_PN0_/CLK
                              to 522.1 ps, over 30895 sinks with 32 offset sinks left out (at most 100 ps)

The joint phase offset landed 7.4 ps short of its target on the first
round's extraction, inside the 8 ps at which the second round's func run
adds a delay cell, so none was added. After the later rounds it reads
10.6 ps short at the top alone and 13.3 ps short flat, within the 15 ps
allowed but with the least margin of any figure in this build. A tighter
trigger in that run would close the gap in a later build.

The flat hold miss of top-16 is gone. Flat timing in shift at FF now has its
worst path at ``u_band3/u_cp_sync/u_correlator/folded_position[1]`` (SI,
+3.2 ps). A flat session of our own on the same netlists and SPEF (shift, FF)
read band 1's reset synchronizers at +5.4 ps (-6.0 ps in top-16):

.. code-block:: text

   u_band1/u_smp_reset_to_core/meta$_DFF_PN0_/RESETN    342.3   347.7    5.4 (MET)
   u_band1/u_smp_reset_to_core/settled$_DFF_PN0_/RESETN 342.2   347.7    5.5 (MET)
   u_band1/u_smp_reset_sync/settled$_DFF_PN0_/RESETN    326.8   333.2    6.4 (MET)
   u_band1/u_smp_reset_sync/meta$_DFF_PN0_/RESETN       326.8   333.2    6.4 (MET)

What was not run: the DRC deck covered 189 of the top's 945 windows (the
command's sample), and no other seed was drawn. The ``--record`` figures in
runs/signoff.csv are still those of top-16; the record check passed against
them (20 of 20).
