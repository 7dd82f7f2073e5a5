Jaconet-OFDMRX specification
============================

Jaconet-OFDMRX is the receive demodulator for one polarization of a
digital-subcarrier coherent pluggable. The chip carries two of them. Four
converter slices each deliver one band of the optical signal, and each band is
demodulated in its own partition (``ofdmrx_band``, placed four times as
``u_band0`` to ``u_band3``). The top (``ofdmrx``) buffers the four bands in
eight SRAMs, aligns them into one 256-subcarrier OFDM symbol for the demapper,
restores the subcarriers at the inner band edges and closes a joint phase loop
over all four bands. The block is hardened in ASAP7 with a 1.0625 GHz core
clock, and the SRAM and loop paths that logic alone cannot close are closed
with scheduled clock skew.

The planned size is about 121,000 placed cells: 26,000 in each partition and
17,000 of the top's own. These are estimates until the trial netlist runs give
the counts.

The RTL is frozen at commit ``be2b068``, whose last change gave the
correlator's delay line and fold ring several clock gates for the partition's
clock tree. From then on an RTL change needs a reason from a report, a review
or a failing test, and is listed with that reason in the run records. The die
outline was fixed at the same point (see Floorplan). Release 1.0 was signed off
from commit ``17903c8``, and its RTL and flow scripts stay as they are.
Release 1.1 changes one rule of acquisition and is built as an ECO on the
routed 1.0 databases (see Release 1.1).

Data flow
---------

Each converter sends one 64-bit word per ``smp_clk`` cycle, which holds four
complex samples. ``smp_clk`` runs at half the core clock rate, so a band
carries two samples per core cycle. At 64 points a symbol has a 16-sample
cyclic prefix, so it is 80 samples, 20 words or 40 core cycles long in every
band.

The band reads its FIFO on ``core_clk``. It drops the four prefix words at one
word per cycle and passes each of the 16 kept words as two cycles of two
samples, so the read side can take a whole symbol in 36 cycles. The converter
delivers one every 40, which leaves 10% of rate headroom for a converter clock
that runs fast and for forward phase steps. In the steady state the FIFO is
close to empty and the read side waits for words. With every converter at
exactly twice the core period, one aligned symbol of 256 subcarriers leaves
the block every 40 cycles.

.. list-table:: Units along the data path
   :header-rows: 1
   :widths: 6 10 24 60

   * - Step
     - Level
     - Unit
     - Work
   * - 1
     - band
     - input FIFO
     - 16 words from ``smp_clk`` to ``core_clk``, Gray pointers through the
       synchronizer wrapper
   * - 2
     - band
     - prefix removal and symbol timing
     - finds the symbol boundary by prefix correlation on the raw samples,
       keeps the band's symbol count and drops the prefix at the FIFO read side
   * - 3
     - band
     - NCO and derotator
     - 24-bit phase accumulator, two phases per cycle, complex multiply by a
       sine and cosine table
   * - 4
     - band
     - sampling-phase detector
     - timing metric from the pilots, forward or backward step to the
       converter at a symbol boundary
   * - 5
     - band
     - FFT
     - 64-point radix-2\ :sup:`2` pipeline, two samples per cycle, 24-bit
       subcarriers out
   * - 6
     - band
     - pilot extraction
     - pilot sum per symbol, and a frequency estimator that steers the band's
       own NCO
   * - 7
     - top
     - buffer write
     - writes each band's subcarriers into its two SRAMs
   * - 8
     - top
     - band alignment
     - groups the bands' symbols by time and releases a symbol once all four
       bands hold it
   * - 9
     - top
     - guard recovery
     - scales the subcarriers on both sides of the three inner band edges
   * - 10
     - top
     - joint phase estimation
     - angle of the summed pilots of all bands, filtered and fed back to the
       four derotators
   * - 11
     - top
     - register ring
     - 8-bit ring on ``ring_clk`` and the register file in the core domain

FFT size
~~~~~~~~

The FFT size is the one sizing parameter, ``FFT_POINTS`` in ``ofdmrx_pkg``.
It was planned at 64, with any value from 32 to 64 allowed once the trial
netlist gave the area. Every value that depends on it is derived from the
package constant and is never overridden at an instance. At 32 points a symbol
is 40 samples and one aligned symbol of 128 subcarriers leaves every 20 cycles.

The trial netlist came out far above the estimate. A partition synthesized to
about 60,000 cells and the top's own logic to about 27,000, so the block holds
about 268,000 cells where 121,000 were estimated. The FFT's two twiddle
multipliers, the derotator and the top's guard recovery are the largest units
(run record "Cell count and FFT size"). ``FFT_POINTS`` is 64 for release 1.0.
By our estimate a 32-point build would save about 11,000 cells a partition and
still come to about 225,000 cells, nearly twice the estimate. It is also more
than a change of one constant, because the FFT stages, the pilot map, the
output order, the guard subcarriers and acquisition are defined and built for
64 points only, and each would need a new definition together with its part
of the reference model and the testbench. No 32-point netlist has been built.

The planned size is therefore the measured one: partitions of about 60,000
cells at 58% utilization, a top of about 27,000 cells of its own, and the
outline of 342.144 by 267.300 um (see Floorplan). Area recovery (the twiddle
multipliers, guard recovery, and the inverters behind flops that have only a
QN output) and a 32-point derivative are left for after release 1.0.

.. list-table:: Package constants
   :header-rows: 1
   :widths: 24 12 12 52

   * - Constant
     - 64 points
     - 32 points
     - Meaning
   * - ``CP_SAMPLES``
     - 16
     - 8
     - prefix length, ``FFT_POINTS / 4``
   * - ``SYMBOL_WORDS``
     - 20
     - 10
     - converter words per symbol
   * - ``CP_WORDS``, ``KEPT_WORDS``
     - 4, 16
     - 2, 8
     - prefix and kept words per symbol
   * - ``BEATS``
     - 32
     - 16
     - output beats per symbol and band
   * - ``ACQ_SYMBOLS``, ``ACQ_WORDS``
     - 6, 140
     - 6, 70
     - symbols summed in acquisition, words popped in acquisition
   * - ``FIFO_DEPTH``
     - 16
     - 16
     - input FIFO words
   * - ``SLOTS``
     - 8
     - 8
     - symbols buffered per band
   * - ``ADMIT_WINDOW``
     - 18
     - 9
     - admission window in core cycles
   * - ``SKEW_LIMIT``
     - 16
     - 8
     - largest band skew that the block carries, in core cycles
   * - ``COMPLETE_TIMEOUT``
     - 60
     - 30
     - cycles a member may take for its beats
   * - ``PHASE_LEAD``, ``TABLE_DEPTH``
     - 3, 4
     - 3, 4
     - corrections from symbol n apply at symbol n + 3, four-entry tables
   * - ``STEP_PULSE``
     - 4
     - 4
     - core cycles of a converter step pulse
   * - ``RING_LATENCY``
     - 6
     - 6
     - ``ring_clk`` cycles through a ring node
   * - ``LOOP_LIMIT``, ``CORDIC_LATENCY``, ``PILOT_LATENCY``
     - 16, 8, 1
     - 16, 8, 1
     - joint phase loop limit and its fixed stage latencies

Band partition
--------------

The definitions below are written for 64 points. The FFT stages, the pilot
positions, the output order and the guard subcarriers at 32 points have to be
defined in the same exact form before ``FFT_POINTS`` is set to 32.

Sample format and input FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample *i* of a converter word (*i* = 0 to 3, 0 earliest) has I in bits
``16i+7:16i`` and Q in bits ``16i+15:16i+8``, both 8-bit two's complement. One
word arrives per ``smp_clk`` cycle in which ``adc_valid`` is high.

The FIFO holds 16 words of 66 bits, the 64 data bits, a gap flag and a
whole-symbol bit. The write side writes a word when ``adc_valid`` is high,
both of the FIFO's resets are released as the write side sees them, and the
FIFO is not full. A word that finds the FIFO full is dropped. The drop is
carried into the core domain by a toggle synchronizer and pulses
``stat_overflow``. The gap flag is set on the first word written after any
``smp_clk`` cycle with ``adc_valid`` low that followed an accepted word, and on
the first word written after a drop. The first word after a reset has the
flag clear.

The write side also counts the ``smp_clk`` cycles with ``adc_valid`` low since
the last word written, modulo ``SYMBOL_WORDS``. A flagged word carries the
whole-symbol bit set when that count is 0 and no word was dropped since the
last word written, that is when the gap took a whole number of symbols out
of the stream. A drop also sets the gap flag, but it is never a whole-symbol
gap, so its flagged word has the bit clear. The bit is written with the data
and crosses with them, and the read side uses it only on a flagged word.

Acquisition
~~~~~~~~~~~

The read side is in one of two states, ACQUIRE and SYNC. It enters ACQUIRE at
a reset of the core domain or of its own ``smp_clk`` domain, and at a loss of
sync, which includes a restart of an acquisition (below) and a wrong framing
found in SYNC (see "Symbol timing in sync"). Entry into ACQUIRE
sets the NCO accumulator to 0, the frequency word to ``cfg_freq_init`` and the
common correction to 0, clears both correction tables, the local symbol count,
the FFT pipeline, the pilot history and the sampling-phase detector, and drops
``stat_sync``. A band held in reset stays at this entry state, so it loads
``cfg_freq_init`` as it leaves reset.

In ACQUIRE the read side pops every available word, at most one every two
cycles, since it takes each word as two halves of two samples like a kept
word. It counts the words w = 0, 1, 2 from the entry. The NCO advances by 4f
for each popped word. The correlator works on the raw samples x(n),
n = 4w + i::

    c(w) = sum over i = 0..3 of  xI(4w+i) * xI(4w+i+64) + xQ(4w+i) * xQ(4w+i+64)
    s(w) = sum over i = 0..3 of  xQ(4w+i) * xI(4w+i+64) - xI(4w+i) * xQ(4w+i+64)
    C(w) = c(w) + c(w+1) + c(w+2) + c(w+3)            (CP_WORDS terms)
    S(w) = s(w) + s(w+1) + s(w+2) + s(w+3)
    M(w) = |C(w)| + |S(w)|
    A[k] = sum of M(w) over w = 0 .. 119 with w mod 20 = k
    p    = the k in 0..19 with the largest A[k], the smallest k on a tie

