Jaconet-OFDMRX ports and registers
==================================

This is what the block shows at its ports and in its registers. The data
path, the symbol grouping and the output order behind it are defined in the
"Jaconet-OFDMRX specification", and its section and table names are used
here. Widths are in bits, budgets in ns against the named clock.

Top ports
---------

Every top output (``dm_*``, ``adc*_step_*``, ``ring_out``) comes from a
register through one port buffer at the top, and every input that switches
passes one port buffer before it reaches a register or a partition pin.

.. list-table:: ``ofdmrx`` ports
   :header-rows: 1
   :widths: 28 6 6 8 14 38

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget and notes
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 64
     - south
     - ``smp_clk0`` to 3
     - input 0.1 to 0.85, against the forwarded clock at the pin
   * - ``adc0_valid`` to ``adc3_valid``
     - in
     - 1
     - south
     - ``smp_clk0`` to 3
     - same as the data
   * - ``smp_clk0`` to ``smp_clk3``
     - in
     - 1
     - south
     -
     - forwarded with the data, 1.882 ns
   * - ``smp_rst_n0`` to ``smp_rst_n3``
     - in
     - 1
     - south
     -
     - asynchronous, active low
   * - ``adc0_step_fwd`` to ``adc3_step_fwd``
     - out
     - 1
     - south
     - ``core_clk``
     - output 0.47, pulse of 4 cycles
   * - ``adc0_step_bwd`` to ``adc3_step_bwd``
     - out
     - 1
     - south
     - ``core_clk``
     - output 0.47, pulse of 4 cycles
   * - ``dm_data``
     - out
     - 192
     - north
     - ``core_clk``
     - output 0.375, lane b (bits 48b+47:48b) carries band b
   * - ``dm_valid``, ``dm_sym_start``
     - out
     - 1
     - north
     - ``core_clk``
     - output 0.375
   * - ``core_clk``
     - in
     - 1
     - west
     -
     - 0.941 ns
   * - ``core_rst_n``
     - in
     - 1
     - west
     -
     - asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     - 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - west
     -
     - asynchronous, active low
   * - ``ring_in``
     - in
     - 8
     - west
     - ``ring_clk``
     - input 4
   * - ``ring_out``
     - out
     - 8
     - west
     - ``ring_clk``
     - output 4
   * - ``scan_clk``
     - in
     - 1
     - west
     -
     - 10 ns, shift mode only
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     -
     - static in func mode (both 0)
   * - ``scan_in``
     - in
     - 10
     - west
     - ``scan_clk``
     - chain 0 top core, 1 top ring, 2 + 2b band b core, 3 + 2b band b
       ``smp_clk``
   * - ``scan_out``
     - out
     - 10
     - west
     - ``scan_clk``
     - same chains

Partition ports
---------------

``ofdmrx_band`` has its converter side on its south edge and its core side on
its north edge. Every core-side input and output is registered at the pin
inside the partition.

