Surviving mutants
=================

``signoff run --only mutants`` draws 30 faults a level from the RTL and runs
each against that level's bench. These are the survivors on the frozen RTL
(commit ``be2b068``), and what we did about each. The partition figures come
from the case set of commit ``5f2b701``. The top figures come from
``signoff run signoff/ofdmrx.toml --only mutants -j 2`` with the present case
set, in which ``reset_smp`` also overflows band 0's FIFO and ends with
converter 2's clock stopped in reset: 27 of 30 caught and 15 of 20 in control
logic. The survivors are those of the run before, less top 20 (see "Stopped
converter clock" below). The reasons given for an equivalent mutant were
worked through on the RTL and in the bench's waveforms, not proved. The
release runs of band-15 and top-17 left exactly these survivors.

New test
--------

Top survivor 99 (``cp_sync.sv``: no loss of sync raised while band 1 aligns)
lived because no case broke a band's words during alignment. The ``stop_gap``
case now also drops a symbol's worth of band 1's words while band 1 aligns to
its first symbol, and the bench then reports ``MISMATCH symbol 0 beat 0`` on
the mutant. Control mutants at the top went from 14 of 20 to 15 of 20.

Top survivors 20, 24 and 106 were listed as misses because no run reached
them. We looked for a run for each. 24 needed a new one to be reached and then
turned out to be equivalent. 106 is equivalent because no input reaches it
(both in the table below). 20 needed a converter clock that stops, and got a
case of its own.

For 24 no case had ever filled a FIFO, so the overflow path was not exercised
and its branches in ``input_fifo`` were the ones that coverage missed. The
``reset_smp`` case now ends with an over-rate stretch. Band 0 is held in
reset while its converter switches to twice its rate, released into that
stretch for about 680 core cycles, held once more while the converter returns
to its rate, and released again. The generator gives the model the two pulses
as one long reset, since the band completes no symbol in between, and bounds
what the band counts there from the pop rates of "Acquisition". The bench
reads ``OVERFLOW_COUNT(0)`` 332 against a bound of 310 to 365 and
``SYNC_LOSS_COUNT(0)`` 2 against 2, and every output symbol before and after
the stretch matches the model. With the bounds changed by hand to 0 and to 0
to 1, the run fails on both counters. The mutant sits in band 0 and survives
this run, as the reasoning below says it must. The case stays for the
overflow path itself. Top coverage (``signoff run signoff/ofdmrx.toml --only
coverage``) went from 99.3% to 99.6% of lines and from 97.5% to 98.0% of
branches, and the two drop branches of ``input_fifo`` are now reached. The top
bench takes 7.0 s for all twelve runs against 6.8 s before, ``reset_smp``
alone 0.84 s.

Stopped converter clock
-----------------------

Top survivor 20 takes the reset away from the second stage of band 2's
``smp_rst_n`` synchronizer, which then loads the first stage's 0 only at the
next ``smp_clk2`` edge. With the clock running this moves the assertion by one
to three core cycles, which the model allows, so no existing case saw it. The
fault shows when no ``smp_clk2`` edge follows the fall of the pin. The
integration notes allow exactly that: a converter that stops may stop its
clock as long as it holds ``smp_rst_n`` low until the clock runs again. In the
RTL both stages clear at the fall, and band 2's read side enters reset at the
next core edge whether ``smp_clk2`` runs or not. In the mutant band 2 stays in
sync until the clock comes back, so ``STATUS`` shows it in sync while its reset
is asserted, against "Resets" in the ports and registers document.

The scenario was first written as a case of its own, ``stop_clock``. It
asserts ``smp_rst_n2`` 400 ps after the edge that captures word 17 of symbol
25 and gives converter 2 its next edge 223 nominal cycles (420 ns) later. The
reset is released once the clock runs again, so that the word at ``smp_clk2``
edge 7 after the rise is word 3 of symbol 38. A ring read of ``STATUS`` 100 ns
into the stop expects 0xBB (bands 0, 1 and 3 in sync and active). The
generator takes that value from the model and stops with an error unless
every timing variant holds it from 8 core cycles before the frame to 8 cycles
after the 200 ns that the read may take. Moved by hand to 60 ns before the
fall, the read sees 0xbb, 0xfb and 0xff there and the generator refuses it.
Band 2 then acquires again, and the 18 aligned symbols after its return are
checked against the model.

We built the testbench with Verilator on the RTL and on a copy of it, outside
the repository, in which ``u_band2``'s synchronizer loads its second stage on
every edge without a reset. Both were run with ``+test=stop_clock
+period_ns=0.941 +verilator+seed+1``, and again with
``+verilator+rand+reset+2`` and seeds 1, 2, 7 and 99. The mutant failed every
run on the same ``STATUS`` read.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Build
     - Result
     - Lines from the run
   * - RTL
     - pass
     - ``34 symbols matched, 1 optional skipped, 0 cut by reset, 0 extra``,
       ``BENCH PASS``
   * - top 20
     - fail
     - ``MISMATCH ring timed frame 0 (cmd 80 addr 30): data 00bf, expected
       00bb``, ``BENCH FAIL: 20 mismatches``

In the mutant every symbol after band 2's return also carries another common
phase (``MISMATCH symbol 17 beat 0`` onwards, and ``PHASE`` at the end). We
did not trace that further, since the ``STATUS`` read alone fails the run.
With seed 2 and ``+verilator+rand+reset+2`` the RTL run failed, on
``step output high in core reset, core cycle 3``. ``workload`` and
``reset_smp`` fail in the same way with those options, so it does not come
from this case, and it is not followed up here.

The bench in design.json already has the twelve runs that the sign-off command
allows, so ``stop_clock`` ran at first as an ``[[extra_bench]]`` of the same
testbench in the top's sign-off configuration. The command's help counts an
extra bench in the coverage and mutants checks but not at a release, where top
20 would have survived again. We have therefore folded the scenario into
``reset_smp`` and removed the extra bench and the ``stop_clock`` case.

``reset_smp`` already resets each band's converter domain alone in
mid-traffic, and the stopped clock is one more such reset. We did not use
``stop_gap``, which has no reset. The generator marks the symbols on both sides
of every break in the output as optional once a run holds a reset, so a reset
there would have loosened the checks around that run's gaps. The new reset
comes after everything the run did before. Band 0 rejoins at symbol 131 after
its overflow, ``smp_rst_n2`` falls 400 ps after the edge that captures word 17
of symbol 134, and ``smp_clk2`` gives its next edge 223 nominal cycles later.
The reset is released so that word 3 of symbol 147 is the first word after it.
``STATUS`` is read 100 ns into the stop and must read 0xBB, and the 18 aligned
symbols after band 2's return (155 to 172) are checked against the model. The
run grows from 146 to 173 symbols. Every reset, the over-rate stretch and
every counter check of the run are kept, but the longer run draws other random
streams and frames them at seed 3 in place of 1003. Band 0's one backward step
of the old streams is gone, and band 2 now takes one forward step after its
return. With the read moved by hand to 60 ns before the fall, the generator
stops again with ``STATUS changes around the read at 5354262 ps: 0xbb, 0xfb,
0xff``. Regenerating every case changed only ``reset_smp``.

Band 2's step showed a fault of the bench. The generator and the testbench's
converter model counted a converter word's position in its symbol from its
clock edge number. A stopped clock skips the words of the time it was stopped,
222 of them here, which moves every later position by two. The first
regeneration stopped with ``reset_smp: band 2 step lands at position 19``, and
with only the generator fixed the bench reported ``MISMATCH band 2: fwd step
seen at smp edge 3236 lands at word position 19, outside the prefix``. Both
now take the position from the edge's time at the nominal period. For a
clock that keeps its nominal period this is the edge count as before, and
inside band 0's over-rate stretch, where the two differ, no step is issued.
The step lands at position 1. With ``step_latency_smp`` raised from 2 to 5 in
a copy of the case, the bench reported ``lands at word position 4, outside the
prefix`` and ``BENCH FAIL: 1 mismatches``. The partition's testbench uses the
same converter model, and ``signoff run signoff/ofdmrx_band.toml --only bench
-j 2`` passed 16 of 16 items after the change.

``signoff run signoff/ofdmrx.toml --only bench -j 2`` passed 21 of 21 items.
``signoff run signoff/ofdmrx.toml --only mutants -j 2`` passed both items in
1022 s, and top 20 failed ``reset_smp`` on the same read as in the patched
copy, ``MISMATCH ring timed frame 0 (cmd 80 addr 30): data 00bf, expected
00bb``, then on symbols 45 to 62 and ``PHASE``, with ``BENCH FAIL: 20
mismatches``. The times below are from the bench binary of that bench run,
with the old and the new case run four times by turns on a loaded machine.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``reset_smp`` before
     - ``reset_smp`` with the stopped clock
   * - Symbols sent, checked
     - 146, 57 (10 optional)
     - 173, 63 (12 optional)
   * - Simulated core cycles
     - 9,502 (8.9 us)
     - 10,586 (10.0 us)
   * - Wall time
     - 0.73 to 1.09 s
     - 0.62 to 1.15 s
   * - Top mutants caught
     - 26 of 30, 15 of 20 in control logic (the run before)
     - 27 of 30, 15 of 20 in control logic

``signoff run signoff/ofdmrx.toml --only coverage -j 2`` passed after the
change with 1362 of 1368 lines (99.6%) and 479 of 489 branches (98.0%), the
figures of the last coverage run above.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Before
     - After
   * - top 99
     - survived every run
     - caught by ``stop_gap`` in the mutants check
   * - top 20
     - survived, listed as a miss
     - caught by ``reset_smp`` in the mutants check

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
   * - top 24
     - band 0's overflow synchronizer keeps its first stage in reset
     - the stage matters only if the overflow toggle is 1 at the read side's
       last reset edge. The write side is held whenever the read side is, from
       the same instant for ``smp_rst_n`` and one core cycle later for
       ``core_rst_n``, so the toggle is cleared at the next ``smp_clk`` edge,
       at least two core edges before the read side is released (edge 6 after
       a core reset). Only a ``smp_clk`` stopped through the whole reset would
       leave it at 1, and the integration notes require every clock to run for
       two cycles while its reset is low
   * - top 106
     - ``window_admitted`` stuck at 1
     - it shows only after a refused group, which needs eight admitted groups
       that the reader has not passed. Groups open at least 18 cycles apart. A
       group with fewer than four members is discarded when its window closes.
       A group with all four resolves within 77 cycles of opening (its last
       member starts by cycle 17 and has 60 to finish), and no group opens in
       the 36 cycles after it, because every band started in it. Complete
       groups open at least 36 cycles apart and a read takes 32. The reader is
       therefore never more than six groups behind, and every window that can
       open is admitted

Misses
------

No top survivor is listed as a miss. Every survivor of the last top mutants
run is in the table of equivalent mutants above.

Release 1.2
-----------

The mutants runs of the repaired release (``signoff run
signoff/ofdmrx_band_eco.toml --only mutants`` and ``signoff run
signoff/ofdmrx_eco.toml --only mutants``) left seven survivors in the logic
that the release changed. Five now have a test that kills them, and two are
equivalent. The reasons for the equivalent ones were worked through on the
RTL and checked in the bench's waveforms as described below, not proved. No
RTL was changed, and both benches keep their twelve runs.

We checked each new test on a copy of the RTL outside the repository with the
mutant's change made by hand, built with Verilator as the sign-off command
builds the bench and run with the same plusargs as the mutants check. Top 3
was applied to ``u_band1`` alone, as drawn. Partition 97 also trips the RTL
assertion ``a_write_latency``, which the mutants check leaves out, so that
copy was built with ``--no-assert`` as well and the line below is from it.

.. list-table::
   :header-rows: 1
   :widths: 13 27 60

   * - Mutant
     - Case
     - First failing lines with the mutant in
   * - partition 91
     - ``band_steps``
     - ``MISMATCH 31 stat_step pulses, expected 32``, ``MISMATCH 31 steps at
       the converter, expected 32``
   * - partition 97
     - ``band_phase``
     - ``MISMATCH symbol 19 pilot sum: expected i -1240 q 520, seen i -1326 q
       206``
   * - partition 100
     - ``band_track``
     - ``MISMATCH symbol 32 pilot sum: expected i -1066 q 942, seen i -1172 q
       620``, then every later symbol
   * - top 3
     - ``ring``
     - ``MISMATCH band 1: bwd step seen at smp edge 4868 lands at word
       position 13, outside the prefix``
   * - top 94
     - ``ring``
     - ``MISMATCH ring final frame 14 (cmd 80 addr 3f): data 0000, expected
       0009``

Partition 91 takes the forced term out of the backward decision, and no case
drove the accumulator below -32768. ``band_steps`` now runs 120 symbols in
place of 102. From symbol 100 the converter samples 0.9 sample early and
``SPD_WINDOW`` is 15. Each symbol's metric is then about -2,590, so the sum
passes -32768 on the thirteenth symbol of the window, two symbols before the
window ends, and the model takes a forced backward step that lands in symbol
114. The random data of the first 102 symbols is unchanged, and so is every
earlier step.

Partition 97 inverts the take comparison of entry 3 of the common correction
table, so a write to slot 3 is lost when another slot is taken in the same
cycle. ``band_phase`` steps the delay of its slot 3 writes by one cycle each to
make one of them meet a take. The release's pipeline puts that meeting at a
delay of 16 cycles after the pilot sum, which the old series reached only with
its last write, whose symbol falls after the last one checked. The series now
runs from 13 to 19 cycles, so the write after pilot sum 16 meets the take of
slot 2 and corrects symbol 19.

Partition 100 lets word 139, the last word of an acquisition, form a product.
Release 1.0 recorded it as equivalent because the extra metric arrives in the
cycle in which the peak is found, which restarts the metric count and drops
the increment. That holds only while word 139 is popped two cycles after word
138. A converter 200 ppm slow leaves the FIFO dry now and then (see "FIFO
depth and rate headroom" in the specification), and when that happens just
before word 139 the metric comes one cycle later. It then counts as the first
metric of the framing check in sync, so the check ends one metric early with
its three sums one entry off and finds the framing wrong. We traced that on
the RTL, and the run shows the band leaving sync after symbol 32.
``band_track``'s converter now runs 200 ppm slow with its first edge at
377.83 ps, which makes word 139 of the first acquisition wait one cycle. The
phase was found by moving it against the RTL, and 377.65 to 378.0 ps all give
that wait. The test therefore depends on the testbench's clock timing to a
fraction of a picosecond and will need the phase found again if the converter
model or the FIFO's synchronizers change.

Top 3 clears bit 3 of the issue position for a ``STEP_LEAD`` above 20, which no
case set. ``ring`` now writes ``STEP_LEAD`` 25, which the bands take modulo 20
as 5, so the model's steps are those of the reset value. In the mutant band 1
issues at word 7 in place of word 15. Top 94 makes the register file execute
its last request in every cycle, which is seen only when a write that clears
a counter is followed by counted events before the next request. ``ring`` now
clears band 3's ``STEP_COUNT`` as its last frame before traffic, and the final
read must still see the nine steps of the traffic.

Regenerating every case changed ``band_phase``, ``band_steps``, ``band_track``
and ``ring`` alone. The words and expected outputs of ``band_track`` and
``ring`` are as before, and only their scenarios and descriptions changed.

The mutants runs after the change passed both items at each level, the
partition's in 294 s with ``-j 2`` and the top's in 700 s with ``-j 3``. The
bench runs (``--only design,bench``) passed 17 of 17 items at the partition
and 21 of 21 at the top.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Before
     - After
   * - Partition
     - 27 of 30, 16 of 20 in control logic
     - 27 of 30, 19 of 20 in control logic
   * - Top
     - 26 of 30, 14 of 20 in control logic
     - 27 of 30, 15 of 20 in control logic

The partition's survivors are now 10, 16 and 19, of the kinds recorded as
equivalent for release 1.0, and 109. The top's are 10, 25, 29, 91, 100, 104,
105 and 107. Of the top survivors we looked again only at 107.

The band phase offsets changed ``joint_phase`` and ``group_tracker``, so
the top's draw changed with them. ``signoff run signoff/ofdmrx_eco.toml
--only mutants,coverage -j 2`` on the new RTL and cases passed both mutants
items in 1,075 s and coverage in 99 s. Its survivors are 10, 14, 25 and 29,
and 91, 100, 105, 106 and 108 in control logic, so 26 of 30 and 15 of 20 are
caught. 14 and 106 are new to the list:

* Top 14 counts band 0's pilot sum for measurement also when band 0 is no
  member of the group that the top holds as its estimate. A measuring band's
  pilot sum always belongs to that group: every admitted group takes it at
  its open unless an earlier estimate still waits, and an estimate waits past
  the next open only if that open comes 18 to 21 cycles after the last one,
  from a band outside the waiting group, which is a skew beyond the limit. A
  copy of the RTL with a probe for both conditions ran the twelve top runs,
  and neither was met once, ``skew_over`` included.
* Top 106 reads the A macros in every beat of a pair's read, which is the
  kind of top 29 (extra reads of the A SRAMs): the capture registers load
  only on their own enables, and the B side is selected in those beats.

The refill of an empty active set and the checks of active bands changed
``joint_phase`` and ``group_tracker`` again. ``signoff run
signoff/ofdmrx_eco.toml --only coverage,mutants -j 6`` on that RTL and its
cases passed coverage (3 of 3 items, 83 s) and both mutants items (437 s).
The survivors are 11, 25 and 29, and 91, 100, 105, 106 and 108 in control
logic, so 27 of 30 (one of them equivalent by the tool's own proof) and 15
of 20 are caught. Each is of a kind in the table above, under the draw's new
numbers: 11 is the pilot capture of band 1 always enabled (top 10), 100 a
band that joins a window twice (top 103), 105 ``window_admitted`` stuck at 1
(top 106 there), 106 and 29 extra reads of the A SRAMs, 91 and 108 the lost
resets of ``drop_word`` and ``word_check``, and 25 band 0's overflow
synchronizer. We did not look at them again in the new RTL.

The decisions on noisy measurements changed ``joint_phase`` again. On its
first version the run left a new survivor, 2 (``missed[2]`` stuck at 1, so
that band 2 leaves on one miss), because only band 3 left on two checks in the
bench. ``resync`` now turns bands 1, 2 and 3 away on two checks and band 0 on
one check beyond 45 degrees, and ``signoff run signoff/ofdmrx_eco.toml --only
coverage,mutants -j 3`` on the final RTL and cases passed coverage (3 of 3
items, 82 s) and both mutants items (787 s) with the survivors 11, 25 and 29,
and 91, 100, 105, 106 and 108 in control logic, the kinds listed above (27 of
30, 15 of 20). With ``missed`` stuck at 1 put into the model for each band in
turn, ``resync`` changes for bands 1, 2 and 3 and not for band 0, so that
mutant on band 0 would survive.

Equivalent in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Partition 109 takes the clear and the reset away from the estimator's
``step``. Every pilot sum still loads ``step`` with 0, and ``busy`` is set only
by a pilot sum, so ``step`` counts alike in the RTL and the mutant whenever
``busy`` is high. It is read only while ``busy`` is high, through the
multiplier inputs and ``product_step``, which count only while
``product_valid``, and ``product_valid`` follows ``busy`` with its own reset
and clear. The release's change to the estimator, a pilot sum after a passed
symbol that starts no estimate, only leaves ``busy`` low and still loads 0. In
a copy of the RTL with the mutant's ``step`` kept beside the real one, the two
differed for 397 to 1,114 cycles in ``band_steady``, ``band_reset``,
``band_loss`` and ``band_tie`` (after a clear in mid-estimate) and never while
``busy`` was high, in all twelve partition runs.

Top 107 takes the reset away from band 3's ``word_check`` in the framing
check. The correlator's reset is the FIFO read side's, which ``read_release``
holds low for at least four core edges after any core or converter reset. The
first of them clears ``split_check`` and the second loads that 0 into
``word_check``, so both versions leave reset with ``word_check`` low. While the
reset is low, ``word_check`` reaches only ``window_valid``, which has the same
reset. In a copy of the RTL with the mutant's ``word_check`` kept beside the
real one, the two differed for one cycle inside a reset in bands 0, 1 and 3 of
``reset_core`` and never out of reset, in all twelve top runs.