At 64 points the offset 64 is ``FFT_POINTS``, 20 is ``SYMBOL_WORDS`` and 119 is
``ACQ_SYMBOLS * SYMBOL_WORDS - 1``. A[k] needs words 0 to 138. The read side
pops exactly words 0 to 139, stops popping until p is known, and enters SYNC
12 cycles after the pop of word 139, so word 140 is popped 13 cycles after it
at the earliest. In SYNC it first drops words 140, 141 and on until the first
word with w >= 160 and w mod 20 = p, which is the first prefix word of symbol
0, and the NCO advances by 4f for each of them.

Symbol 0 is taken one symbol after the first word with w mod 20 = p so that it
starts on the converter's timing. The converter sends a word every two
cycles, so words 140 to 145 are queued when the read side enters SYNC. The
dropped words go at one a cycle and the queue shrinks by one word for every
two dropped, so word 151 is dropped as soon as it is visible and every later
word as well. Symbol 0, 20 + p words after word 140, therefore starts with
the FIFO empty, as in steady sync. With p = 0,
for example, word 160 is popped 42 cycles after word 139, when it becomes
visible, whereas a symbol 0 on word 140 started 11 cycles behind the
converter. Symbol 0 stays on time for any wait for p of up to 21 cycles.

This holds while at most 4 + p / 2 words are queued at the pop of word 139,
and every further queued word makes symbol 0 two cycles late (the lag is
2B - 9 - p cycles for a backlog of B words). A reset empties the FIFO, and a
band in sync or in acquisition with its converter within 200 ppm keeps it
close to empty, so only the backlog that a FIFO overflow leaves can delay
symbol 0.

Six symbols are summed because two were not enough on random QPSK data. In the
reference model's self-check the argmax was one word off in about one start in
four with two symbols, and in 2 of 190 starts with six (run record
"Acquisition length"). The framing check in SYNC finds such a p and leaves
it. ``stat_sync`` rises on entry into SYNC.

A word popped in ACQUIRE with the gap flag set restarts the acquisition,
because a gap inside the correlation mixes two framings and p can come out
wrong. The restart is a loss of sync like any other. ``stat_sync_loss``
pulses, ``SYNC_LOSS_COUNT`` counts it, and the band enters ACQUIRE again with
every effect of the entry listed above, so the NCO restarts from
``cfg_freq_init`` and the correlator's sums start afresh. The flagged word is
word 0 of the new acquisition and does not restart it again. ``stat_sync`` is
already low, so it does not change, and the top sees the band out of sync as
before. No word is popped while the read side waits for p, so a gap that
arrives then is seen on word 140, the first word popped in SYNC.

Once the band has entered SYNC, a gap flag on any word dropped before symbol 0
is a loss of sync, because the gap has made the word count, and with it the
boundary, wrong. ``stat_sync`` is already high there. It falls,
``stat_sync_loss`` pulses, and the band enters ACQUIRE with the flagged word
as word 0. For example, with p = 15 a flag on any of words 140 to 174 is a
loss of sync, while a flag on word 175, the first prefix word of symbol 0, is
handled as on any first prefix word (see "Symbol timing in sync").

A band therefore reaches symbol 0 only if no gap comes within 160 + p words
(at most 179) of the last one, that is on none of words 1 to 159 + p after
its entry into ACQUIRE. Gaps less than 140 words apart hold the band in
ACQUIRE for as long as they last. Gaps 140 to 179 words apart can fall after
p is known and before symbol 0, and then ``stat_sync`` rises and falls again
with every gap, with a ``stat_sync_loss`` pulse each time.

Symbol timing in sync
~~~~~~~~~~~~~~~~~~~~~

Each symbol m = 0, 1, 2 is 20 words: four prefix words, dropped one per cycle
as they become available, then 16 kept words. The NCO advances by 4f for each
dropped word. A kept word gives two cycles of two samples (samples 0 and 1,
then 2 and 3). In each such cycle the two sample phases are acc and acc + f,
taken before acc advances by 2f. The output may have bubbles where the FIFO is
empty.

The symbol start on the derotator side is the pop of the first prefix word of
symbol m. At that pop, before any phase of symbol m is used, the band reads
entry j = m mod 4 of its two correction tables. A valid common entry sets c to
its value, a valid frequency entry adds its delta to f (24-bit wrap), and both
entries are cleared. So f and c are constant over a symbol, prefix included.

Symbols are numbered by the converter's time, not by the starts alone. A valid
gap of whole symbols leaves the read side idle, and the band passes one symbol
after 10 idle cycles and one more every 40 cycles after that. A passed symbol
takes the next number and its table entries as a start would, and the NCO
advances over it as over its 20 words (see "NCO and derotator"). So c, f and
the phase follow the lost symbols, and the count stays in step with the
converter's time. For example, a band whose symbol 21 is followed by a gap of
one symbol passes number 22 ten cycles after the last word of symbol 21, and
its next start takes number 23.

The pass count is exact because the FIFO of a band in sync holds at most seven
words. In ACQUIRE the read side pops every word as it arrives. Six more words
arrive in the 13 cycles from the pop of word 139 to the pop of word 140, and
one more can be visible early through the synchronizer. The drop phase pops
one word a cycle, and from symbol 0 on the read side takes a symbol's 20 words
in 36 cycles while the converter sends them in 40. The level can therefore
only fall in sync, by two words a symbol until the FIFO runs empty. N lost
symbols with L words queued leave the read side idle for 40N + 2 - 2L cycles,
at least 40N - 12. The N-th pass comes at 40N - 30, at least 18 cycles before
the next word, and an (N + 1)-th would need 40N + 10. A band in sync is
otherwise idle for a few cycles at most (two or fewer for a converter within
200 ppm), far below the 10 cycles of a pass.

A popped word that carries the gap flag is handled by its position and its
whole-symbol bit. A gap of whole symbols that began after the last word of a
symbol ends on a first prefix word, where the band stays in sync and marks
the symbol "after gap", so no phase step is issued during it. Any other
flagged word is a loss of sync: ``stat_sync`` falls, ``stat_sync_loss``
pulses, the band enters ACQUIRE, and that word becomes word 0 of the new
acquisition. This includes a first prefix word after a gap that was not a
whole number of symbols, because the band's word count has then left the
converter's framing. For example, 7 words lost after word 19 of symbol 21
leave the read side waiting for a first prefix word, and the converter's
word 7 of symbol 22 comes there. The band loses sync on it. It also includes
every flagged word after a FIFO drop. The word on which sync is lost, for a
gap or a wrong framing, is not taken in sync and issues no phase step, and
the entry into ACQUIRE clears a pending decision.

The band keeps checking its framing in SYNC with the correlator of
"Acquisition". Words are still counted by w, and since a prefix word is
popped in one cycle, the correlator takes only samples 0 and 1 of each word.
M'(w) is M(w) with the sums over i running over 0 and 1 only. Every symbol
m >= 1 of a sync period, with its first prefix word at w\ :sub:`m`, gives
three values::

    E(m) = M'(w_m - 1)      early, one word before the first prefix word
    O(m) = M'(w_m)          on time
    L(m) = M'(w_m - 19)     late, one word after the previous first prefix word

These are the values that words 18, 19 and 0 of symbol m complete. The band
sums them over windows of 32 symbols that it starts, from the second symbol
of the sync period on, and after the last word of a window compares the
sums. A symbol that a valid gap took out and the band passed gives no values
and is not counted, so a window that meets such a gap closes after the last
word of its 32nd started symbol, and its values on either side of the gap
come from the words as they were popped. If the early or the late sum
exceeds O + (O >> 4), where O is the on-time sum, the framing is wrong, and
the band loses sync on word 13 of the next symbol that it starts. This loss
has every effect listed in "Acquisition" (``stat_sync`` falls,
``stat_sync_loss`` pulses, ``SYNC_LOSS_COUNT`` counts it, and the band enters
ACQUIRE with that word as word 0). By word 13 the last symbol of the window
has begun to leave the band, and it is cut short as at any loss inside a
symbol. For example, a band whose symbol 0 starts at word 175 (p = 15) ends
its first window with word 834 and, if the framing is wrong, loses sync on
word 848. Every sync period starts its sums afresh. M' is below
2\ :sup:`19`, so 32 of them fit a 24-bit fold ring entry.

The window and the margin come from the reference model's self-check on
10,240 symbols of random QPSK with real pilots, 320 windows of 32 symbols. On
a correct framing no window was left, and the larger of the early and late
sums was on average 0.886 of the on-time sum (standard deviation 0.023, at
most 0.971), which puts the limit of 1.0625 more than seven standard
deviations away. A framing one word early was kept in 4 of the 320 windows,
one word late in 2 and two words off in none, and a framing that one window
keeps is left at a later one. A framing five or more words off, which only a
FIFO drop can bring, puts no prefix word into any of the three windows and is
found only by chance.

NCO and derotator
~~~~~~~~~~~~~~~~~

The accumulator acc and the frequency word f are 24 bits and wrap. A kept
sample with accumulator phase a is rotated by
phi = (a + (c << 8)) mod 2\ :sup:`24`, where c is the 16-bit common correction
(2\ :sup:`16` is one turn). The table index is q = phi[23:14]::

    COS[q] = round_half_away(2047 * cos(2 pi q / 1024))      12-bit signed
    SIN[q] = round_half_away(2047 * sin(2 pi q / 1024))
    yI = (xI * COS[q] + xQ * SIN[q] + 256) >>> 9
    yQ = (xQ * COS[q] - xI * SIN[q] + 256) >>> 9

Here ``>>>`` is an arithmetic shift, that is floor division. The results are
12-bit signed and need no saturation, since their magnitude is at most 1024.
The tables are a generated package, committed with its generator in
``model/``.

A passed symbol (see "Symbol timing in sync") advances acc by 80f, that is 4f
for each of its 20 words, with the f that it carries once its frequency
entry is taken. The converter's carrier turns on through a gap, and without
this advance the band's phase would lag by 80f for every lost symbol. We add
the 80f as a registered third term of the accumulator, three cycles after the
pass, so that the multiple of f stays out of the one-cycle loop. The next
word comes at least 18 cycles after the last pass, so every phase of the next
symbol includes the advance. For example, at f = 0x010000 a gap of 12 symbols
moves acc by 12 x 80 x 65,536 = 62,914,560, which is 3.75 turns.

