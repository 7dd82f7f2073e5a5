Partition clock gates and scan clock buffer
===========================================

band-12 rebuilds the partition from synthesis to GDS with ``flow/band.mk`` at
8 threads, for two faults that band-11 left: the ``core_clk`` tree was deeper
than the plan's 250 ps share inside the partition, and sign-off's electrical
check failed on the ``scan_clk`` port.

Clock gates
-----------

band-11's clock report put the latest ``core_clk`` sinks in the correlator.
Its half-word delay line (33 entries of 32 bits, 1,056 flops) and its fold ring
(20 entries of 24 bits, 480 flops) each hung on one clock gate, and the tree
builder needed two more buffer levels under those gates than under any other.
The RTL now gives the delay line one gate for every three entries and the ring
one for every five, so no gate drives more than 120 flops. Synthesis has 85
gates instead of 72, and the cell count moved from 59,932 to 60,365 placed
(+0.7%). The first attempt kept the entries in one array written from several
``always_ff`` blocks; Yosys then kept them as a memory and stopped::

    Warning: Cell cp_correlator$ofdmrx_band.u_cp_sync.u_correlator.line is an unmapped internal cell of type $mem_v2.
    ERROR: Found 2 problems in 'check -assert'.

Each entry is now a register of its own generate block.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at SS
     - band-11
     - band-12
   * - after the tree, placement parasitics
     - 248 to 300 ps
     - 213.4 to 252.8 ps, skew 39.4 ps
   * - routed, extracted (own clock report)
     - mean 256 ps, skew 54.6 ps
     - 209.0 to 244.5 ps, skew 35.5 ps
   * - ``smp_clk``, routed
     - 166 to 177 ps
     - 172.9 to 189.2 ps, skew 16.3 ps

The latest sink is still in the delay line (``g_line[20]``), now 5.5 ps under
the 250 ps share.

Scan clock buffer
-----------------

band-11's sign-off run failed one electrical item, since ``scan_clk`` drove
both clock muxes straight from the port. ``buffer_ports`` passes over it
because it is a clock, so ``place.tcl`` now puts a BUFx4 on it
(``SCAN_CLOCK_PORT``), as it already did on the scan enable. The item passes,
and its pending row is removed.

Results
-------

Placement ended at -9.8 ps (74 endpoints, FFT twiddle inputs), the tree's
repair at +6.4 ps setup and +5.9 ps hold, global route at +1.3 ps with no
overflow (21.8% of the capacity used, M6 at 0.2%), and detailed route had 0
violations after 35 minutes (249 mm of wire). The whole run from placement to
GDS took 70 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted)
     - band-11
     - band-12
   * - ``core_clk`` setup at SS
     - +15.4 ps
     - +15.0 ps
   * - hold at FF, func and shift (flow report)
     - +3.6 ps
     - +3.8 ps
   * - hold, worst in sign-off
     - +3.6 ps
     - +1.7 ps
   * - hold buffers
     - 3.4% of cell area
     - 3.25% (4,092 cells, both modes)
   * - SLVT share
     - 4.9%
     - 4.7% (3,162 of 66,571 cells)
   * - sign-off
     - FAIL, electrical
     - SIGNOFF PASS, 26 checks

Hold at FF stays within 4 ps of zero although the flow repairs with a 10 ps
margin; the extracted parasitics differ from the flow's estimates by about that
much. Flat timing at the top may read a few ps worse than the partition alone,
so this margin is watched there.

``signoff run signoff/ofdmrx_band.toml --record`` on band-12 gave SIGNOFF
PASS with 26 checks passed (about 27 minutes at -j 6), and its figures are the
partition's rows in ``signoff.csv``. Mutants left 3 of 30 alive, the same three
as before (survivors 10, 15 and 19, see "Surviving mutants").
