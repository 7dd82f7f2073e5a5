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