FFT
~~~

The FFT is a 64-point radix-2\ :sup:`2` decimation-in-frequency pipeline that
takes two samples per cycle. Any structure that gives exactly these values is
correct. The reference model runs this on the 64 derotated samples x[0..63]::

    for (M, Q) in [(64, 16), (16, 4), (4, 1)]:
        for base in 0, M, 2M, ... below 64:
            for n in 0 .. Q-1:
                a0, a1, a2, a3 = x[base+n], x[base+n+Q], x[base+n+2Q], x[base+n+3Q]
                t0 = a0 + a2
                t2 = a0 - a2
                t1 = a1 + a3
                t3 = -j * (a1 - a3)              # (re, im) becomes (im, -re)
                y = [t0 + t1, t0 - t1, t2 + t3, t2 - t3]
                y = [((v.re + 1) >>> 1, (v.im + 1) >>> 1) for v in y]
                for r in 0 .. 3:
                    if M > 4:
                        y[r] = twiddle(y[r], n * [0, 2, 1, 3][r], M)
                    x[base + n + r*Q] = y[r]
    X[k] = sat12(x[bitrev6(k)])

    twiddle(v, e, M):
        WR = round_half_away( 1024 * cos(2 pi e / M))
        WI = round_half_away(-1024 * sin(2 pi e / M))
        return ((v.re*WR - v.im*WI + 512) >>> 10, (v.re*WI + v.im*WR + 512) >>> 10)

Every butterfly output is halved with rounding half up, before the twiddle.
``sat12`` clamps each part to [-2048, 2047]. A subcarrier is 24 bits, I in
bits 11:0 and Q in bits 23:12.

The pipeline runs on valid input, and when its input is idle it flushes the
second halves it holds, so a symbol leaves without waiting for the next one.
Output cycle c = 0 to 31 of a symbol carries the in-place positions 2c and
2c + 1, which are the bins bitrev5(c) and bitrev5(c) + 32. In frequency order
(subcarrier f = (bin + 32) mod 64) the two are:

* ``sc_data[23:0]``: subcarrier f\ :sub:`A` = bitrev5(c), in the lower half of
  the band;
* ``sc_data[47:24]``: subcarrier f\ :sub:`B` = bitrev5(c) + 32, in the upper
  half.

The two subcarriers of one cycle always fall in different halves, which is
what lets the top write them into the band's two SRAMs without a reorder
buffer.

Pilots and frequency estimator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pilots are the subcarriers f = 8, 24, 40 and 56 with signs +1, +1, -1 and
+1. The transmitter must send them as real values (sign times one level),
because the joint loop turns their sum onto the real axis. The estimator and
the sampling-phase detector are specified for pilots at twice the amplitude
of a data subcarrier (2 sqrt 2 against QPSK points at 1 + j), which every
testbench case uses. A weaker pilot serves as well, with more jitter on f and
a detector that needs a larger offset to decide. They leave the FFT
in output cycles 2 (f = 8 and 40) and 3 (f = 24 and 56). The pilot sum P is
the signed sum of the four, 14-bit signed in I and Q. ``pilot_valid`` pulses
once per symbol with P. The last pilot product of a symbol is formed in the
cycle in which output beat 3 is accumulated, and the phase loop count starts
there.

The band estimates its frequency offset from P(n) and P(n-1) for every symbol
n whose predecessor n - 1 it started in the same sync period::

    DI    = PI(n) * PI(n-1) + PQ(n) * PQ(n-1)
    DQ    = PQ(n) * PI(n-1) - PI(n) * PQ(n-1)
    theta = signed16(cordic_angle(DI >>> 12, DQ >>> 12) + c(n) - c(n-1))
    delta = sign_extend_24(theta) >>> cfg_freq_shift

Here c(n) is the common correction applied to symbol n at its derotator start.
The pilots turn back by every change of the common correction, so the
estimator adds that change again. Without it each band took every step of the
joint loop for a frequency error, and the two loops pulled against each other
(in the model's workload case c moved by about 1600 units a symbol against a
true drift of 104).

Symbol 0 of a sync period gives no estimate, and neither does the first
symbol after a valid gap. A pass marks the band's next symbol start, and the
pilot sum of that symbol starts the pilot history afresh. A pair across the
gap would take the residual drift of the lost symbols for a frequency error.
The pilot sum of the last symbol before the gap leaves the FFT after the
first pass, and it still pairs with its own predecessor.

If ``cfg_freq_track`` is set, delta is written with its valid bit into entry
(n + 3) mod 4 of the frequency table. A passed symbol takes its entry and
adds it to f like a start, so the estimates made before a gap are applied on
the symbols that they were meant for. The passed symbols and the first
symbol after the gap write no entry, so the symbols three later keep the f
that they find. Since the pilots lie within 8191 of 0,
DI and DQ shifted by 12 stay within 16-bit range. At the usual pilot level
they are only about 440 in magnitude, and there the CORDIC's angle can be off
by up to 111 units of 2\ :sup:`-16` turn (reference model self-check, radius
300 to 600), so one estimate is coarse.

CORDIC
~~~~~~

One module, ``cordic_angle``, serves the band's estimator and the top's joint
estimator. It takes 16-bit signed X and Y and returns a 16-bit angle with
2\ :sup:`16` = one turn. Internal values need at least 19 bits. Both updates
of one iteration use the old X and Y::

    z = 0
    if X < 0:  X, Y, z = -X, -Y, 32768
    for i in 0 .. 13:
        if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + ATAN[i]
        else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - ATAN[i]
    result = z mod 2^16, read as signed
    ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

