Jaconet-OFDMRX design review
============================

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it, and the revised plan was reviewed once
more. The decisions taken after the first full pass, and the plan of release
1.1, were reviewed in the same way. Every finding below came with a failing case, and the plan was changed
as the fix column says. The last
column names the testbench run, assertion or flow run that covers the finding.
Whether that run has passed is in the run records and the README, not here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A step decided at the symbol boundary as seen after the FIFO, the
       derotator and prefix removal is about 10 cycles (20 samples) late. It
       reaches the converter at least 4 samples into the next FFT window at 64
       points, 12 at 32, so one symbol is sampled at two phases.
     - serious
     - Steps are issued from the band's symbol count at word position
       ``SYMBOL_WORDS`` - ``STEP_LEAD``, so that they reach the converter in
       the middle of the next prefix. No step is issued in a symbol that
       followed a valid gap.
     - ``steps`` and ``band_steps``, at 64 points. A run at 32 points needs
       the 32-point design, which is not built (see the run record on the
       cell count and FFT size).
   * - 2
     - Bands were paired by symbol count. A 40-cycle valid gap in band 2 loses
       one symbol, and from then on band 2's symbol m + 1 leaves with symbol m
       of the others. A converter stopped for 12 symbols lets the other bands
       overwrite unread slots.
     - serious
     - Symbols are grouped by time. One group counter gives a symbol the same
       slot in all bands, an incomplete slot is discarded in every band and
       counted, a group that finds its slot unread is refused and counted,
       and a valid gap inside a symbol is a loss of sync.
     - ``stop_gap``, ``skew``, ``workload``
   * - 3
     - A converter 100 ppm fast fills a 16-word FIFO in about 8,000 symbols,
       since the band took exactly two samples per cycle. Forward steps do
       the same.
     - serious
     - The prefix is dropped a word per cycle at the FIFO read side, so a
       symbol takes 36 of its 40 cycles. The correlator works on raw samples
       and the NCO advances over the dropped words.
     - ``ppm_fast`` and ``ppm_slow`` in release 1.0, ``ppm`` in release 1.2
   * - 4
     - ``core_rst_n`` alone in mid-traffic reset only the FIFO read pointer.
       The write side kept taking data while the logic behind it was in
       reset, and the pointer jump could cross into the other domain as any
       mix of bits. ``smp_rst_n`` alone is the mirror case.
     - serious
     - Each FIFO side gets the other side's reset through a reset
       synchronizer, both pointers are held while either side is in reset,
       and ``adc_valid`` is ignored until both are released.
     - ``reset_core``, ``reset_smp``, each with a transfer in the first cycle
       after release, and the four-state reset simulation
   * - 5
     - The loop was counted from the pilot sum leaving the partition, two
       cycles after the last pilot product, so a loop that passed a 16-cycle
       check took 18 cycles by the requirement.
     - serious
     - The count starts at the edge that takes the last pilot product. The
       stage count is 16 of 16.
     - RTL assertions of the loop count, active in every run
   * - 6
     - One common correction switched all four derotators in one cycle. With
       band 2's prefix 20 cycles after band 0's, an update inside band 0's
       prefix lands at sample 32 of band 2's window, which leaks about -26 dB
       for a 0.1 rad step.
     - serious
     - Each band applies a correction at a symbol start. Row 18 makes that
       the same symbol in every band.
     - ``skew``, with a phase ramp
   * - 7
     - A late offset on both SRAM clocks broke hold on the write pins, about
       -75 ps at FF on 136 pins per macro. That is about 3,700 hold buffers,
       16 to 20% of the top's area against 8%.
     - serious
     - Offsets go on ``rclk`` only, ``wclk`` stays on the write registers'
       branch, and the macro's 50 ps input hold is budgeted from the first
       placement.
     - hold-buffer share per level after each run, offset table check on the
       routed tree, ``signoff`` slack at FF and in shift
   * - 8
     - The 800 ps stage budget assumed a 55 ps SLVT clock to Q. With LVT or
       RVT scan flops (94 to 125 ps), clock OCV and a clock-gate enable, a
       stage filled to 800 ps misses by 55 to 155 ps.
     - serious
     - The RTL is pipelined for 700 ps of logic and wire, and 620 ps into a
       clock-gate enable.
     - placed slack at SS within 5% of the period, in the trial netlist
       placement run
   * - 9
     - A nominal tree of 250 ps at the top and 300 ps in a partition left
       50 ps for a late offset under the 600 ps insertion limit, while
       offsets may reach 150 ps.
     - serious
     - Nominal insertion of at most 450 ps (200 top, 250 partition). A late
       offset stays within 600 ps less the routed nominal.
     - insertion delay script on the routed tree, offsets included
   * - 10
     - A row of four partitions set the die width at four thirds of 330 to
       365 um, about 0.05 to 0.06 mm\ :sup:`2`, with the top region less than
       a fifth full.
     - serious
     - The partitions form a 2 x 2 block in the west, the SRAMs stand above
       the keep-out in the top column, and the die is about 0.04 mm\ :sup:`2`.
       The converter ports of bands 2 and 3 run on M7 over bands 0 and 1.
     - floorplan run record with utilization per region, floorplan check
       (pin sides, keep-out, macro orientation)
   * - 11
     - A 7-bit read address went from {s, 15} to {s + 1, 0}, so beat 16 read
       the next slot from the B macros.
     - minor
     - An 8-bit {slot, half, word} read counter, with half selecting the
       macros read. The A or B select follows the capture registers.
     - ``workload``, output order against the model
   * - 12
     - Neither limits file set the power corner, so IR drop was judged at TT
       instead of SS.
     - minor
     - The locked limits set the power corner to SS.
     - ``signoff`` ir at both levels
   * - 13
     - The tool adds the 4 mW macro power to what the macro's Liberty already
       gives, about 9.9 mW per macro.
     - minor
     - The flow uses a run-time copy of the macro's Liberty without power
       tables, so 4 mW is the whole figure.
     - ``signoff`` power and ir at the top, with the macro power in the run
       record
   * - 14
     - In shift mode ``scan_en`` held at 1 on the clock gates' test pins hides
       the gated registers from the flow's timer, so shift hold is not
       repaired.
     - minor
     - The flow's shift constraints leave ``scan_en`` free, and sign-off
       holds it by case analysis.
     - ``signoff`` slack in shift at FF
   * - 15
     - The locked cell counts (52,000 and 34,000) are twice the estimates,
       so synthesis could pass at 78,000 and 51,000.
     - not adopted
     - The setting is a ceiling against mapping spread, since synthesis
       settings alone move the count by half. The planned 26,000 and 17,000
       are held by the cell count at first synthesis, from which
       ``FFT_POINTS`` is chosen.
     - cell counts in the trial netlist run record against 26,000, 17,000
       and 121,000 in all

