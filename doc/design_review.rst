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
     - ``ppm_fast``, ``ppm_slow``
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
