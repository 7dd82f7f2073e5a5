Surviving mutants
=================

``signoff run --only mutants`` draws 30 faults a level from the RTL and runs
each against that level's bench. These are the survivors of the runs on commit
``be2b068`` with the case set of commit ``5f2b701``, and what we did about each.
The reasons given for an equivalent mutant were worked through on the RTL and
in the bench's waveforms, not proved.

New test
--------

Top survivor 99 (``cp_sync.sv``: no loss of sync raised while band 1 aligns)
lived because no case broke a band's words during alignment. The ``stop_gap``
case now also drops a symbol's worth of band 1's words while band 1 aligns to
its first symbol, and the bench then reports ``MISMATCH symbol 0 beat 0`` on
the mutant. Control mutants at the top went from 14 of 20 to 15 of 20.

Equivalent, no test can see them
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Fault
     - Why no output changes
   * - partition 10
     - ``fft_twiddle16`` output valid loses its reset
     - the stray valid lasts one cycle, is cleared by the acquisition clear at
       the next edge, and its slot is written again before it is read
   * - partition 15
     - ``u_smp_reset_to_core`` first stage never reset
     - the read side leaves reset one core edge earlier; with the converter
       clock at twice the core period the write side still leaves reset on the
       same smp_clk edge, and both outcomes are within the specification's
       release window
   * - partition 19
     - clock mux pin A2 stuck at 1
     - ORs ``scan_clk`` into ``smp_clk``, which shows only if ``scan_clk`` runs
       in func mode; the interface allows it in shift mode only
   * - partition 99
     - ``LAST_HEAD`` bound stuck
     - the one extra metric (word 139) arrives two cycles after the peak has
       been taken
   * - partition 108
     - estimator ``step`` loses its reset
     - every pilot valid loads it, and it is read only while ``busy`` or
       ``product_valid``, which keep their resets
   * - top 10
     - pilot capture always enabled
     - the partition's pilot-sum pins change only with its ``pilot_valid``
   * - top 29, top 107
     - extra reads of the A SRAMs
     - the capture registers load only on their own enables, and the B side is
       selected in those beats
   * - top 92
     - ``drop_word`` loses its reset
     - the acquisition clear resets the NCO first
   * - top 103
     - a band joins a window twice
     - a band's symbol starts are at least 36 cycles apart and the window is 18
   * - top 104
     - correlator keeps loading
     - ``word_total`` stays at 140, above ``LAST_HEAD``, so no product is formed

Misses
------

These survive because the bench does not reach the fault. They stay listed
until a test catches them.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Fault
     - Why the bench misses it
   * - top 20
     - band 2's smp_clk reset asserted up to one smp_clk cycle late
     - the model allows a reset's effect a spread of one to three cycles, so
       the output check cannot see it; a test needs the specification to fix
       the cut to the cycle
   * - top 24
     - overflow synchronizer not reset
     - needs a FIFO overflow, and within 200 ppm the FIFO cannot fill, so no
       run reaches the overflow path (its branches are also the ones that
       coverage misses at both levels)
   * - top 106
     - ``window_admitted`` stuck at 1
     - needs a refused group, and no case refuses one; whether a refusal can
       happen at these sizes is open (the specification lists refused groups
       as not reachable)