.. list-table:: ``ofdmrx_band`` ports
   :header-rows: 1
   :widths: 24 6 6 8 12 44

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Meaning
   * - ``smp_clk``
     - in
     - 1
     - south
     -
     - forwarded converter clock
   * - ``smp_rst_n``
     - in
     - 1
     - south
     -
     - asynchronous, active low
   * - ``adc_data``
     - in
     - 64
     - south
     - ``smp_clk``
     - four samples (see "Sample format and input FIFO")
   * - ``adc_valid``
     - in
     - 1
     - south
     - ``smp_clk``
     - word valid
   * - ``adc_step_fwd``, ``adc_step_bwd``
     - out
     - 1
     - south
     - ``core_clk``
     - converter phase step
   * - ``core_clk``
     - in
     - 1
     - north
     -
     -
   * - ``core_rst_n``
     - in
     - 1
     - north
     - ``core_clk``
     - synchronized at the top, active low
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     -
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - north
     - ``scan_clk``
     - chain 0 core registers, chain 1 ``smp_clk`` registers
   * - ``sc_valid``
     - out
     - 1
     - north
     - ``core_clk``
     - one subcarrier beat
   * - ``sc_sym_start``
     - out
     - 1
     - north
     - ``core_clk``
     - first beat of a symbol
   * - ``sc_sym_num``
     - out
     - 2
     - north
     - ``core_clk``
     - band's own symbol number mod 4, valid with ``sc_sym_start``
   * - ``sc_data``
     - out
     - 48
     - north
     - ``core_clk``
     - [23:0] subcarrier f\ :sub:`A`, [47:24] subcarrier f\ :sub:`A` + 32
   * - ``pilot_valid``
     - out
     - 1
     - north
     - ``core_clk``
     - one-cycle pulse per symbol
   * - ``pilot_sum_i``, ``pilot_sum_q``
     - out
     - 14
     - north
     - ``core_clk``
     - signed pilot sum of the latest symbol
   * - ``phase_valid``
     - in
     - 1
     - north
     - ``core_clk``
     - one-cycle pulse
   * - ``phase_slot``
     - in
     - 2
     - north
     - ``core_clk``
     - table entry, (n + 3) mod 4
   * - ``phase_value``
     - in
     - 16
     - north
     - ``core_clk``
     - common correction c, 2\ :sup:`16` is one turn
   * - ``cfg_freq_init``
     - in
     - 24
     - north
     - ``core_clk``
     - NCO frequency word, loaded at every entry into acquisition
   * - ``cfg_freq_track``
     - in
     - 1
     - north
     - ``core_clk``
     - 1: the frequency estimator updates the NCO
   * - ``cfg_freq_shift``
     - in
     - 3
     - north
     - ``core_clk``
     - estimator gain shift
   * - ``cfg_spd_window``
     - in
     - 4
     - north
     - ``core_clk``
     - symbols per phase decision, 0 turns the detector off
   * - ``cfg_spd_threshold``
     - in
     - 16
     - north
     - ``core_clk``
     - decision threshold, unsigned
   * - ``cfg_step_lead``
     - in
     - 5
     - north
     - ``core_clk``
     - step lead in words
   * - ``stat_sync``
     - out
     - 1
     - north
     - ``core_clk``
     - level, band in sync
   * - ``stat_sync_loss``
     - out
     - 1
     - north
     - ``core_clk``
     - pulse at each loss of sync, a restart of acquisition and a wrong
       framing found in sync included, not at reset
   * - ``stat_overflow``
     - out
     - 1
     - north
     - ``core_clk``
     - pulse per word dropped on a full FIFO
   * - ``stat_step``
     - out
     - 1
     - north
     - ``core_clk``
     - pulse per step issued, either direction

A symbol's ``pilot_valid`` comes at least two cycles after its
``sc_sym_start`` at the partition pins. The top relies on that order, and an
RTL assertion at the top checks it.

Converter and demapper ports
----------------------------