The joint loop's copy is fully pipelined, takes a new input every cycle, and
its registered result is valid exactly ``CORDIC_LATENCY`` (8) edges after the
edge that samples its input: one stage for the half-plane turn and seven
stages of two iterations each. Three iterations to a stage took 1,167 ps at SS
in a trial synthesis, against the 700 ps stage budget (run record "Joint-loop
CORDIC pipelining"). The band's frequency estimator needs one angle a symbol
at most, so it uses an iterative copy that does one iteration a cycle and
gives the same result after 15 cycles.

Sampling-phase detector and phase steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector follows the dynamic sampling-timing controller described in
"Power Reduction with Dynamic Sampling and All-Digital I/Q-Mismatch
Calibration for a MB-OFDM UWB Baseband Transceiver" (section 2 and Fig. 4). A
real-valued metric is accumulated over a window of symbols, a forced decision
is taken on overflow or underflow, and every step reaches the converter
between symbols, so that each symbol is sampled at one phase.

The reference runs its difference metric on preamble symbols, whose
statistics repeat at the sample rate. The band carries no such symbols, and the samples
of an OFDM symbol with data on every subcarrier have the same statistics at
every sampling phase, so a metric from sample differences would average to
zero. We take the metric from the pilots instead. When the converter samples
t samples late, subcarrier f turns by 2 pi (f - 32) t / 64, so two pilots 16
subcarriers apart differ by pi t / 2, while the common phase and the carrier
offset cancel in their product. For each symbol in SYNC, on the subcarriers
X\ :sub:`f` that leave the FFT (the pilots come in output cycles 2 and 3)::

    E = Im(X24 * conj(X8 + X40)) - Im(X56 * conj(X40))      Im(a * conj(b)) = aQ * bI - aI * bQ
    e = E >>> 7

E is the sum over the pilot pairs (8, 24), (24, 40) and (40, 56) of
Im(X\ :sub:`high` conj(X\ :sub:`low`)) times the two pilot signs. For pilots of
magnitude p it is 3 p\ :sup:`2` sin(pi t / 2), so it rises with t for
\|t\| up to one sample and keeps the sign of t up to two samples. A band
sampled late has E > 0 and is stepped forward, which makes its converter
sample earlier.

The shift by 7 is set by the pilot level. At the usual level a pilot leaves
the FFT at about 335, so e is about 2630 sin(pi t / 2): 513 for 1/8 sample and
1044 for 0.26 sample. With the reset window of 4 and threshold of 0x0400 a
window decides when \|t\| exceeds about 1/16 sample, half of a converter step
of 1/8 sample, so a converter at the right phase is left alone and one a step
off is brought back within a window. \|E\| stays below 2\ :sup:`25`, so e
takes 19 bits and the trial sum A + e below is formed wide enough that it
never wraps.

The 16-bit signed accumulator A takes e once per symbol. If A + e would exceed
32767 the detector decides forward at once, and if it would fall below -32768
it decides backward. A forced decision clears A and restarts the window.
Otherwise A becomes A + e, and after ``cfg_spd_window`` symbols the detector
decides forward if A exceeds the threshold, backward if A is below minus the
threshold, and nothing otherwise. A is then cleared and a new window starts.

The decision on a symbol is taken 27 cycles after the pop of its last kept
word, because output cycle 3 leaves the FFT 22 cycles after that pop and the
products, their sum, the scaling and the trial add take five more. It is then
pending from that cycle until it is issued, and a pop in that cycle or later
can issue it. The issuing pop is of word position
q = (``SYMBOL_WORDS`` - ``cfg_step_lead``) mod ``SYMBOL_WORDS``
(q = 0 is the first prefix word) in a symbol that is not marked "after gap",
and only once ``SYMBOL_WORDS`` words have been popped in sync since the pop
that issued the last step. For a kept word, the pop is the cycle in which its
first two samples are taken. The partition's ``adc_step_fwd`` or
``adc_step_bwd`` pin rises three cycles after that pop and stays high for
``STEP_PULSE`` (4) cycles, and ``stat_step`` pulses once. A new decision
while one is pending replaces it, and a loss of sync clears it and lets the
next issue come at any distance from the last one.

At the nominal rate word position q of the next symbol is popped 2q + 2
cycles after the last kept word, so a decision is issued in the next symbol
for q of 13 or more (``cfg_step_lead`` up to 7) and one symbol later
otherwise. With a fixed lead the issues are therefore a whole symbol apart.
With words queued in the FIFO the prefix words are popped one a cycle, word q
(q of 4 or more) comes 2q - 2 cycles after the last kept word, and the next
symbol issues only for q of 15 or more (``cfg_step_lead`` up to the reset
value of 5).
The word count matters when ``STEP_LEAD`` is written to a larger value, which
moves q earlier. With a decision every symbol and the lead changed from 3
(q = 17) to 6 (q = 14), the step after the one at word 17 of symbol m is
issued at word 14 of symbol m + 2, because word 14 of symbol m + 1 is only 17
words after it. The pulses of a band are therefore at least one symbol of
popped words, and at least 36 cycles, apart.

The same write can bring an issue word onto the cycle of the next decision.
With the lead changed from 3 to 7 (q = 13) after a step at word 17 of symbol
m, the decision of m is blocked at word 13 of m + 1, which is only 16 words
after the step. The decision of m + 1 is taken at t\ :sub:`0` + 27, where
t\ :sub:`0` is the pop of its last kept word, and replaces it. Word 13 of m +
2 is popped at t\ :sub:`0` + 28, or at t\ :sub:`0` + 27 with one word
queued, and in both cases it issues the decision of m + 1. The decision of m
is never issued, so one step follows.

A window of 0 turns the detector off. It holds A and the count of symbols at
0, and a symbol's metric is taken only if the window is nonzero both in the
cycle of its decision and in the cycle before, so a write of 0 that meets an
update makes no step. A window of 0 in some cycle also drops a pending
decision, so neither the pop of that cycle nor a later one issues it. For
example, with a lead of 5 a decision taken at t\ :sub:`0` + 27 waits for
word 15 of the next symbol at t\ :sub:`0` + 32, and a window of 0 in any
cycle from t\ :sub:`0` + 26 to t\ :sub:`0` + 32 leaves that symbol without
a step. A new nonzero window applies to the symbols already counted, so a
window no longer than that count ends at the next symbol.

The lead is set so that the step reaches the converter in the middle of the
next prefix. Let T\ :sub:`in` be the core cycles from the moment the
converter samples a word to the read side's pop of it, and T\ :sub:`out` the
cycles from the issue to the converter's first sample at the new phase. At the
nominal rate a word takes two core cycles, the middle of the next prefix lies
SYMBOL_WORDS + CP_WORDS/2 words after the start of the current symbol, and so::

    2q + Tin + Tout = 2 * (SYMBOL_WORDS + CP_WORDS/2)
    cfg_step_lead   = (Tin + Tout) / 2 - CP_WORDS / 2          (in words)

The reset value of 5 suits T\ :sub:`in` + T\ :sub:`out` = 14 cycles at 64
points. A step lands inside the prefix as long as the lead is within
CP_WORDS/2 words of this value, which is 2 words at 64 points and 1 word at
32. This rests on the FIFO running close to empty, which holds in the steady
state because the read side is faster than the converter.

Top
---

Symbol groups
~~~~~~~~~~~~~

Symbols are matched across bands by time, not by count, because a band can
lose a symbol to a valid gap or a reset. The top watches each band's
``sc_sym_start`` at its input registers.

* A group opens at a band's symbol start when no admission window is open. Its
  window is the ``ADMIT_WINDOW`` (18) cycles from that start, opening cycle
  included.
* A start of another band inside the window joins the group, one start per
  band per group. Starts of several bands in one cycle all join the same
  group. A start outside every open window opens a new group.
* A group is admitted only if slot g mod 8 is FREE and g - r < 8, where g is
  the group counter and r the reader's pointer (see "SRAM map and output
  order"). The second condition keeps a new group off the slot of a
  discarded group that the reader has not yet stepped over. The group then
  takes that slot and g increments. Otherwise the group is refused:
  ``REFUSED_COUNT`` increments, its symbols are not written and g does not
  move.
* An admitted slot goes FREE, WRITING (at admission), COMPLETE (when four
  bands are members and each has written its 32 beats), and FREE again once
  it has been read.
* A WRITING slot is discarded (set FREE, ``DISCARD_COUNT`` increments) when
  its window closes with fewer than four members, with a member that is not
  aligned while another band is, or while the active set is empty (see
  "Joint phase loop"), or when a member's symbol is incomplete. A member that
  is not aligned carries another phase than the aligned bands, so its symbol
  would turn its lane of the aligned symbol. A member's symbol is incomplete
  when its next ``sc_sym_start``
  or a fall of its ``stat_sync`` comes before its 32nd beat, or when its 32nd
  beat is not in the top's input register by cycle s + 59, where s is the
  cycle in which its ``sc_sym_start`` is there (``COMPLETE_TIMEOUT``, 60). The
  group is then discarded at s + 60.

With eight slots no group is refused at these sizes. Groups open at least 18
cycles apart, the reader frees a slot every 32 cycles and waits on a WRITING
slot for at most 18 + 60 cycles, so about five groups at most are outstanding.
The refusal is kept as a guard, so ``REFUSED_COUNT`` is not expected to
count.

Since a band's starts are at least 36 cycles apart, one band can never start
twice inside one window.

The skew limit is 16 cycles, ``SKEW_LIMIT``. Bands whose starts lie within 16
cycles of each other always form complete groups. The window is two cycles
longer, one for the synchronizer uncertainty between two bands and one
because the opening cycle counts. Starts that belong to different symbols lie
at least 36 - 17 = 19 cycles apart, so they never share a window.

A skew from 18 to 22 cycles leaves the late band's start outside the window.
It opens a window of its own, which closes before the other bands' next
starts arrive 40 - 22 = 18 or more cycles later, so both groups are discarded
and counted. Beyond 22 cycles a late band cannot be told from a band that
leads the next symbol by 40 cycles less its skew, and the block pairs it with
that symbol. The converter ports must therefore stay within the skew limit
(see the integration notes).

A band that loses sync stops starting symbols, so the groups that miss it are
discarded. It rejoins with its first symbol start after it has found its
timing again, and its groups are discarded until it is aligned (see "Joint
phase loop" and, for the symbols, the ports and registers document). The rejoin lands in the other bands' window when its skew
against them plus the remaining lag of its symbol 0 is within ``SKEW_LIMIT``.
The queue from the wait for p has drained before symbol 0 (see
"Acquisition"), so the remaining lag is 0 and the bound is the same as for a
band in sync. A band at the skew limit therefore rejoins the group of its
first symbol. Only a backlog left by a FIFO overflow can add a lag.

SRAM map and output order
~~~~~~~~~~~~~~~~~~~~~~~~~

Band b owns two ``sram_1r1w_128x64`` buffers, macro A (subcarriers 0 to 31 of
the band, in frequency order) and macro B (subcarriers 32 to 63). Each word
holds two adjacent subcarriers in bits 47:0. Bits 63:48 are never written.
The address is {slot[2:0], word[3:0]}, so each band holds eight symbols.

A member writes its 32 beats as they arrive. Beat c, counted in ``sc_valid``
beats from the band's ``sc_sym_start``, writes both of the band's macros at
word bitrev5(c) >> 1 of the group's slot. Bit 0 of bitrev5(c) selects the
half through the write mask (0 for bits 23:0, 1 for bits 47:24).
``sc_data[23:0]`` goes to macro A and ``sc_data[47:24]`` to macro B.

.. list-table:: Buffer map of one band and one slot
   :header-rows: 1
   :widths: 14 20 33 33

   * - Macro
     - Word
     - Bits 23:0
     - Bits 47:24
   * - A
     - w = 0 to 15
     - subcarrier 2w
     - subcarrier 2w + 1
   * - B
     - w = 0 to 15
     - subcarrier 32 + 2w
     - subcarrier 33 + 2w

The reader follows the group counter with its own pointer r. If slot r mod 8
is COMPLETE, it reads the slot in 32 consecutive beats j = 0 to 31, with one
common read counter {slot[2:0], half, word[3:0]} for all eight macros, where
half = j[4] and word = j[3:0]. Half 0 reads the four A macros and half 1 the
four B macros. The slot then becomes FREE and r increments. If group r was
discarded (its slot is FREE while r < g), r increments without a read. If the
slot is still WRITING, the reader waits. The read counter and the all-bands
ready flag are registered, so the common read address is a one-cycle path.

Each macro's read data is captured at the top in the cycle it arrives. The A
or B select comes after the capture registers, then guard recovery, then the
output register. A symbol leaves as 32 consecutive beats with ``dm_valid``
high and ``dm_sym_start`` on beat 0. Beat j carries subcarriers 2j (bits
48b+23:48b) and 2j + 1 (bits 48b+47:48b+24) of band b in lane b of
``dm_data``.

A slot is written only while it is WRITING and read only while it is
COMPLETE, so a word is never read and written in the same cycle.

Guard recovery
~~~~~~~~~~~~~~

Six 8-bit unsigned gains, with 64 as unity, restore the subcarriers next to
the three inner band edges. ``GAIN_UPb`` scales subcarriers 62 and 63 of band b
(b = 0 to 2, beat 31) and ``GAIN_LOb`` scales subcarriers 0 and 1 of band b
(b = 1 to 3, beat 0). For a scaled subcarrier, each of I and Q becomes
sat12((v * gain + 32) >>> 6). All other subcarriers pass unchanged.

Joint phase loop
~~~~~~~~~~~~~~~~

The joint estimator removes the phase that all four bands share. It keeps an
active set, the bands whose pilot sums enter the joint sum, which is empty
after reset. It also keeps a phase offset for each band, 16 bits and 0 after a
core reset and while the band's ``stat_sync`` is low, and every correction
that it sends to a band is c plus that band's offset, in 16 bits with wrap.
The offsets let a band whose NCO started at another sample than the others'
carry the same carrier phase as they do, and they follow a band whose phase
drifts away from the others' while its frequency estimate settles.

* The estimate for an admitted group g sums over the active set as it stood
  when g's window opened, less any band whose ``stat_sync`` has fallen since.
  It is formed once each of these bands has joined g and delivered its pilot
  sum for that symbol. Then S = sum of P\ :sub:`b` over these bands (16-bit
  signed), theta = cordic_angle(S.I, S.Q) and c = c + (theta >>> ``MU_SHIFT``),
  in 16 bits with wrap.
* The new c goes to every member of g, active or joining, with
  ``phase_slot`` = (``sc_sym_num`` of that band + 3) mod 4. A member that
  joins g after the new c has been sent receives it at its join. Every other
  band in sync whose numbering is known receives it in the same cycle as the
  members, for its own number of g's symbol + 3. A band that misses groups in
  a valid gap therefore carries the same c as the other bands on every symbol.
* The top keeps each band's numbering as an offset d from a reference
  numbering, so that the band's number of a symbol is the reference number
  plus d, mod 4. Because a band in sync numbers its symbols by time (see
  "Symbol timing in sync"), d holds until its ``stat_sync`` falls, and the
  numbering is forgotten then. When an admitted group's window closes with a
  member whose numbering is known, every member takes d from the lowest such
  member. When it closes with none and the active set is empty, its members
  take their own numbers as the reference (d = ``sc_sym_num`` of that window)
  and every other band's numbering is forgotten. Every active band's
  numbering is known, and the estimate takes the reference number of g from
  its lowest active member.
* When g's window closes, an active band that has not joined g leaves the
  active set, and no estimate is made for g. A band whose ``stat_sync`` falls
  leaves the active set at once.
* A joining band carries another c than the active bands until the first
  correction that it receives takes effect. Every band in sync outside the
  active set is joining in this sense, and a correction counts whether it
  came as a member or not. A joining band that misses a window which an
  active band joined waits for a new first correction.
* A band is aligned from its entry into the active set until its
  ``stat_sync`` falls, a check finds it off (see below), or an empty active
  set refills without it. When the first correction that an aligned joining band
  receives is for its symbol n + 3, the band enters the active set as the
  window of its symbol n + 2 closes, so its pilot sums enter the joint sum
  from symbol n + 3 on. This is how a band that stays in sync through a valid
  gap comes back.
* A band that joins after an acquisition is not aligned. Its NCO accumulator
  was cleared when it entered ``ACQUIRE`` (see "Acquisition"), so even with
  the loop's c its subcarriers are turned by the carrier's turn between its
  first accepted sample and the other bands'. The top measures that turn.
  When the window of its symbol n + 2 closes, the band starts to be measured,
  and from symbol n + 3 on it carries c plus its old offset, as the active
  bands carry c. Its pilot sum of the next group that it joins is taken,
  and once that group's estimate has been formed the CORDIC turns it into an
  angle a. The band's offset then grows by e = a - theta, theta being the
  angle of that group's joint sum, in 16 bits with wrap. The band next waits
  for the first correction that leaves after the new offset, for its symbol
  m + 3. If e was within ``ALIGN_LIMIT`` (512, about 2.8 degrees) either
  way, or if e and the band's previous e are both within ``CHECK_LIMIT``
  (2048, 11.25 degrees) and their sum is within twice ``ALIGN_LIMIT``, the
  band enters
  the active set as the window of its symbol m + 2 closes and is aligned from
  then on. Otherwise it is measured again at that close. Since the offset
  takes each e whole, e holds the noise of two pilot angles, this one's and
  the previous one's with the opposite sign, and in the sum of two successive
  e the noise of the measurement between them cancels. The bound on each e
  keeps two results near half a turn, such as -177.8 and +178.7 degrees,
  from cancelling as well. A band whose
  frequency estimate is still settling is therefore held out while it turns
  by more than the limit from one measurement to the next, or on average
  over two, and the checks below follow the drift that remains after it
  enters. Noise on the converters only delays an entry: in the reference
  model, with noise 10 dB below the signal on every sample, the four bands
  were aligned 3 to 15 groups later than at 20 dB.
* While no band is measuring, each group that the top takes as its current
  estimate checks one band: band 1 for the first such group after a core
  reset, then bands 2, 3, 0 and so on, one step for each group. If that band
  is in the group's estimate, its pilot sum is held and turned into an angle
  a as a measuring band's is, and its offset grows by e = a - theta in the
  same way. A check whose e is outside ``CHECK_LIMIT`` either way is a miss.
  When two checks of a band in a row are misses on the same side (e of the
  same sign), or one check finds e outside ``FAR_LIMIT`` (8192, 45 degrees,
  where QPSK decisions fail), the band leaves the active set and is no
  longer aligned at the first group open after that result, and it is
  measured again as a joining band. A check within the limit, the band's
  entry into the active set or its leaving, a refill of an empty set and a
  fall of its ``stat_sync`` clear its miss. That open comes after the checked
  group's window has closed, so the checked group is released or discarded
  as if the check had not been made, and the group that opens is discarded.
  With k active bands of equal pilot power the joint sum holds the checked
  band's own pilot, so e is (k - 1)/k of its turn from the others, and the
  offset takes that part of the turn every four groups. A band that turns by
  r between two of its checks therefore stays within about r k/(k - 1) of
  the others, and one that turns by more than the limit in each of two such
  intervals leaves. With one active band e is 0.
* The offset takes a check's whole e, so that it follows a band whose
  estimate still settles. In ``one_carrier`` such a band turns by up to 2.9
  degrees between its checks, and with an offset that took a quarter of e
  the lanes of its released symbols spread by 8.5 degrees, against the 6
  that the run allows. The noise of that check then stays in the offset and
  comes back in the next e with the opposite sign, so noise makes misses on
  opposite sides and a real turn makes them on one side. At 20 dB signal to
  noise per sample e has about 1.3 degrees rms and at 10 dB about 4.3, and
  the noise alone does not take an aligned band out. At 7 dB e has about 6
  degrees rms, and two misses on one side took a band out about once in
  6,000 symbols in the reference model.
* The top holds one measuring band's pilot sum at a time: the first measuring
  member of the group to deliver, the lowest if two deliver in one cycle. It
  goes into the CORDIC in the cycle after it is held or after the estimate is
  formed, whichever is later. A measuring member that delivers while a pilot
  sum is held, up to the cycle in which it goes in, waits for a later group,
  and one that delivers after that is measured as well.
* A pilot sum counts only for the group that the top took as its current
  estimate when that group's window opened, and only from the symbol with
  which the band joined it. The symbol at whose window close a measurement
  starts, which still carried the old c, never counts. A group whose
  estimate is dropped measures no band.
* A measuring band stays measuring through a window that it misses in a
  valid gap, since it goes on carrying c plus its offset. A fall of its
  ``stat_sync`` or a refill of an empty active set ends a measurement early,
  and a result that arrives after that is dropped.
* A window that no active band joined leaves the active set as it was. This
  is the case of a rejoining band that opens a group alone. While the active
  set is empty, the lowest member of a window that is in sync becomes the
  active set when the window closes, and it alone is aligned. Its NCO is the
  new reference. Every other band, whether it was aligned before or not, now
  joins as after an acquisition and is measured against that band, pending
  measurements end, and the group is discarded. The members of such a window
  need not have acquired together: a converter may start up to 19 words
  after the others and still reach the same first symbol, and a refill after
  every band has dropped out takes bands from acquisitions that began at
  other samples.
* No estimate is made for a group that opens while the active set is empty,
  nor for a refused group, which leaves the active set as it was. The group
  whose close refills an empty set is one of the former, so the first
  estimate after it is for the next admitted group.
* A band that enters the active set as g's window closes is not in g's sum,
  even when an active member delivers after the close. For example, with a
  joining band at offset 5 of the window of its symbol n + 2 and an active
  band at offset 16, the active band's pilot sum reaches the top after the
  window has closed at offset 17. The joining band is active by then, but its
  P(n + 2) was derotated with its old c and stays out of the sum.
* A group that opens while the estimate of an earlier group still waits for
  pilot sums gets no estimate. A waiting estimate is dropped when one of its
  members starts its next symbol.
* c and the offsets are 0 after a core reset, and a band's offset is also
  held at 0 while its ``stat_sync`` is low, because its next acquisition
  clears the accumulator that the offset belonged to. Nothing else clears c.
  When every band has dropped out and acquired again, the next estimate adds
  to the old c.

``MU_SHIFT`` must be at least 1. Because a correction takes effect three
symbols after the symbol that it was measured on, the residual phase follows
x(n) = x(n-1) - mu x(n-3), which is stable only for mu below 0.62. A shift of
1 gives a pole radius of 0.94 and the reset value of 2 gives 0.77, the fastest
settling.

Loop count
^^^^^^^^^^

The loop is counted from E0, the edge at which a band's pilot accumulator
takes output beat 3, that is the end of the cycle that forms the last pilot
product. For a group the count starts at the last active member to deliver.
The limit is ``LOOP_LIMIT``, 16 edges, to the correction held in every
member's table.

.. list-table:: Joint phase loop by stage
   :header-rows: 1
   :widths: 16 20 64

   * - Edge
     - Level
     - Register
   * - E0
     - band
     - pilot accumulator takes beat 3
   * - E0 + 1
     - band
     - ``pilot_valid`` and pilot sum out of the band's back end
       (``PILOT_LATENCY``)
   * - E0 + 2
     - band
     - partition output pin register
   * - E0 + 3
     - top
     - top input register
   * - E0 + 4
     - top
     - joint sum, which is the CORDIC's input register
   * - E0 + 12
     - top
     - CORDIC result (``CORDIC_LATENCY`` of 8)
   * - E0 + 13
     - top
     - loop filter, new c
   * - E0 + 14
     - top
     - top output register (``phase_valid``, ``phase_slot``,
       ``phase_value``)
   * - E0 + 15
     - band
     - partition input pin register
   * - E0 + 16
     - band
     - correction table write

That is 16 edges, exactly the limit. The loop crosses the hierarchy
twice, and both crossings are flop to flop because every partition pin is
registered. RTL assertions check the fixed latency of each level and that
their sum is at most ``LOOP_LIMIT``.

Why corrections apply at symbol n + 3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A correction must take effect at a symbol start, or one symbol would carry
two phases, and on the same symbol in every band, or the four bands of one
aligned symbol would disagree. The bands start their
symbols at different times, so "the next symbol start" is a different symbol
in different bands. We therefore number the symbols. A correction measured on
the group that holds symbol n of a band is written into entry (n + 3) mod 4 of
that band's table and applied at that band's start of symbol n + 3. Each band
uses its own symbol count, but all members of one group hold the same symbol,
and the count passes the symbols that a valid gap takes out (see "Symbol
timing in sync"), so n + 3 is the same symbol in every band.

Three is the smallest lead that always works. Let D be the cycles from the pop
of a symbol's first prefix word to its last pilot product in the same band,
with any input bubbles. The latest member starts at most 17 cycles after the
earliest one (the window), and a band can start a symbol every 36 cycles when
its FIFO holds a backlog. The correction must be in the table before the
earliest member starts symbol n + K::

    17 + D + 16 < 36 K

D is at least the 36 cycles of the symbol, the FFT pipeline and three output
beats. K = 2 would need D below 39, which leaves the FFT almost no pipeline.
With K = 3 the band pipeline must keep D at most 74 cycles at 64 points (at
32 points, 8 + D + 16 < 54 gives 29 cycles). In the RTL, D is 60 cycles
without input bubbles: 8 for the four prefix words, which arrive one every two
cycles, 49 from the pop of the first kept word to output beat 0, and 3 more to
beat 3 (measured in the partition bench). The band's own frequency correction
involves no other band. It reaches the frequency table 26 cycles after the
pilot sum leaves the back end at E0 + 1, so it needs only D + 27 < 108, which
any D within the bound above meets. At most three corrections are pending at
a time, so four table entries are enough, and an entry is always written
after it was last read and before it is read again.

As an example we take band 0 starting symbols at cycles 0, 40, 80 and 120 and
band 3, skewed by 16 cycles, at 16, 56, 96 and 136. That is the skew limit, so
both starts of each symbol fall in one window and every group is complete.
Band 3 is the last member to deliver, so the correction from symbol 0 is
held in both bands' tables at 16 + D + 16 = 92 cycles (D = 60).

.. list-table:: The correction from symbol 0, held at cycle 92, band 3 skewed by 16 cycles
   :header-rows: 1
   :widths: 28 18 18 36

   * - Rule
     - Band 0
     - Band 3
     - Result
   * - next symbol start
     - symbol 3 (cycle 120)
     - symbol 2 (cycle 96)
     - two phases inside one aligned symbol
   * - symbol n + 3
     - symbol 3 (cycle 120)
     - symbol 3 (cycle 136)
     - one phase per aligned symbol

With the n + 3 rule any arrival before cycle 120 gives the same result.

Beyond the skew limit, with band 3 at 19 cycles for example, band 3 opens a
window of its own at every symbol, and both groups of each symbol are
discarded and counted. After reset the window of bands 0 to 2 closes first
and makes them the active set, and each window that band 3 opens alone leaves
the set as it was, so the estimates go on with bands 0 to 2. Band 3 never
shares a window with them, so the top does not know its numbering, and it
receives no correction. The case ``skew_over`` (band 3 at 20 cycles) runs
this.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 22 12 22 22

   * - Clock
     - Source port
     - Period
     - Levels
     - Mode
   * - ``core_clk``
     - ``core_clk``, west
     - 0.941 ns
     - top and partition
     - func
   * - ``smp_clk0`` to ``smp_clk3``
     - south, ``smp_clk`` at the partition
     - 1.882 ns
     - top and partition
     - func
   * - ``ring_clk``
     - ``ring_clk``, west
     - 10 ns
     - top
     - func
   * - ``scan_clk``
     - ``scan_clk``, west and a partition pin
     - 10 ns
     - top and partition
     - shift

The functional clocks are asynchronous to each other. Uncertainty is 28 ps for
setup and 8 ps for hold on every clock. The two modes are func (``test_mode``
0, ``scan_en`` 0) and shift (``test_mode`` 1, ``scan_en`` 1, every register
on ``scan_clk``).

Every level selects ``scan_clk`` for each of its own functional clocks with a
``clock_mux`` at the clock's entry (the output is ``scan_clk`` when
``test_mode`` is 1). The top muxes ``core_clk``, whose output also feeds the
partitions' ``core_clk`` pins, and ``ring_clk``. The partition muxes its
``core_clk`` and ``smp_clk``, which is why it has its own ``scan_clk`` and
``test_mode`` pins.

Clock gating is inferred for each register bank of 16 or more flops with one
enable (FIFO words, correlator delay line, slot tables, capture registers,
register file) and goes through the ``clock_gate`` wrapper, an ICG whose test
enable is ``scan_en``. The bank's flops then have no enable mux.

All logic uses synchronous active-low resets, because the kit has no scan flop
with an asynchronous reset. The reset synchronizers (``reset_sync``, two
asynchronous-reset flops) are the only exceptions. They stay out of the scan
chains and pass their input straight through when ``test_mode`` is 1.

* ``core_rst_n`` is synchronized once at the top. The synchronized reset
  drives each partition's ``core_rst_n`` pin, where it is registered once
  more, and the top's own core logic uses a copy delayed by one register. The
  whole core domain therefore leaves reset on the same cycle, apart from the
  FIFO read sides, which leave it three cycles later. A core reset of one or
  two cycles then has reached each FIFO write side before its read side
  resumes. Such a reset is shorter than some pipelines that it empties, the
  joint loop's CORDIC among them, so an RTL assertion that looks back over
  several cycles applies only where its reset was high in every one of them.
* ``smp_rst_n`` of a band is synchronized inside its partition. Each side of
  the input FIFO also gets the other side's reset through a reset synchronizer,
  so both pointers are held while either side is in reset. The read side is
  released first, and the write side only once the read side's release has
  reached the ``smp_clk`` domain.
* ``ring_rst_n`` is synchronized in the ring logic.

What each reset does on its own, and what the ports accept when it ends, is
given in "Jaconet-OFDMRX ports and registers", section "Resets".

Scan uses ten chains at the top: chain 0 for the top's core registers, chain
1 for its ring registers, and chains 2 + 2b and 3 + 2b for the core and
``smp_clk`` registers of band b. The RTL has the scan ports with ``scan_out``
tied to 0, and the flow swaps in scan flops and stitches the chains. No chain
ends on a synchronizer's first stage.

Floorplan
---------

The outline is a rectangle of 342.144 by 267.300 um (91,455 um\ :sup:`2`),
fixed at RTL freeze and never grown. It was planned at about 230 by 180 um
and follows from the trial netlist's cell counts (see Partition and die
below). The floorplan stage takes the die from this outline and stops if the
partitions and the top's cells would need more. The four partitions form a
2 x 2 block in the west, all in the same orientation: band 0 and band 1 along
the south edge, band 2 above band 0 and band 3 above band 1. Inside each
partition the data flows north, from the FIFO at its south edge through prefix
removal, the derotator and the FFT to pilot extraction at its north edge.

The south-east corner is kept out for the converters' sampling-clock PLL. The
keep-out is a quarter of the die width by a third of its height (about 58 by
60 um), with placement and routing blockages on M1 to M7. The top's own region
is the column east of the partitions, above the keep-out.

The eight SRAMs stand in that column directly above the keep-out as four
mirrored pairs, one pair per band. One macro of each pair is flipped in x, so
the pin edges of the pair face one shared channel that holds the pair's write
registers and read capture registers. The pairs of band 0 and band 1 form the
lower row, near the channel that brings those bands' buses, and the pairs of
band 2 and band 3 the upper row. The read sequencer sits in the middle of the
four pairs. Guard recovery and the output registers sit between the SRAMs and
the north edge under the demapper pins. The clock muxes, reset synchronizers
and test control sit at the west end of the channel between the partition
rows, beside the west pins. The register ring sits in the top column, since
its 4 ns budgets leave plenty of time for the wire from the west pins. Joint
phase estimation sits where placement shows the shortest round trip to the
four partitions.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Pins
     - Placement
   * - south
     - ``adc*_data``, ``adc*_valid``, ``smp_clk*``, ``smp_rst_n*``,
       ``adc*_step_fwd``, ``adc*_step_bwd``
     - bands 0 and 2 under band 0, bands 1 and 3 under band 1, each port's
       data beside its forwarded clock
   * - north
     - ``dm_data``, ``dm_valid``, ``dm_sym_start``
     - over the top column
   * - west
     - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``, ``test_mode``
     - at the channel between the partition rows
   * - partition south
     - converter side (``adc_*``, ``smp_clk``, ``smp_rst_n``)
     - under the FIFO
   * - partition north
     - core side (``core_*``, ``sc_*``, ``pilot_*``, ``phase_*``, ``cfg_*``,
       ``stat_*``, scan)
     - over pilot extraction

The converter ports of bands 2 and 3 run north on M7 over band 0 and band 1
to the channel between the rows, data and forwarded clock side by side so that
they stay matched. The core-side buses of bands 0 and 1 run east to the top
column along the channel between the rows, and those of bands 2 and 3 along a
strip under the north edge. Both are plain channels of at most 12 um.

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Layers
   * - partition
     - signals on M1 to M6, M7 left free for the top
   * - top
     - signals on M1 to M7 (M7 vertical over the partitions)
   * - power
     - M8 and M9 only
   * - keep-out
     - no cells, no signal routing below M8

Clock tree and scheduled skew
-----------------------------

``core_clk`` enters at the west edge, passes the top's ``clock_mux`` and runs
as a balanced trunk along the channel between the partition rows. It taps the
top's registers, the SRAM clock pins and each partition's ``core_clk`` pin.
The SRAM clock pins hang on the register tree, not on a separate macro tree.
The four partition taps are balanced to one arrival, and the top's own
registers are balanced to the same total as the partitions' registers.

Each ``smp_clk`` runs from its south pin straight into its partition, with a
short tree for the FIFO write side. The capture registers sit on a short
branch next to the pins, because the input hold budget counts from the clock
at the pin.

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Budget
     - Note
   * - ``core_clk``, block pin to partition pin
     - 200 ps
     - nominal
   * - ``core_clk`` inside a partition
     - 250 ps
     - nominal
   * - ``core_clk`` insertion, nominal
     - 450 ps
     - top registers balanced to the same
   * - ``core_clk`` insertion with a late offset
     - 600 ps
     - specification limit
   * - ``core_clk`` skew across the hierarchy
     - 100 ps
     - scheduled offsets excluded
   * - ``smp_clk`` insertion inside its partition
     - 350 ps
     -
   * - ``smp_clk`` skew
     - 80 ps
     -
   * - scheduled offset from nominal
     - 150 ps
     - each offset
   * - routed arrival against its target
     - 15 ps
     - each offset

Scheduled offsets are used only where a path cannot close by logic. Each is
one row of the offset table, which gives its sinks by instance query, the
nominal target in ps and the reason. The offsets are built after the tree by
inserting delay on the leaf nets, and a project script reports the routed
arrival of every offset against its target. The values come from the trial
netlist placement run and are not fixed here.

.. list-table:: Planned offsets
   :header-rows: 1
   :widths: 34 12 54

   * - Sinks
     - Direction
     - Reason
   * - SRAM read clocks (``rclk``)
     - late
     - gives the common read address more of the cycle, paid for by the read
       data path, which captures beside the macro
   * - read counter and ready flag registers
     - early
     - the common read address path, ready flag to increment to eight macros
       in one cycle
   * - joint phase loop and NCO boundary registers
     - either
     - only if placed timing shows them short

The SRAM write clocks (``wclk``) stay on the write registers' branch. A late
``wclk`` would cost hold on the 136 write pins of each macro. A late offset is
kept within 600 ps less the routed nominal insertion, and a larger move is
made early instead. Every offset is charged against hold at the fast corner
and in shift, and the hold-buffer share (under 8% of the standard-cell area at
each level) is tracked after each run. The macro's own 50 ps input hold is in
that budget from the first placement.

Sizes and margins
-----------------

Partition and die
~~~~~~~~~~~~~~~~~

A placed cell in this kit averages 0.12 to 0.15 um\ :sup:`2`, since its
smallest cells are barred. A partition of 26,000 cells therefore needs 3,120
to 3,900 um\ :sup:`2` of cells, or 5,400 to 6,700 um\ :sup:`2` at 58%
utilization, which is a square of 73 to 82 um. We plan on about 78 um.

.. list-table:: Die outline
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - From
   * - height
     - about 180 um
     - two partition rows of 78 um, the channel between them and the strip
       under the north edge, 12 um each
   * - width
     - about 230 um
     - two partition columns of 78 um and a top column of about 70 um
   * - keep-out
     - about 58 x 60 um
     - a quarter of the width by a third of the height
   * - top column above the keep-out
     - about 70 x 120 um
     - eight macros of 8.36 x 33.6 um (2,250 um\ :sup:`2`) and most of the
       top's 17,000 cells (2,000 to 2,600 um\ :sup:`2` of cells)
   * - die area
     - about 0.04 mm\ :sup:`2`
     -

The trial netlist did not hold to these sizes. The partition synthesized to
59,998 cells and 7,848 um\ :sup:`2`, so at 58% utilization its core is 120.7 um
square (122.85 um with its halo), and the top's floorplan run derived a die of
342.144 by 267.300 um, about 0.091 mm\ :sup:`2`, with the keep-out at 85.5 by
89.1 um. That die is the outline fixed at RTL freeze. The plan's arrangement
is kept and only the sizes follow the cells. The cell count and the FFT size that would shrink it are discussed in the run
records (cell count and FFT size).

A mirrored pair is two macros of 8.36 um and their channel, about 23 um wide,
so two pairs side by side fit the column, and two rows of 33.6 um macros take
about 70 um of its height, which leaves room under the north edge for guard
recovery and the output registers.

Stage budget
~~~~~~~~~~~~

The RTL is pipelined for 700 ps of logic and wire per stage at SS. That comes
from the 941 ps period as follows, with the 5% on-chip variation applied to
the launch path.

.. list-table:: Stage budget at SS
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Worst
     - Best
     - Note
   * - period
     - 941
     - 941
     - ps
   * - uncertainty
     - -28
     - -28
     -
   * - clock to Q (SDFHx1, LVT or RVT)
     - -125
     - -94
     -
   * - setup
     - -33
     - -23
     -
   * - clock OCV
     - -40
     - -10
     -
   * - left for clock to Q and logic after 5% OCV
     - 800
     - 838
     - (941 - 101) / 1.05 and (941 - 61) / 1.05
   * - logic and wire
     - 675
     - 744
     -

The 700 ps target sits between the two, and the pipeline is adjusted until
placed slack at SS, with scan flops, clock gates, OCV and uncertainty in, is
within 5% of the period. A clock-gate enable gets 620 ps, because the gate's
clock pin is ahead of the flops it feeds and its setup is larger.

SRAM read
~~~~~~~~~

The macro's 218 ps access with the 10% derate of a typical-only view is about
240 ps. With a late ``rclk`` of 150 ps the read data still has about 450 ps
(941 - 28 - 150 - 240 - 33 - 40) for the wire to its capture register in the
pair's channel. These figures rest on the typical-only macro view and are
estimates.

IR drop
~~~~~~~

Static IR drop is judged at SS, 0.63 V. The drops of the two levels add, so
the 3% per rail is split into 2.0% at the top (12.6 mV, from the block's
supply pins to each partition's supply pins and to the top's cells) and 1.0%
inside a partition (6.3 mV). The top takes the larger share because its grid
carries the current of all four partitions. Each buffer SRAM is taken at
4 mW, about 6.3 mA, so the eight draw about 51 mA. Each partition counts with
the SS power of its own sign-off run under the sustained workload. The top's
sign-off configuration takes that power from each partition's run, which is
the default for a hardened block, and the top's IR analysis must fail when a
partition has no load.

Sign-off draws each SRAM's current from one point at its centre, so the eight
macros load the grid above the keep-out far more densely than the logic does.
With the stock widths, M7 every 10.8 um and M8 and M9 every 21.6 um, the drop
there was 3.3% (run top-7). The top's grid therefore has M6 straps of about
twice the stock width, M7 every 5.4 um, M8 and M9 every 10.8 um and M5 stripes
of 0.216 um over each macro, and the drop is 1.34% (run top-9, with M6 at
0.576 um, and run top-11). The straps are 0.608 um, because the deck bars an
M6 width that is an even multiple of its 32 nm minimum; top-11's DRC windows
show no M6 marker.

FIFO depth and rate headroom
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the nominal rate a band delivers 0.5 words per core cycle, and in sync the
read side can take 20 words in 36 cycles, 0.556 words per cycle. A converter
200 ppm fast delivers 0.5001 words per cycle and so uses 0.02% of the 11% of
headroom, and forward steps take a little more. The FIFO level therefore stays
near empty in sync, and the 16 words serve two other purposes. They cover
the pointer synchronizers, about two words in each direction, and they hold
the input while the read side waits for the prefix position at the end of
acquisition. A 16-word FIFO is 32 core cycles of input at the nominal rate. For comparison, a read side
that took exactly two samples per cycle would fill 16 words in about 8,000
symbols with a converter only 100 ppm fast.

At 200 ppm slow the FIFO runs dry now and then, and the band's output gets a
one-cycle bubble about once every 5,000 cycles. The aligner matches by time,
so this does not disturb the groups.

Admission window and skew limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window must be longer than the largest skew plus the start uncertainty
and shorter than the distance between starts of different symbols:

* the largest skew is 16 cycles, and the synchronizer uncertainty between two
  bands adds one, so offsets up to 17 must join and the window needs 18
  cycles, opening cycle included;
* the shortest symbol is 36 cycles, so starts of different symbols are at
  least 36 - 17 = 19 cycles apart and never share an 18-cycle window.

An earlier plan used a window of half a symbol. With bands 0 to 2 starting at
cycles 0, 40 and 80 and band 3 at 20, 60 and 100, it paired band 3's symbol n
with symbol n + 1 of the others for good, and nothing was counted. With the
18-cycle window this case discards every group and counts it. All three
figures scale with ``FFT_POINTS``.

Converter input hold
~~~~~~~~~~~~~~~~~~~~

The converter inputs have 100 ps minimum and 850 ps maximum input delay
against the forwarded clock at the pin. Hold at a capture register needs::

    100 ps + data delay  >=  smp_clk insertion at the register + hold + 8 ps

so every picosecond of clock insertion to the capture registers has to be
matched on the data path. Setup has about 1 ns to spare
(1882 - 850 - 28 ps, less setup), which pays for the delay cells added to data
where hold fails. For bands 2 and 3 the data and the clock run side by side
over the lower partitions, so their wires add about equally to both sides.

Testbench runs
--------------

The top testbench is self-checking and compares every output beat in order
with the reference model. The RTL assertions of the loop count are active in
every run.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it exercises
   * - ``workload``
     - all converters at full rate with ``smp_clk`` at exactly twice the core
       period, prints ``FIGURE symbol_cycles`` and ``FIGURE fft_points`` and
       gives the activity for power. In release 1.2 every sample carries white
       noise 20 dB below the signal, and the case generator requires every
       symbol after the first released one to be released
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-traffic, with a transfer in the first cycle
       after it ends, then core resets of 2 to 8 cycles at several points of
       the group period, and a ring read whose data the node takes just after
       a core reset falls
   * - ``reset_smp``
     - one ``smp_rst_n`` alone in mid-traffic, with a word in the first cycle
       after it ends, then band 0's converter at twice its rate until its FIFO
       overflows (see "FIFO overflow" in the interface), and a second reset.
       Last, ``smp_rst_n2`` is asserted with converter 2's clock stopped right
       after it and ``STATUS`` is read during the stop. The clock and then the
       reset are released, and band 2 acquires again
   * - ``reset_ring``
     - ``ring_rst_n`` alone with a frame in flight, and a frame right after
   * - ``ppm``
     - converters 0 and 1 200 ppm slow and converters 2 and 3 200 ppm fast,
       long enough to wrap the FIFO pointers several times, with no overflow
       (release 1.0 runs the two rates in all four bands as ``ppm_fast`` and
       ``ppm_slow``)
   * - ``stop_gap``
     - one converter stopped for 12 symbols, a valid gap inside a symbol, and
       whole symbols lost in two bands, every released symbol carrying one
       correction in all bands. In release 1.2 every sample carries white
       noise 10 dB below the signal
   * - ``skew``
     - bands skewed by up to the skew limit, with a phase ramp, every symbol
       carrying one phase in all bands
   * - ``skew_over``
     - a band skewed beyond the skew limit, every group discarded and counted
   * - ``steps``
     - a converter model that applies steps after its stated latency, each
       step landing inside a prefix, at 64 and at 32 points
   * - ``ring``
     - every register through the ring, reset values and access types, a
       clear meeting a hardware increment
   * - ``resync``
     - band 2 loses sync just after its pilot sum has reached the joint
       estimate, so the correction for that symbol reaches a band that is out
       of sync. The band acquires again from its preset frequency and rejoins
       the symbol groups. In release 1.2 the carriers of bands 1 and 2 then
       turn 6.9 degrees a symbol, one down and one up, faster than their
       estimates follow, so that two checks in a row find each off on one
       side and it leaves the active set until it has been measured again.
       Later band 3 turns down in the same way while band 0's carrier turns
       20.6 degrees a symbol faster, and one check beyond 45 degrees takes
       band 0 out
   * - ``one_carrier``
     - the four bands on one carrier with a frequency offset that
       ``FREQ_INIT`` presets. Converter 0 starts 532 words after the others,
       and band 3 is reset twice while its converter goes on sending. Then
       converter 1 stops for 30 symbols while bands 0, 2 and 3 are reset
       together, and last band 1 is reset and acquires from a ``FREQ_INIT``
       8.1e-5 cycles a sample off, at ``FREQ_SHIFT`` 4. The case generator
       turns every released symbol's lanes back against the sent subcarriers
       and requires the four lanes within 6 degrees of each other in every
       symbol, and of the sent phase from the 20th released symbol on

Release 1.1
-----------

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 makes a flagged word popped in ACQUIRE restart the acquisition
(see Acquisition). Release 1.0 ignored the gap flag on the 140 words popped
in ACQUIRE. A gap there that was not a whole number of symbols mixed two
framings in the correlation sums, p could come out wrong, and the band kept
that framing until its next loss of sync, which clean data never brings. The
1.0 bench lost only a symbol's worth of words in acquisition, which keeps the
word count in step and hides the fault.

In the RTL the change is one more state in the loss decode of ``cp_sync``,
and no register is added::

    loss = take && gap && (state == ACQUIRE || state == ALIGN || (state == SYMBOL && position != 0))

The wait for p (``WAIT_PEAK``) pops nothing and is unchanged, and so are the
other bands and the top. The partition bench gains the case
``band_acq_restart`` (run as ``+test=acq_restart``): with a nonzero
``cfg_freq_init``, a gap of three words on word 70 of an acquisition, a gap on
the first word after that restart, two gaps in one window and a gap on word
139, each checked with the output and the loss count; then, after the band has
sent symbols, gaps every 145 words, inside 140 to 159, so that the band never
reaches symbol 0 while they last. The top case ``resync`` now restarts band 2
by a gap in its next acquisition while the other three bands stay in sync.
The expected output of ``band_acq_gap`` and the loss bounds of ``reset_smp``
are generated again from the patched model.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is an ECO on the routed 1.0 databases, so ``make`` still rebuilds
release 1.0 unchanged. ``eco/`` holds the change as patches to the RTL of
``cp_sync``, the reference model, the case generator, the testbench and the
cases, and ``make`` applies them to copies under ``build/eco/``. The patched
RTL is synthesized only as the reference for equivalence.

In the partition the loss net keeps its buffer tree, because ``loss`` also
clears the correlator and reaches about 70 registers through a tree that hold
repair has already tuned. Its driver becomes an OAI21 that adds the new term,
``take && gap && state == ACQUIRE``. Synthesis merged the loss decode into the
next state of the sequencer and status registers as well, so each of those 23
registers gets its value under a loss at its D pin while the new term holds,
and the FIFO pop is held off for that word. The new term is built over every
code of the one-hot state register, not only the four legal ones, because
equivalence compares register by register from any start state. Unchanged
cells are locked. Only the changed nets are routed, with every other net held
as special wiring, and their wiring is copied into the edited database, so
that no clock or signal wire beside them moves. Pins, outline, clock tree and
the placement of unchanged cells stay where they were. Clock arrivals are
compared before and after the ECO, and flat timing and the offset check run on
the ECO views. A hold repair round is kept in reserve.

The top takes the new partition views (LEF, Liberty at SS, TT and FF,
netlist, SPEF and GDS) and one offset trim. In 1.0 the sinks of the joint
phase offset read +61.7 to +68.6 ps against their +75 ps target, 13.3 ps off
where 15 ps is allowed. A delay of 3.3 to 16.4 ps on that leaf brings every
sink within 10 ps of the target, and the insertion stays at about 566 ps or
less. The trim is routed in the same way, and nothing else in the top changes.

Each level has its own ECO sign-off configuration, ``ofdmrx_band_eco`` and
``ofdmrx_eco``. Both keep the limits of release 1.0 and have their own design
list naming the patched copies of the RTL and the bench. Their ``[frozen]``
table compares the ECO database with the 1.0 one and lists every difference
with its reason, and their goals on the frozen figures (cells added, removed,
resized and moved, nets rerouted) are set from the patch. Release 1.1 was
signed off so, and the two configurations now sign off release 1.2.

Release 1.2
-----------

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 repairs thirteen faults of releases 1.0 and 1.1, each seen at the
ports with legal input. Every repaired rule stands where the rule is written
in this specification and in the ports and registers document. Release 1.0
keeps every one of these faults, and release 1.1 as well.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Fault
     - Repaired rule
     - Testbench cases
   * - A rejoining band that opened a group alone became the whole active
       set, and a joining band's pilot sums, taken with c = 0, entered the
       joint sum
     - "Joint phase loop", "Symbol groups"
     - ``skew``, ``resync``
   * - A framing one or two words off, which the acquisition leaves in about
       one start in a hundred, was kept for good
     - framing check in "Symbol timing in sync"
     - ``band_steady``, ``band_tie``
   * - The detector's metric from sample differences averaged to zero at
       every sampling phase, so its steps walked the converter's phase
     - metric from the pilots in "Sampling-phase detector and phase steps"
     - ``steps``, ``band_track``
   * - A band that lost a whole symbol to a valid gap numbered its later
       symbols one behind the others, so one aligned symbol carried two
       corrections
     - numbering by time in "Symbol timing in sync"
     - ``stop_gap``, ``band_gap``
   * - A ``STEP_LEAD`` write could bring two step pulses closer than one
       symbol
     - issue rule in "Sampling-phase detector and phase steps"
     - ``band_steps``
   * - An ``SPD_WINDOW`` write of 0 that met a metric update made one more
       step
     - window rule in "Sampling-phase detector and phase steps"
     - ``band_steps``
   * - Latency assertions fired after a legal core reset of two to eight
       cycles
     - "Clocks, resets and modes"
     - ``reset_core``
   * - A ring read near a core reset could return a mix of the register's
       bits and 0
     - "Resets" and "Register ring" in the ports and registers document
     - ``reset_core``
   * - A band that entered acquisition at another time than the others kept
       the carrier's turn in between as a phase of its own for good, and its
       pilot sums, taken against that phase, pulled the bands in sync
     - band offsets and measurement in "Joint phase loop"
     - ``one_carrier``
   * - A rejoining band's symbols n' to n' + 2, which carried c = 0, were
       released in complete groups
     - discard of a group with a member that is not aligned in "Symbol
       groups"
     - ``one_carrier``, ``resync``, ``skew``
   * - A band that stayed aligned through a valid gap came back unmeasured
       after the other bands had refilled the active set with a new reference
     - refill of an empty set in "Joint phase loop"
     - ``one_carrier``
   * - Bands whose NCOs started apart refilled an empty set together and
       were taken as one phase
     - refill of an empty set in "Joint phase loop"
     - every run's start-up
   * - A band admitted on one measurement within ``ALIGN_LIMIT`` drifted
       while its frequency estimate settled
     - checks of active bands in "Joint phase loop"
     - ``one_carrier``, ``ppm``

Each case fails on the RTL without the repair and passes on release 1.2 (run
record "Release 1.2").

The design review of these rules ("Review of the release 1.2 rules" in the
review table) found more faults in the same places, which release 1.2 repairs
as well. A valid gap that was not a whole number of symbols could keep a band
in sync on a wrong framing, a passed symbol left the NCO and the frequency
estimator behind the converter, a rejoining band's symbol 0 could start late
enough to form a complete group of symbols one apart, and a window of 0 could
still issue a pending step. A correction also reaches a band in sync that is
in a valid gap, so that it carries the loop's c when its symbols come back.

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

The repairs reach the detector, the correlator, the derotator's numbering and
the joint loop, far more than a netlist edit can carry, so release 1.2 is a
new layout of the patched RTL. ``eco/`` holds the changes as patches, applied
after those of 1.1 to the copies under ``build/eco/``, and ``make`` lays out
both levels in ``build/release_1_2/`` with the 1.0 flow: the same scripts,
settings, floorplan, pin plan and thread counts. The partition keeps the 1.0
outline and pins, so the top's floorplan stands, and the top streams the
partition as a cell of its own (see the integration notes, "GDS merge"). The
ECO configurations ``ofdmrx_band_eco`` and ``ofdmrx_eco`` sign off release
1.2 with the limits of release 1.0, and their ``[frozen]`` tables hold the
ports, pins, pin order and outline of each level to the 1.0 database. The
partition keeps the 1.0 core too, because the top's fixed outline leaves no
room for a larger one (none in width and under 2 um in height), so the
patched partition starts at about 60% utilization against the 58% of the
plan. The top's second repair round also buffers clock leaves that are too
long for sign-off's clock slew limit, which release 1.0 did not need: a group
of register clock pins over 50 ps of slew at SS gets a buffer of its own at
its centre. With the band phase offsets the rows beside the partitions also
keep 3 um east of the partitions free, so that the buses that leave the row
channel for the SRAM pairs of band 0 and band 1 do not turn through the
partitions' margins. Every core-side net of the partitions enters the top's
column through the mouth of the row channel or of the north strip, and with
a phase bus for each band both mouths fill up, so the top's global route
keeps a routing reserve of 20% in place of 25%. The south strip keeps its
last 1.2 um before the keep-out free of cells, so that no pin wire comes
within spacing of the keep-out's obstruction. After the three repair rounds
a fourth repairs func setup and then shift hold again, because the shift
rounds put hold buffers on func paths whose setup they cannot see, and a
last stage moves the combinational cells of func paths within 5 ps of a miss
to SLVT, which moves no wire. The netlist ECO of release 1.1 is no longer built.
