Assertions before the first reset
=================================

The top's first full sign-off run (commit ``d392227``, no routed top yet)
failed gatesim in every bench run, at every seed and from all ones, on the
synthesized top with the partitions as their RTL::

    [500000] %Error: cp_correlator.sv:398: Assertion failed in ofdmrx_tb.dut.u_u_band3.u_cp_sync.u_correlator.metric_spacing: 'assert' failed.

Verilator prints the time in the bench's 1 fs precision, so this is 500 ps,
the first ``core_clk`` edge, long before reset release at 47,000 ps. Every RTL
assertion is disabled by a registered reset (the partition's pin register
``core_reset_q`` and ``read_reset_n`` built from it, ``top_rst_n`` at the top),
and those registers have no reset of their own. Before their first edge they
hold their start value, so at edge 1 the ``disable iff`` is not in force and
the assertions sample flops that have not been reset yet (``metric_valid`` and
``carry_valid``, and ``fft_sdf_stage``'s ``a_no_overlap`` in most runs). The
RTL benches passed only because sign-off starts the RTL from zeros; started
from all ones or a random seed, the partition's own bench fails the same way.
The partition's gatesim passed because its netlist holds no assertions.

This is not a design fault: ``core_rst_n`` is held for about 50 cycles and
clears every register before release. Both benches now turn the assertions off
at time 0 and on again while the resets are still low, after
``RESET_GRACE + 2`` core edges and two ``ring_clk`` edges at the top and three
core edges in the partition.

.. list-table::
   :header-rows: 1

   * - Runs, each from zeros, seeds 1 to 3 and all ones
     - Before
     - After
   * - gatesim of the synthesized top, partitions as RTL (12 tests)
     - 0 of 48 pass
     - 60 of 60 pass
   * - partition RTL bench, 11 tests
     - 0 of 22 pass from ones and seeds
     - 55 of 55 pass

These figures come from a copy of sign-off's simulation build with the bench
change applied; the sign-off run on the changed benches is listed in the runs
table.

Still missed
------------

Started from all ones or seed 2, the top's RTL bench reports
``MISMATCH dm_valid or dm_sym_start high in core reset, core cycle 3`` and a
step output high. In the RTL, ``reset_sync`` starts with ``core_rst_n``
already low, so the simulator sees no falling edge and the flops clear only at
the first clock edge, one edge later than the bench's ``RESET_GRACE`` of two
allows. The netlist clears them at power-on, as the asynchronous clear does in
silicon. Sign-off runs the RTL bench from zeros only, so no sign-off check
sees this, and the bench is not changed for it yet.