Second review
-------------

The second review worked cases through the revised plan. The state column
says where each fix stands in the plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 12 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - State
     - Covered by
   * - 16
     - A half-symbol admission window pairs different symbols for good, with
       no error. At 64 points bands 0 to 2 start symbols at cycles 0, 40 and
       80 and band 3, half a symbol late, at 20, 60 and 100. Band 3's symbol
       n leaves with symbol n + 1 of the others and nothing is counted.
     - serious
     - The window is 18 cycles and the skew limit 16, both scaled with
       ``FFT_POINTS``. Starts of different symbols are then at least 19
       cycles apart and never share a window. In the failing case band 3
       starts 20 cycles from the others in both directions, so every group is
       discarded and counted. A skew beyond 22 cycles cannot be told from a
       lead, and the skew limit is given to the integrator.
     - fixed in the plan and the RTL
     - ``skew`` at the limit, ``skew_over``
   * - 17
     - The top's IR analysis has no load for the four partitions, so the top
       grid is judged without most of its current.
     - serious
     - The top's IR analysis loads each partition with its own signed-off
       power, the SS power of the partition's sign-off run under the
       sustained workload, and each SRAM with 4 mW. The sign-off
       configuration of a hardened block provides that power by default. The
       analysis fails if a partition has no load.
     - rule stated, not built yet, since the top's IR run does not exist yet
     - ``signoff`` ir at the top
   * - 18
     - One common correction takes effect on different symbols in different
       bands. Band 0 starts symbols at 0, 40 and 80 and band 3, 19 cycles
       late, at 19, 59 and 99. A correction reaching all derotators at cycle
       50 applies from symbol 1 in band 3 and symbol 2 in band 0.
     - serious
     - Symbols are numbered, and a correction measured on symbol n applies at
       symbol n + 3 in every band through a four-entry table per band. Three
       symbols is the smallest lead by which the correction has always
       arrived.
     - fixed in the plan and the RTL
     - ``skew`` with a phase ramp, ``resync``, and the RTL assertions of the
       loop count