A converter sends one word per ``smp_clk`` cycle with ``adc_valid`` high.
There is no backpressure. A word that finds the FIFO full is dropped and
counted in ``OVERFLOW_COUNT``. A valid gap is a loss of sync for that band, in
acquisition as well as in sync, unless it lasted a whole number of symbols
(a multiple of ``SYMBOL_WORDS`` ``smp_clk`` cycles with ``adc_valid`` low) and
the first word after it is the first prefix word of a symbol (see "Symbol
timing in sync" in the specification). A phase step
is a 4-cycle pulse on ``adc_step_fwd`` or ``adc_step_bwd``, never both. A
forward step asks the converter to sample one step earlier and a backward step
one step later, so a band that is sampled late is stepped forward. The
testbench takes a step as 1/8 sample. The pulses of one band are at least
one symbol of popped words apart (``SYMBOL_WORDS`` words, at least 36 cycles),
also across a ``STEP_LEAD`` write (see "Sampling-phase detector and phase
steps" in the specification). The converter samples a pulse on its own clock.
It must apply the step within the latency that the ``STEP_LEAD`` setting was
chosen for.

The demapper port has no backpressure either. A symbol leaves as 32
consecutive beats with ``dm_valid`` high and ``dm_sym_start`` high on the
first. A symbol can follow the previous one with no idle cycle, and
``dm_sym_start`` marks the first beat of each. Between symbols ``dm_valid`` is
low, and ``dm_data`` has no meaning then. The beat order is given in "SRAM map and output order" of the
specification. In the steady state a symbol leaves every 40 cycles, so 8 of
every 40 cycles are idle.

Register ring
-------------

The register ring is a byte-wide loop of nodes on ``ring_clk``. A frame is
four bytes on consecutive ``ring_clk`` cycles. The idle byte is 0x00.

.. list-table:: Frame
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Content
   * - CMD
     - bit 7 = 1 (frame start), bit 6 = write, bit 5 = ack, bits 4:0 = hop
       count
   * - ADDR
     - register address
   * - DATA_H
     - data bits 15:8 (write data, or read data on the way back)
   * - DATA_L
     - data bits 7:0

Every byte leaves ``ring_out`` exactly ``RING_LATENCY`` (6) ``ring_clk``
cycles after it entered ``ring_in``. A byte that the node takes from
``ring_in`` at ``ring_clk`` edge e is driven on ``ring_out`` at edge e + 5, so
the next node takes it at edge e + 6. The node handles a frame by its CMD byte:

* ack = 1: forwarded unchanged;
* ack = 0 and hop > 0: forwarded with the hop count less one;
* ack = 0 and hop = 0: executed by this node. A write stores {DATA_H, DATA_L}
  in the register at ADDR. A read replaces DATA_H and DATA_L with the
  register's value. The CMD byte leaves with ack = 1.

An unmapped address is acknowledged, reads as 0 and ignores a write. A write
to a read-only register is acknowledged and ignored. While the core domain is
in reset a frame for this node is forwarded unchanged, with ack = 0 and
nothing executed, so the ring master sends it again later. Apart from the
core reset case at the end of "Resets", a frame that comes back with ack = 1
was executed exactly once.

The register file is in the core domain. The ring node hands each request
across with a toggle handshake: a request toggle is synchronized into
``core_clk`` while the address and data are held, and an acknowledge toggle
comes back. A read's data are loaded with the acknowledge toggle and held
until the next request, so the node takes them without a synchronizer once
the acknowledge has passed its own. The register file drives the ``cfg_*``
pins of all four partitions. A written value is at the ``cfg_*`` pins of
every band from the third ``core_clk`` edge after the ``ring_clk`` edge at
which the node acts on the write, or the fourth when the first of those edges
comes too close to the ring edge for the synchronizer, and each band
registers it at its pin one edge later.

Register map
------------

All registers are 16 bits. RW registers read back what was written, with
unused bits as 0. RC registers are counters that count events and are
cleared by a ring write of any value. They are 16 bits and saturate at
0xFFFF. Every register takes its reset value at a core reset.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 24 8 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x0FD4
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - [0] ``freq_track``, drives ``cfg_freq_track`` of every band
   * - 0x02
     - ``MU_SHIFT``
     - RW
     - 0x0002
     - [2:0] joint loop gain shift, at least 1
   * - 0x03
     - ``FREQ_SHIFT``
     - RW
     - 0x0002
     - [2:0] ``cfg_freq_shift``
   * - 0x04
     - ``SPD_WINDOW``
     - RW
     - 0x0004
     - [3:0] ``cfg_spd_window``, symbols per phase decision, 0 turns the
       detector off
   * - 0x05
     - ``SPD_THRESHOLD``
     - RW
     - 0x0400
     - [15:0] ``cfg_spd_threshold``, unsigned, against the accumulated
       pilot metric
   * - 0x06
     - ``STEP_LEAD``
     - RW
     - 0x0005
     - [4:0] ``cfg_step_lead``, words between a step's issue and the end of
       the symbol, 0 to ``SYMBOL_WORDS`` - 1
   * - 0x10 + 2b
     - ``FREQ_INIT_LO`` (band b)
     - RW
     - 0x0000
     - [15:0] ``cfg_freq_init[15:0]`` of band b
   * - 0x11 + 2b
     - ``FREQ_INIT_HI`` (band b)
     - RW
     - 0x0000
     - [7:0] ``cfg_freq_init[23:16]`` of band b
   * - 0x20
     - ``GAIN_UP0``
     - RW
     - 0x0040
     - [7:0] band 0, subcarriers 62 and 63
   * - 0x21
     - ``GAIN_LO1``
     - RW
     - 0x0040
     - [7:0] band 1, subcarriers 0 and 1
   * - 0x22
     - ``GAIN_UP1``
     - RW
     - 0x0040
     - [7:0] band 1, subcarriers 62 and 63
   * - 0x23
     - ``GAIN_LO2``
     - RW
     - 0x0040
     - [7:0] band 2, subcarriers 0 and 1
   * - 0x24
     - ``GAIN_UP2``
     - RW
     - 0x0040
     - [7:0] band 2, subcarriers 62 and 63
   * - 0x25
     - ``GAIN_LO3``
     - RW
     - 0x0040
     - [7:0] band 3, subcarriers 0 and 1
   * - 0x30
     - ``STATUS``
     - RO
     - 0x0000
     - [3:0] ``stat_sync`` of bands 0 to 3, [7:4] active set of the joint
       estimator
   * - 0x31
     - ``DISCARD_COUNT``
     - RC
     - 0x0000
     - groups discarded
   * - 0x32
     - ``REFUSED_COUNT``
     - RC
     - 0x0000
     - groups refused for want of a free slot
   * - 0x34 + b
     - ``SYNC_LOSS_COUNT`` (band b)
     - RC
     - 0x0000
     - ``stat_sync_loss`` pulses, restarts of acquisition and wrong framings
       included
   * - 0x38 + b
     - ``OVERFLOW_COUNT`` (band b)
     - RC
     - 0x0000
     - ``stat_overflow`` pulses
   * - 0x3C + b
     - ``STEP_COUNT`` (band b)
     - RC
     - 0x0000
     - ``stat_step`` pulses
   * - 0x40
     - ``PHASE``
     - RO
     - 0x0000
     - joint correction c

Each setting takes effect where it is used. ``FREQ_INIT`` is loaded only at an
entry into acquisition, a restart included. ``CONTROL``, ``FREQ_SHIFT`` and
``MU_SHIFT`` apply from the next estimate. ``SPD_WINDOW`` and
``SPD_THRESHOLD`` apply from the next decision, a new window counting the
symbols of the window already running. A write of ``SPD_WINDOW`` = 0 makes no
step, and it drops a pending decision in the cycle in which the band
registers it, so the only step that can follow the write is one whose issue
word was popped earlier. ``STEP_LEAD`` applies from the next word popped, and
the next step still comes at least one symbol after the last. A gain applies from the next beat that it scales. So a write
while traffic runs can leave one symbol with the old setting on one beat and
the new one on another, and the order there is free.

A core reset returns ``FREQ_INIT`` to 0 in the same cycle as it puts the
bands into acquisition, so the first acquisition after it starts from 0. To
start a band from another value, write its ``FREQ_INIT`` while its
``smp_rst_n`` is held low, or before a later acquisition.

``MU_SHIFT`` = 0 makes the joint loop unstable (see "Joint phase loop" in the
specification). A ``STEP_LEAD`` of ``SYMBOL_WORDS`` or more is taken modulo
``SYMBOL_WORDS``.

Where requests meet
-------------------

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - SRAM read and write of one word in one cycle
     - Cannot occur. A slot is written only while WRITING and read only while
       COMPLETE, and the slot is part of the address. At the macro pins the
       first read of a slot comes two cycles after its last write, and the
       first write of the next group into it three cycles after its last read.
       A read and a write of different slots in one cycle are independent.
   * - Write into a slot in the cycle in which it is discarded
     - A member that is still writing the slot may write one more beat, which
       lands in the cycle after the discard. A discarded slot is never read,
       and the next group that takes it writes every word again.
   * - Two writes to one SRAM word half in one symbol
     - Cannot occur. A band joins a group once, and its 32 beats map to the
       32 halves of the slot one to one.
   * - Ring write and hardware increment of one RC counter in one core cycle
     - The clear comes first and the events of that cycle are counted after
       it, so the counter holds 1 afterwards. ``DISCARD_COUNT`` can take
       several groups in one cycle, and then holds their number.
   * - Ring write of ``ID``, ``STATUS`` or ``PHASE`` in a cycle in which the
       hardware changes it
     - The write is ignored and the hardware's value stands.
   * - Ring read and hardware increment of one counter in one core cycle
     - The read returns the value before the increment.
   * - Ring read of ``STATUS`` or ``PHASE`` while it changes
     - The read returns the value of the core cycle in which the request is
       handled. The order is free.
   * - Ring frame for this node during core reset
     - Forwarded unchanged with ack = 0 and not executed. The edges around
       the fall and the rise of ``core_rst_n`` are given under "Resets".
   * - Ring frame for this node while the previous request is still crossing
     - Cannot occur at the specified clocks. The acknowledge is back two
       ``ring_clk`` edges after the request leaves, and the next frame is
       acted on four edges after it at the earliest. If it did occur, the
       frame would be forwarded unchanged with ack = 0.
   * - Correction for a group while a band is out of sync
     - The band is not a member of that group and receives nothing. A band in
       acquisition ignores ``phase_valid``. When it rejoins as a joining member
       of a group with its symbol n', it receives that group's correction for
       its symbol n' + 3 and carries c = 0 on symbols n' to n' + 2. Its
       symbol n' + 3 is measured against the joint sum, and the band enters
       the active set once a correction with its new offset takes effect, at
       n' + 7 at the earliest (see "Joint phase loop" in the specification).
       Every group that holds one of its symbols before then is discarded and
       counted, so none of them leaves the demapper port. A group that it
       opens alone gets no estimate and leaves the active set as it was, and
       n' is then its next symbol. A band that stays in sync through a valid
       gap of whole symbols is not a member of the groups that it misses, but
       it receives their corrections for its own symbols, so every symbol
       carries the same c in all four bands. It stays aligned and rejoins as
       a joining member with that c, and its groups are released. If the
       active set has emptied and refilled without it during the gap, the
       refill's reference is a new NCO, so the band is no longer aligned: it
       is measured as after an acquisition, and its groups are discarded
       until it enters the active set again. Its NCO advances over the lost
       symbols, and its first symbol after the gap gives no frequency
       estimate.
   * - An aligned band whose phase turns away from the other bands
     - The active bands are checked in turn against the joint sum (see
       "Joint phase loop" in the specification). When two checks of a band in
       a row find it more than 11.25 degrees off on the same side, or one
       check finds it more than 45 degrees off, the band leaves the active set
       at the next group's open, and every group that
       holds one of its symbols is discarded and counted until it has been
       measured again and has entered. Noise on the converter samples alone
       does not take a band out: with the four bands on one carrier and noise
       20 or 10 dB below the signal, the reference model releases every
       symbol after the start-up.
   * - Pilot sum of an active member after the window has closed, with a
       joining band entering the active set at that close
     - The estimate sums over the bands that were active when the group's
       window opened and are still in sync. The joining band's pilot sum for
       that symbol is left out, and its sums enter from its next symbol on.
       A group that opened while the active set was empty, including the one
       whose close refills the set, gets no estimate.
   * - Band loses sync between its pilot sum and the correction
     - The band leaves the active set at once and enters acquisition, which
       clears its tables. The correction that arrives later is ignored.
   * - Correction table write and read of one entry in one cycle
     - The write is applied to the symbol that starts in that cycle, and the
       entry is left empty. At the partition pins this is a ``phase_valid``
       one cycle ahead of the table write, since the pin register adds one
       edge. With the band pipeline's latency within the bound given in "Why
       corrections apply at symbol n + 3" this does not occur. The frequency
       table behaves the same way.
   * - Two writes to one table entry before its symbol starts
     - The later value is kept. This does not occur, because at most three
       corrections are pending and an entry is written only after it was
       last read.
   * - Symbol start with an empty table entry
     - The symbol keeps the common correction and the frequency word of the
       band's previous symbol. After an entry into acquisition both are
       cleared, so the correction is 0 and the frequency word is
       ``FREQ_INIT``.
   * - Correction table write in the cycle of an entry into acquisition
     - The write is dropped, and the tables are cleared.
   * - Step decision while one is pending
     - The new decision replaces the pending one, which is never issued, also
       when the issue word is popped in the cycle of the new decision (see
       "Sampling-phase detector and phase steps" in the specification).
   * - Pending step and a symbol marked "after gap"
     - No step is issued in that symbol. The decision stays pending.
   * - Starts of two or more bands in one cycle
     - All of them join one group, opening it if no window is open. Their
       order is free.
   * - Start at the end of a window
     - The window is 18 cycles, opening cycle included. A start at offset 17
       joins, one at offset 18 opens a new group.
   * - Group whose slot is not FREE
     - Refused and counted. Nothing is written and the group counter does not
       move.
   * - Word on a full FIFO
     - Dropped, counted, and the next accepted word carries the gap flag,
       never as a gap of whole symbols.
   * - Valid gap that is not a whole number of symbols and ends where the band
       expects a first prefix word
     - Loss of sync on the first word after the gap, which is word 0 of the
       new acquisition.
   * - Loss of sync on the issue position of a pending decision
     - No step is issued. The word is not taken in sync, and the entry into
       acquisition clears the decision.
   * - FIFO read and write of one word
     - Cannot occur. The read side sees a word only after its write pointer
       has crossed two synchronizer stages, and the write side counts a word
       as occupied until the read pointer that frees it has crossed back.

FIFO overflow
-------------

A band's read side takes at most 20 words in 36 core cycles in sync and one
word every two cycles in acquisition, and a converter at its nominal rate
sends one word every two core cycles. The FIFO therefore fills only when a
converter runs well beyond the 200 ppm of the integration notes, and an
overflow means that the converter or its clock is faulty.

A word that finds the FIFO full is dropped. The words already in the FIFO are
kept, and the next word written carries the gap flag. Each drop toggles a line
into the core domain, and every change of that line seen at ``core_clk``
gives one ``stat_overflow`` pulse and one count in ``OVERFLOW_COUNT``. As long
as ``smp_clk`` runs no faster than ``core_clk``, which is twice its nominal
rate, drops are at least one core cycle apart and each is counted once. With
a faster ``smp_clk`` two drops within one core cycle can cancel and go
uncounted. A drop in the last three core cycles before the read side enters
reset can also be lost from the count, because its toggle is still crossing.

The flagged word is handled like the first word after a valid gap that was
not a whole number of symbols (see "Acquisition" and "Symbol timing in sync"
in the specification), because a drop takes words out of the sample stream
and the band's word count no longer follows the converter. A band in
acquisition restarts on it, and a band in sync loses sync on it at any
position, a first prefix word included.

While the FIFO stays full, nearly every word written follows a drop. For
example, with ``smp_clk`` at the ``core_clk`` frequency a band in acquisition
pops one word every two cycles, so the words written meanwhile alternate with
drops and each carries the gap flag. The band then restarts its acquisition
on nearly every word that it pops, never reaches sync, and joins no group, so
every group is discarded as for a band out of sync. Each restart counts in
``SYNC_LOSS_COUNT`` until it saturates at 0xFFFF, and ``OVERFLOW_COUNT`` grows
by about half the words sent. The other bands, the ring and the register file
are not affected.

When the converter is back at its rate, the band acquires again on its own,
since every acquisition that completes has seen no drop, and the FIFO drains
as the band drops words before symbol 0 and then by two words a symbol in
sync. A backlog left at the end of an acquisition can delay that band's
symbol 0 (see "Acquisition" in the specification). Holding its
``smp_rst_n`` low for at least two ``smp_clk`` cycles empties the FIFO and
starts a fresh acquisition at once, and the band rejoins as after any
``smp_rst_n`` (see "Resets").

Resets
------

Each of the three resets can be asserted on its own, in any cycle. No port
accepts a transfer while the logic behind it is in reset. A reset
synchronizer releases its domain two clock edges after the reset pin rises,
with one edge of uncertainty when the rise falls close to an edge. Edges
below are counted from the pin's rise, so edge 1 is the first edge of the
named clock after it.

The input FIFO of a band is released in a fixed order, read side first. The
read side leaves reset in the core domain, its release is carried back into
the band's ``smp_clk`` domain through a reset synchronizer, and only then
does the write side accept words. Until both sides are released
``adc_valid`` is ignored without counting, and the first word accepted has
the gap flag clear.

.. list-table:: A reset on its own
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - All core logic of the top and the partitions resets together: the
       register file to its reset values, every slot FREE, group and read
       counters 0, c = 0, the active set empty, every band in acquisition
       with ``stat_sync`` low and no ``stat_sync_loss`` pulse. ``dm_valid``,
       ``dm_sym_start`` and the step outputs are low from ``core_clk`` edge 2
       after the pin falls, so a symbol on the demapper port can end after
       fewer than 32 beats, and symbols in flight are lost. The reset is
       carried into each ``smp_clk`` domain, so every FIFO write side is held
       and ``adc_valid`` is ignored without counting. The ring node forwards
       frames for this node with ack = 0.
     - The whole core domain leaves reset in one cycle, at ``core_clk``
       edge 3 (synchronizer and the partition's pin register), except the
       FIFO read sides, which follow three cycles later at edge 6. The first
       word that a write side accepts is the one at ``smp_clk`` edge 6 or 7,
       depending on the phase of the band's ``smp_clk`` against
       ``core_clk``. At a partition's own ``core_rst_n`` pin, which is two
       ``core_clk`` edges behind the top pin, this is edge 5 or 6. Each
       band acquires afresh from the first word accepted, and the first
       aligned symbol leaves once every band has acquired and joined one
       group. The core domain tells the ring node that it is ready at
       ``core_clk`` edge 4, well within one ``ring_clk`` cycle of the rise.
       A frame whose CMD the node takes from ``ring_in`` at the last
       ``ring_clk`` edge before the rise, or later, is executed. One taken an
       edge earlier can come back either way, and earlier ones come back with
       ack = 0.
   * - ``smp_rst_n`` of band b
     - Both pointers of band b's FIFO are held and its contents are lost.
       ``adc_valid`` of band b is ignored without counting. The band's read
       side enters reset at the first ``core_clk`` edge after the fall and
       then acquisition, which drops ``stat_sync`` without a
       ``stat_sync_loss`` pulse and clears a pending step. ``stat_sync`` is
       low at the partition pin one edge later. A symbol that the band is
       sending stops at that first edge and its group is discarded, while
       groups that are already COMPLETE leave in full. The top takes band b
       out of the active set, and groups without it are discarded. A step
       whose issue word was popped before the fall is sent in full and
       counted in ``STEP_COUNT``, and a step pulse already on
       ``adc_step_fwd`` or ``adc_step_bwd`` runs to the end of its 4 cycles,
       because the pulse is timed in the core domain and only a core reset
       stops it. The other bands, the ring and the register file are
       unaffected.
     - The band's reset synchronizer releases at ``smp_clk`` edge 2. That
       release is carried into the core domain, and the read side leaves
       reset five ``core_clk`` edges after it (two synchronizer stages and
       the same three cycles as after a core reset). The first word
       accepted is the one at ``smp_clk`` edge 7, or at edge 8 when a
       synchronizer resolves late. It is word 0 of the new acquisition.
   * - ``ring_rst_n``
     - Only the ring node resets. ``ring_out`` sends 0x00, and the bytes
       that enter are lost, so a frame in flight is lost. A request that the
       node had already handed over is still executed in the core domain,
       although its acknowledgement is lost with the frame. The reset also
       returns the node's request toggle to 0. Where it stood at 1, the
       register file takes that change for one more request, a read of
       address 0x00, which changes nothing. Registers keep their values, and
       the core domain runs on.
     - The node leaves reset at ``ring_clk`` edge 2, and the first byte that
       it takes from ``ring_in`` is the one at edge 3. It takes the first
       byte with bit 7 set as a frame start, and a frame whose CMD is that
       byte is executed normally when the core domain is out of reset.

A frame cut by a ring reset is lost. Its later bytes are forwarded as they
come, and a DATA byte with bit 7 set would be taken for a frame start, so the
ring master sends idle bytes from the fall of ``ring_rst_n`` until two cycles
after it rises.

The ring node acts on a frame at the fourth ``ring_clk`` edge after it takes
the CMD byte from ``ring_in``. It executes the frame only if the core domain
was ready at the second of those edges, and it takes a read's data three edges
after it acts. The core domain stops being ready at ``core_clk`` edge 2 after
``core_rst_n`` falls. A frame can therefore be acknowledged although the core
domain was in reset when its request arrived. The register file then does not
act on the request, and it answers a read with 0. At the specified clocks,
this applies to frames that the node acts on from about 2 ns before the fall
to about 22 ns after it. A write among them is lost, and the register holds
its reset value. A read among them returns 0, and a read acted on earlier
returns the register's value from before the reset. The read data change only
when a request is acknowledged, and a core reset leaves them as they are, so
a read near a core reset returns either the register's value or 0, never a
mix of the two. Frames acted on after that window, while the reset lasts,
come back with ack = 0. A core reset shorter than one ``ring_clk`` cycle may
not be seen by the node at all, and the same rule applies to the frames
around it. A request that the core domain had not
executed when the reset came is never executed after it.