Review of the decisions after the first full pass
-------------------------------------------------

After the first full pass, which ended with the routed top of top-11 and its
sign-off run, the plan took three decisions. The partition and die sizes
follow the trial netlist, every top port that switches gets its own buffer,
and the joint phase loop gets a scheduled offset. These were reviewed against
the requirements and top-11's figures. Two cases held: converter input hold at
FF with data and ``smp_clk`` passing the same buffer type, and room for a
two-row strip along the south edge with the channel between the rows and the
strip under the north edge still within 12 um.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 12 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - State
     - Covered by
   * - 19
     - A late offset sized to the whole slack of the next stage. The routed
       arrival may land up to 15 ps after its target and still pass the
       offset check, and the next stage then goes to -15 ps. Two stages whose
       slacks add up to less than about 30 ps cannot be closed this way.
     - high
     - The target splits the two stages' combined slack, so that each side
       keeps the 15 ps arrival tolerance and some margin, and it is worked
       out again on every new route. A pair whose sum is too small is closed
       in logic. ``joint_phase_cordic_input`` takes 75 ps of top-11's
       +0.8 ps and +298 ps (the band pilot registers into the joint phase
       CORDIC's input registers, and the CORDIC stage after them).
     - in the offset table and the tree stage; first routed in top-12
     - the offset check (``scripts/offset_check.tcl``,
       ``make offset-check-top``) on the routed top, with setup at SS on
       both stages in the top's sign-off, in top-12
   * - 20
     - The routed insertion was 513 ps with a balanced nominal of about
       441 ps, and a new clock port buffer adds about 20 ps. A rule of
       600 ps less the nominal then allows a 139 ps late offset, which lands
       at 615 ps with its 15 ps tolerance. ``core_clk`` already had its port
       buffer ahead of its clock mux, and a second cell would only add
       insertion.
     - medium
     - A late offset stays within 600 ps less the routed nominal insertion
       less 15 ps, and a larger move is made early. A port that already
       meets one buffer at its pin gets no second cell.
     - in the plan and the tree stage (``flow/scripts/cts_top.tcl``), which
       stops on a port that meets anything but a buffer; first routed in
       top-12
     - the clock report (insertion with the offset's sinks in, skew without
       them) and the offset check on the routed top, and
       sign-off's port buffer check, in top-12
   * - 21
     - Listing the three joint phase registers that sat on an accidental
       branch of 13 buffers as an offset takes their 72 ps out of the skew
       figure although no path needs it, and their target would be whatever
       the tree happened to give.
     - high
     - A register group that lands apart from the tree by accident is
       balanced in the tree stage and never listed, since only a path's need
       makes an offset. The tree stage now moves joint phase registers that
       were placed beside the partition pins into the column, where they join
       the register tree, and builds ``joint_phase_cordic_input`` (75 ps late
       on ``u_joint_phase/u_cordic/sampled_x*/CLK`` and
       ``sampled_y*/CLK``) as a leaf of its own.
     - in the tree stage and the offset table; first routed in top-12
     - the clock report (insertion and skew, with those registers counted in
       the skew) and the tree stage's log of the moved registers and the
       offset leaf, in top-12

Review of the release 1.1 plan
------------------------------

The plan of release 1.1, a restart of acquisition on a flagged word made as
an ECO on the routed 1.0 databases, was reviewed against the requirements,
the released RTL (``cp_sync``, ``cp_correlator`` and ``nco_derotator``) and
the 1.0 run records. These cases held: a gap on the last word popped in
acquisition or on the first word after a restart, back-to-back gaps (at most
one restart every two cycles), the wait for p, a reset of one domain alone,
scan, the other bands, the frequency estimator and the joint phase loop
(corrections are dropped while a band is out of sync), and setup at SS on the
added state term.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - A gap on word 70 of an acquisition with ``cfg_freq_init`` = f. The
       draft left the NCO and the correction tables alone at a restart, but
       the loss decode that the ECO reuses clears the NCO, reloads f, clears
       the tables and the FFT and pulses ``stat_sync_loss``. A model written
       from the draft differs from the RTL by a phase of 280f at symbol 0.
     - serious
     - A restart is an entry into ACQUIRE with every effect of a loss of
       sync. ``stat_sync_loss`` pulses and ``SYNC_LOSS_COUNT`` counts it, and
       the specification says so.
     - ``band_acq_restart`` (nonzero ``cfg_freq_init``, a gap of three words
       on word 70, output and loss count against the patched model),
       ``band_acq_gap`` with its expected output generated again, and the top
       case ``resync`` (band 2 restarts while the others stay in sync)
   * - 23
     - ``loss`` is also the correlator's clear. Copying the fan-in cones of
       the changed registers into the 1.0 netlist replaces the cones of about
       70 registers, with the repaired loss buffer tree and its hold buffers,
       and no repair step follows, on a partition with +1.7 ps of hold slack.
     - serious
     - The loss net and its buffer tree stay. Its driver gains the new term,
       and the 23 sequencer and status registers into which synthesis merged
       the decode are gated at their D pins, with no fan-in cone copied.
       Equivalence proves the rest.
     - ``signoff run signoff/ofdmrx_band_eco.toml``: the ``[frozen]`` table
       and the goals on cells added, removed, resized and moved and nets
       rerouted, equivalence of the ECO netlist with the resynthesized
       patched RTL, and the partition's hold at FF and in shift
   * - 24
     - Routing the changed nets inside the correlator can move the clock and
       signal wires beside them, since a locked cell holds only its place.
       The ``[frozen]`` clock tree comparison covers cells, placement and
       sinks but not arrivals, and flat hold in the edited cones is +3.2 ps.
     - serious
     - Only the changed nets are routed, with every other net held as special
       wiring, and their wiring is spliced back. Clock arrivals are compared
       before and after, and a hold repair round is kept in reserve.
     - ``make eco-clock-compare`` and its run record, ``make flat-timing``
       and ``make offset-check-flat`` on the ECO databases
   * - 25
     - A top ECO configuration that reused the 1.0 design list would run the
       1.0 ``cp_sync`` in the top bench, and the levels check would fail
       against the ECO partition.
     - minor
     - Each ECO configuration has its own design list naming the patched
       copies of the RTL and the bench, and the flat scripts read the ECO
       partition's netlist and SPEF.
     - ``signoff`` levels and bench at ``ofdmrx_eco``
   * - 26
     - The draft kept the top database unchanged, which the offset trim
       contradicts. A window of 5 ps around the +75 ps target would need 8.3
       to 11.4 ps of delay on one leaf whose sinks read +61.7 to +68.6 ps,
       a window of only 3.1 ps.
     - minor
     - The top changes only by the trim, which its ``[frozen]`` table lists
       with its reason. The target is every sink within 10 ps, which takes
       3.3 to 16.4 ps of delay, with insertion at most about 566 ps.
     - ``make offset-check-flat`` and ``make clock-report-flat`` on the ECO
       top
   * - 27
     - Gaps every 140 to 159 words can fall while the band drops words
       before symbol 0, so ``stat_sync`` rises and falls with each gap and
       the band never reaches symbol 0. The draft put the threshold at 140
       words.
     - minor
     - The specification states the threshold as 140 + p words, at most 159.
     - ``band_acq_restart``, whose last part has gaps every 145 words, inside
       140 to 159, and counts the rises of ``stat_sync``

Review of the release 1.2 rules
-------------------------------

The rules that release 1.2 repairs were reviewed from the requirements, the
specification and the ports and registers document alone, with no RTL, model
or bench. The review worked gaps of one, two and twelve symbols, converters
200 ppm fast and slow, rejoins at the skew limit, lead and window writes, and
the detector one and two samples off. These cases held: gaps of whole symbols
with an empty FIFO, the framing check's values and word numbers, the widths
of M', E, e and A + e, the detector's gain and its decision at about 1/16
sample, step spacing across a lead write and across a loss of sync, a skew of
19 and rejoin skews of 18 to 22 cycles, and ring reads near a core reset. The
findings below were fixed in the RTL, the model and the documents before the
layout.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - A valid gap that is not a whole number of symbols but ends where the
       band expects a first prefix word. Seven words lost after word 19 of a
       symbol leave the band in sync seven words off, which the framing check
       finds only by chance.
     - serious
     - The FIFO's write side counts the ``adc_valid``-low cycles of a gap
       modulo ``SYMBOL_WORDS`` and carries, with the flagged word, whether the
       gap was a whole number of symbols. Only such a gap on a first prefix
       word keeps the band in sync.
     - ``band_gap`` (seven words lost at the start of a symbol)
   * - 29
     - A passed symbol did not advance the NCO, and the frequency estimator
       paired the first symbol after a gap with the last one before it. After
       twelve passed symbols at f = 0x010000 the accumulator lags by 3/4 turn
       and the first estimate moves f by about 4,096.
     - serious
     - A pass advances the accumulator by 80f (``SYMBOL_WORDS`` times 4f) and
       marks the next symbol, whose pilot sum starts the estimator afresh, so
       the first symbol after a gap gives no estimate.
     - ``band_gap`` (a whole symbol lost with the estimator on) and
       ``stop_gap``
   * - 30
     - A rejoining band's symbol 0 started late by the words queued during the
       wait for p. A band at the 16-cycle skew limit with p = 0 opens a window
       that the other bands' next starts join, and a complete group holds
       symbols one apart.
     - serious
     - Symbol 0 is the first word with w >= 160 and w mod 20 = p, one symbol
       later, so the read side drains the queue while it drops words. The
       threshold becomes 160 + p words, at most 179.
     - ``skew`` (band 0 at 16 cycles rejoins with p = 0; the generator checks
       the window margin over every timing variant), and every case moved
       with symbol 0
   * - 31
     - The active set that an estimate sums over was not fixed when an active
       member delivers after the close at which a joining band enters.
     - serious
     - The RTL already took the set to sum over when the group's window opens.
       The specification states it, and that a group opened with the set empty
       gets no estimate, the one whose close refills the set included.
     - no case aims at it; the model and the RTL follow the same rule
   * - 32
     - The plan and the interface disagreed on a decision taken in the cycle
       of a pop that can issue it.
     - minor
     - A decision taken in cycle T can be issued by a pop in cycle T or
       later, and a new decision replaces a pending one, which is then never
       issued. The RTL did this already. The documents state it once.
     - measured in a probe of the detector (run record "Release 1.2"); the
       generator keeps steps that a write moved by up to two cycles would
       change out of the cases, so no case holds it
   * - 33
     - The framing window had no last word when a valid gap took out one of
       its symbols.
     - minor
     - The window counts started symbols (96 metrics from popped words), so a
       passed symbol is not counted, and a wrong framing is lost on word 13 of
       the next symbol that starts.
     - no case has a passed symbol inside a window with a wrong framing
   * - 34
     - ``SPD_WINDOW`` written to 0 after a decision and before its issuing pop
       still gave a step.
     - minor
     - A window of 0 drops a pending decision.
     - ``band_steps`` (window 0 written between decision and issue)
   * - 35
     - The framing loss on word 13 could fall on the pop that issues a step.
     - minor
     - A pop that loses sync issues no step, and the clear drops the pending
       decision. The RTL did this already.
     - stated in the specification, no case
   * - 36
     - The pass timer counted on the read side being idle only in a gap. With
       15 or 16 words queued a lost symbol leaves it idle for 10 or 8 cycles.
     - minor
     - A band in sync holds at most 7 words, the 6 that arrive during the wait
       for p and one for the synchronizer, and the level only falls after
       that, so the N-th pass comes at least 18 cycles before the next word.
       The specification derives the bound.
     - an RTL assertion that no word comes in the cycle after a pass, in every
       run
   * - 37
     - The 19-cycle skew example of "Why corrections apply at symbol n + 3"
       could not happen as written.
     - minor
     - The example now takes a skew of 16 cycles, the limit, with the
       correction held at 16 + D + 16 = 92 cycles (D = 60, measured).
     - reasoning
   * - 38
     - Three figures: the FFT's latency to output cycle 3 (22 or 20 cycles),
       "2q + 1", and the metric values 511 and 1040.
     - minor
     - Measured in a probe: output cycle 3 comes 22 cycles after the last
       kept pop, word q of the next symbol 2q + 2 cycles after it, and e is
       513 and 1044. With words queued only a lead up to 5 issues in the next
       symbol, and the specification says so.
     - run record "Release 1.2"
   * - 39
     - A band that comes back from a loss of sync carries c = 0 on its symbols
       n' to n' + 2, and their groups are released, so those aligned symbols
       carry two corrections. Its NCO starts afresh after an acquisition, so
       its phase differs from the other bands' by the carrier's turn in
       between, and no common correction removes that, before or after its
       first correction.
     - serious
     - Each band has a phase offset that the top adds to every correction it
       sends. A band that joins after an acquisition is measured against the
       joint angle until the difference is within ``ALIGN_LIMIT``, and only
       then enters the active set. A group with a member that is not aligned
       is discarded while another band is aligned.
     - ``one_carrier``, whose generator checks every released lane against
       the sent phase; ``resync``, ``skew`` and ``stop_gap`` against the
       model
   * - 40
     - If every active band loses sync while another band in sync is in a
       valid gap, the top forgets that band's numbering, and it comes back
       with an older c on its symbols n' to n' + 2. The set that the next
       window then forms takes that band and the bands that acquired again
       as one phase, though their NCOs started at different samples.
     - serious
     - A set that forms while it is empty takes only its lowest member as
       aligned, and it is the new reference. Every other band, aligned
       before or not, is measured against it, measurements in flight end,
       and the group that refills the set is discarded. Every start-up now
       waits until each band's frequency estimate has settled within
       ``ALIGN_LIMIT`` (24 groups in ``workload``, whose bands have offsets of
       their own and no preset).
     - ``one_carrier``, in which converter 1 stops for 30 symbols while bands
       0, 2 and 3 are reset together; every run's start-up against the model
   * - 41
     - A loss of sync on a gap about 18 cycles after a symbol's last pop lets
       that symbol's first output beat leave the partition after
       ``stat_sync`` has fallen.
     - minor
     - None in release 1.2, which repairs only the faults above. What the
       top makes of that beat has not been worked through.
     - none; the generator's safety check tries latencies of 4, 10 and 24
       cycles, and the RTL's is about 21

Review of the band phase offsets
--------------------------------

The band phase offsets and their measurement, added to release 1.2 after
its first layout, were reviewed from the requirements, the specification's
"Symbol groups" and "Joint phase loop", the ports and registers document and
the patched ``joint_phase`` and ``group_tracker``, with a short bench of those
two units. These cases held: rejoins at the skew limit from either side, two
bands delivering in one cycle, the order of the offset write against the next
correction, the discard at the window's last cycle against the entry one
cycle later, the shared CORDIC, the 16-edge loop count, the 16-bit wrap of the
offset and of the limit, core and band resets during a measurement, a dropped
estimate, a refused group, the frequency estimator across an offset step, and
a band in a valid gap. Rows 42 and 43 were statements that the text lacked
or got wrong, and the specification states the rule as the RTL has it. The
RTL repairs rows 44 to 46 together with row 40.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 42
     - Bands 2 and 3 start to be measured at one close and deliver 5 cycles
       apart. The text measured one band per group, but the RTL measures
       both, since the first pilot sum has gone into the CORDIC before the
       second arrives.
     - minor
     - The specification states the rule: one pilot sum held at a time, the
       first to deliver, and a band that delivers while one is held waits.
     - the model does the same; no case has two bands measured at once
   * - 43
     - A band being measured misses a window in a valid gap. The text sent it
       back to waiting for a first correction, while the RTL keeps it
       measuring.
     - minor
     - Stated: a measurement survives a missed window, since the band keeps
       c plus its offset through the gap.
     - none
   * - 44
     - Two bands are being measured when every active band loses sync. The
       empty set refills with them, and the measurements in flight still move
       their offsets, by half their difference each, which the text did not
       say.
     - minor
     - A refill now ends every measurement, and a result that arrives after
       it is dropped (row 40).
     - none, a bench of the two units
   * - 45
     - A first measurement within ``ALIGN_LIMIT`` admits a band at once, so
       nothing checks that its phase holds while its frequency estimate
       settles. A band that entered on 1.8 degrees drifted to 64 degrees.
     - serious
     - While no band is measuring, each estimate checks one active band in
       turn against the joint angle. The difference goes into the band's
       offset. Because one difference carries the noise of two pilot angles,
       a band leaves the active set to be measured again only when two
       checks in a row find it beyond ``CHECK_LIMIT`` (11.25 degrees) on the
       same side or one finds it beyond 45 degrees, and a joining band enters
       on one difference within ``ALIGN_LIMIT`` or on two in a row, each
       within ``CHECK_LIMIT``, whose sum is within twice ``ALIGN_LIMIT``. A
       band's offset is 0 while it is out of sync.
     - ``one_carrier``, whose band 1 acquires last from a ``FREQ_INIT`` 8.1e-5
       cycles a sample off, at ``FREQ_SHIFT`` 4; ``workload`` and
       ``stop_gap`` with noise 20 and 10 dB below the signal; ``resync``,
       whose bands 1 and 2 and later bands 3 and 0 turn away from the others
   * - 46
     - Bands that refill an empty set after a core reset are taken as
       aligned, but their first samples can differ by up to 76 samples (a
       converter 19 words late still reaches the first symbol), so at
       2.94e-3 cycles a sample they differ by 80 degrees.
     - serious
     - The refill of row 40: one member is the reference and the others are
       measured against it.
     - every run's start-up against the model. No run has a converter that
       starts late at a large frequency offset, so the lane check does not
       see this case itself.

Review of the checks under noise
--------------------------------

The decisions on noisy measurements (row 45 as it now stands) were reviewed
from the requirements, "Joint phase loop", the ports and registers document,
the patched ``joint_phase`` and the reference model, with model runs and the
top bench on cases written for the review. These cases held: the new registers
against the model in every event order that was run, slow turns of 2.6 and 4
degrees a symbol with frequency tracking off, a 30-degree phase jump, noise at
20, 15 and 10 dB over 2,000 to 3,000 symbols with no band taken out, a start-up
that finishes at every level down to 7 dB, the sign of a difference of exactly
half a turn, and one active band alone. Event orders with a core reset, a band
in a valid gap and a check in flight across a refill were reasoned through and
not run.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 47
     - With frequency tracking off and band 2 turning 45 degrees a symbol,
       two measurements of -177.8 and +178.7 degrees summed to 0.9 degrees
       and admitted the band, and checks of +178.1 and -177.8 degrees
       counted as opposite sides. 38 of 45 released symbols had band 2 more
       than 45 degrees off.
     - serious
     - The sum counts only when both differences are within
       ``CHECK_LIMIT``, and one check beyond 45 degrees takes a band out.
       The model then releases none of these symbols at 44.5, 45.5 and 135
       degrees a symbol.
     - the model probe of the review. No bench run spins a band near half a
       turn between measurements, since the bench holds its limit of twelve
       runs, and no run has a previous difference of 11.25 to 16.9 degrees,
       the only range in which the bound on it changes a decision
   * - 48
     - A jump of 90 or 170 degrees in one band's carrier phase: the first
       check takes most of it into the offset, the band's frequency
       estimator reads the jump as a frequency step and turns the band back,
       and the misses fall on opposite sides, so the band was released more
       than 45 degrees off in 7 and 10 symbols.
     - serious
     - The single check beyond 45 degrees of row 47 takes the band out at
       once (3 symbols in both cases, those before its first check).
     - ``resync``, whose band 0 turns 20.6 degrees a symbol from symbol 172
       and leaves on one check; ``far_missing`` fault
   * - 49
     - At 7 dB signal to noise per sample the checks have about 6 degrees
       rms, and two misses on one side took a band out about once in 6,000
       symbols.
     - minor
     - Stated in "Joint phase loop". The requirements give no noise floor,
       and 10 dB is the lowest level at which the claim of the ports and
       registers document holds.
     - the model probe of the review
