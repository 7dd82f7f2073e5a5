Jaconet-OFDMRX integration notes
================================

The block is delivered as one hard macro, ``ofdmrx``, which holds four
hardened ``ofdmrx_band`` partitions and eight buffer SRAMs. The chip places it
twice, once per polarization. Its ports and registers are specified in
"Jaconet-OFDMRX ports and registers", and its floorplan and clocking in the
"Jaconet-OFDMRX specification".

Release 1.0 is built with ``FFT_POINTS`` = 64. The trial netlist gave about
60,000 cells a partition and 27,000 of the top's own, about 268,000 in all
against the 121,000 first estimated, and the outline follows from that size.
A 32-point build, estimated at about 225,000 cells, is not built, because it
needs new FFT stages, pilot map, output order, guard subcarriers and
acquisition, with their model and testbench (see "FFT size" in the
specification).

Sign-off state
--------------

The sign-off state of each level is given in the README. The views of
release 1.0 come from top-17 and band-15, which one ``make signoff``
built from a clean checkout and which gave SIGNOFF PASS at both levels in
release runs. top-17 carries the port buffers described below, the partitions
moved up by 1.62 um, the scheduled offset of the joint phase loop and the
corrected power grid.

Placement
---------

The outline is 342.144 by 267.300 um, which is 6,336 sites of 0.054 um by 990
rows of 0.27 um, so it sits on the chip's site and row grid. The two
instances are independent and share no pin.

.. list-table:: Orientations
   :header-rows: 1
   :widths: 24 76

   * - Orientation
     - Use
   * - R0, MX, MY, R180
     - allowed. Mirroring changes no timing, grid or IR figure, and the edges
       move with the block (in MY the west pins face east and the keep-out
       lies in the south-west corner).
   * - R90, R270 and their mirrors
     - not allowed. The kit's gates run in one direction only, and each
       edge's pins sit on a layer whose preferred direction crosses that
       edge.

The top's LEF declares these four orientations as ``SYMMETRY X Y``. X allows
MX, Y allows MY, and the two together allow R180. The abstract that OpenROAD
writes has no SYMMETRY statement, and the LEF of release 1.0 went out without
one, so a placer that honours the LEF keeps that view at R0. The hand-off LEF
of release 1.1 and later passes through ``flow/scripts/lef_symmetry.tcl``, which adds
the statement after SIZE. Mirroring keeps the block on the chip's grid, since
its width and height are whole numbers of sites and rows.

In the chip the converter slices face the converter pins, the demapper abuts
the edge that holds its pins, and the sampling-clock PLL takes the keep-out
corner.

Pins
----

There are 513 signal pins. Positions are those of the floorplan from top-12
on, and the LEF gives each pin exactly.

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 10 8 42 40

   * - Edge
     - Layer
     - Ports
     - Position
   * - south
     - M5
     - ``adc0_*``, ``smp_clk0``, ``smp_rst_n0`` (69 pins)
     - under band 0, x = 1.58 to 123.32 um
   * - south
     - M5
     - ``adc1_*``, ``smp_clk1``, ``smp_rst_n1`` (69 pins)
     - under band 1, x = 134.32 to 256.06 um
   * - south
     - M7
     - ``adc2_*``, ``smp_clk2``, ``smp_rst_n2`` (69 pins)
     - under band 0, x = 2.08 to 122.82 um, clear of the M7 supply straps
   * - south
     - M7
     - ``adc3_*``, ``smp_clk3``, ``smp_rst_n3`` (69 pins)
     - under band 1, x = 134.82 to 255.56 um, clear of the M7 supply straps
   * - north
     - M5
     - ``dm_data[191:0]``, ``dm_valid``, ``dm_sym_start`` (194 pins)
     - above the top column, x = 256.56 to 341.06 um, in bit order from the
       west
   * - west
     - M4
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``ring_in``, ``ring_out``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (43 pins)
     - at the channel between the partition rows, y = 126.05 to 135.05 um

The M7 pins of bands 2 and 3 run from the west in the order ``adc_data[0]``
to ``adc_data[31]``, ``adc_valid``, ``smp_rst_n``, ``smp_clk``,
``adc_step_fwd``, ``adc_step_bwd``, ``adc_data[32]`` to ``adc_data[63]``, so
that each forwarded clock sits in the middle of its data. Those ports run north on M7 over band 0 and band 1 to the channel
between the rows, data and clock side by side.

Port buffers
------------

Every top port that switches meets one buffer (BUFx4) at the top beside its
pin, even where it feeds a partition pin that has a buffer of its own inside.
The block's pin load, drive and timing model then do not depend on the
partition behind the pin. A port that already had a buffer at its pin
(``core_clk`` ahead of its clock mux, for example) keeps it and gets no second
cell.

.. list-table:: Port buffers
   :header-rows: 1
   :widths: 44 56

   * - Ports
     - Buffer rows
   * - ``adc*_data``, ``adc*_valid``, ``adc*_step_*``, ``smp_rst_n*``,
       ``smp_clk*``
     - a strip of two rows along the south edge under the partitions, which
       stand 1.62 um higher than in top-11 to make room (the strip under the
       north edge is 7.82 um)
   * - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``, ``test_mode``
     - the rows at the west end of the channel between the partition rows
   * - ``dm_data``, ``dm_valid``, ``dm_sym_start``
     - along the north edge under the demapper pins

A converter's data, valid and forwarded clock pass the same buffer type and
run side by side to their partition, so the converter budgets against the
forwarded clock hold at the block pin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Pin
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0625 GHz
     - from the chip's DSP clock. Insertion inside the block is at most
       600 ps from the pin, scheduled offsets and partitions included
       (549.9 ps in top-17), and skew at most 100 ps (80.9 ps in top-17).
   * - ``smp_clk0`` to ``smp_clk3``
     - 531.25 MHz
     - forwarded by each converter slice with its data, any phase. The block
       is tested from 200 ppm slow to 200 ppm fast against ``core_clk``.
       Inside its partition the clock takes 189.2 ps at most, with 16.3 ps of
       skew (band-15).
   * - ``ring_clk``
     - 100 MHz
     - asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - shift mode only, and held low in func mode

In shift mode ``core_clk``, ``smp_clk0`` to ``smp_clk3`` and ``ring_clk`` must
be held low. One scheduled offset is built, ``joint_phase_cordic_input``,
which clocks the joint phase CORDIC's input registers 75 ps late (offset
table). In top-17 its sinks arrive +64.4 to +71.3 ps after the mean of the
top's registers at SS, and +61.7 to +68.6 ps after the mean of all registers
of the hierarchy.

The block matches the four bands by time, so it carries a skew between the
bands' symbol starts of at most 16 core cycles (about 15 ns), the
specification's skew limit. That skew includes every difference in converter
latency and in the optical path. The four converter clocks must come from one
source, because a rate difference between them makes the skew grow without
bound. Two converters 200 ppm apart would use up the 16 cycles in about 2,000
symbols. A skew beyond the limit, up to 22 cycles, makes groups fail, and they
show in ``DISCARD_COUNT``. A larger skew is taken for a lead of the next symbol and is
not detected.

Port budgets
------------

Budgets are in ns against the named clock. The converter inputs count from
the forwarded clock at the block pin, and the other budgets from the clock's
mean arrival at the block's registers. Both SDC files assume a BUFx4 (RVT)
driving every input and 4 fF on every output.

.. list-table:: Functional mode (``test_mode`` 0, ``scan_en`` 0)
   :header-rows: 1
   :widths: 30 18 22 30

   * - Ports
     - Clock
     - Budget
     - Note
   * - ``adc*_data``, ``adc*_valid``
     - ``smp_clk0`` to 3
     - input 0.1 min, 0.85 max
     - against the forwarded clock at the block pin
   * - ``adc*_step_fwd``, ``adc*_step_bwd``
     - ``core_clk``
     - output 0.47
     - a 4-cycle pulse, which the converter synchronizes into its own clock
   * - ``dm_data``, ``dm_valid``, ``dm_sym_start``
     - ``core_clk``
     - output 0.375
     - the FEC neighbor abuts on the north edge
   * - ``ring_in``
     - ``ring_clk``
     - input 4
     -
   * - ``ring_out``
     - ``ring_clk``
     - output 4
     -
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - input 0.2 (0.03 min), output 0.2
     - no data in this mode, constrained so that no port is left open
   * - resets
     - their own domain
     - asynchronous
     - only the wire from the pin to the first synchronizer stage is
       bounded, at 0.941

.. list-table:: Shift mode (``test_mode`` 1, ``scan_en`` 1)
   :header-rows: 1
   :widths: 30 18 22 30

   * - Ports
     - Clock
     - Budget
     - Note
   * - ``scan_in``, ``scan_en``
     - ``scan_clk``
     - input 4
     -
   * - ``scan_out``
     - ``scan_clk``
     - output 4
     -
   * - ``adc*_data``, ``adc*_valid``, resets, ``ring_in``
     - ``scan_clk``
     - input 4
     - their registers shift on ``scan_clk``, and the resets pass the
       bypassed synchronizers
   * - ``adc*_step_*``, ``dm_*``, ``ring_out``
     - ``scan_clk``
     - output 4
     -

Each converter's data and clock enter on the south edge side by side, and the
hold budget counts from the clock at the block pin. The chip must deliver the
four ports with data and clock matched up to that pin. The step outputs are
timed to ``core_clk`` only, and the converter must apply a step within the
latency that the ``STEP_LEAD`` setting assumes (see "Sampling-phase detector
and phase steps" in the specification).

Resets
------

The three resets are asynchronous, active low, and synchronized inside the
block. All other logic resets synchronously, so each clock must run while its
reset is low, for at least two cycles of ``core_clk``, of the band's
``smp_clk`` or of ``ring_clk``. The block needs no order for correct operation,
because each input FIFO releases its read side first whatever the order. The
order below also starts the bands with programmed frequency words.

#. Start all clocks with every reset low.
#. Release ``core_rst_n`` and ``ring_rst_n``, in either order. The ring master
   sends idle bytes from the fall of ``ring_rst_n`` until two ``ring_clk``
   cycles after it rises.
#. Write the settings through the ring, ``FREQ_INIT`` of each band among them.
   A band loads ``FREQ_INIT`` when it enters acquisition, and a core reset
   returns it to 0.
#. Release ``smp_rst_n0`` to ``smp_rst_n3`` once the converters deliver words.
   Each band acquires from its first word, and the first aligned symbol leaves
   once all four bands have acquired.

Any reset can later be asserted on its own. What it does, and when each port
accepts the first transfer after it, is given in "Resets" of the ports and
registers document. In shift mode the reset synchronizers are bypassed and the
tester holds the resets.

A converter that stops must keep its clock running with ``adc_valid`` low, or
hold its ``smp_rst_n`` low until the clock runs again. A stopped clock leaves
no idle cycle behind, so the FIFO cannot flag the gap, and the band would go
on with a broken sample stream.

Keep-out for the sampling-clock PLL
-----------------------------------

The south-east corner from x = 256.608 um to the east edge and from the south
edge to y = 89.100 um (85.536 by 89.100 um, a quarter of the width by a third
of the height) is kept out for the converters' sampling-clock PLL. The block
has no cells there and no wire below M8, since placement and routing
blockages cover M1 to M7. The block's M8 and M9 supply straps cross the corner
as they cross the rest of the die. The chip may route over the keep-out on M8
and above, between those straps and on the layers above M9.

Power
-----

Signals use M1 to M7, and M8 and M9 carry power only. The supply pins are the
M9 straps of ``VDD`` and ``VSS``, 1.6 um wide, running north from
y = 1.071 um to 266.229 um. ``VSS`` straps are centred at x = 5.08 + 10.8n um
and ``VDD`` straps at x = 8.28 + 10.8n um (32 and 31 straps). Under them the block has M8 straps of the same width and pitch,
running east, M7 strap pairs every 5.4 um over the whole die, and M5 and M6
over the top's rows and the SRAMs. Each partition brings its own grid up to
M6, where the top's M7 straps drop onto it. The chip connects to the M9 straps
from the Pad layer through V9, or with M9 wires into their ends at the north
and south edges. In a mirrored instance the strap positions mirror with the
block.

Static IR drop is judged at SS, 0.63 V, and the 3% per rail is split between
the levels, because their drops add. The block's analysis feeds ``VDD`` and
``VSS`` at the M9 pins as ideal supplies, so the chip's own drop down to those
pins is outside the block's 3%.

.. list-table:: Power and IR drop at SS
   :header-rows: 1
   :widths: 40 22 22 16

   * - Item
     - Budget
     - Figure
     - Run
   * - block, sustained workload
     -
     - 116.6 mW
     - top-17
   * - one partition, sustained workload
     -
     - 18.09 mW
     - band-15
   * - one buffer SRAM, in IR analysis
     -
     - 4 mW
     - specification
   * - drop at the top, block pins to each partition's pins and the top's
       cells
     - 2.0% (12.6 mV)
     - VDD 7.89 mV (1.25%), VSS 7.45 mV (1.18%), each partition loaded
       with 18.09 mW
     - top-17
   * - drop inside a partition
     - 1.0% (6.3 mV)
     - 0.43%
     - band-15

In top-11 each SRAM counted 9.85 mW in the block's power, its 4 mW and the
5.85 mW at SS that the kit's view gives on its own. From top-12 on, the sign-off
configuration names the flow's copy of the view without power tables, so each
SRAM counts 4 mW. top-12 dropped 41.6% on VDD at the south strip, whose M6 VDD
strap had been cut. The corrected grid (top-16 and top-17) drops 1.25%.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Mode
     - Pins
     - Behaviour
   * - func
     - ``test_mode`` 0, ``scan_en`` 0
     - functional clocks, reset synchronizers active
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - every register on ``scan_clk`` at 100 MHz through the clock muxes,
       reset synchronizers bypassed, clock gates open

.. list-table:: Scan chains, lengths from the scan shift run of top-7
   :header-rows: 1
   :widths: 18 52 30

   * - Chain (``scan_in``, ``scan_out`` bit)
     - Registers
     - Flops
   * - 0
     - the top's ``core_clk`` registers
     - 2,861
   * - 1
     - the top's ``ring_clk`` registers
     - 94
   * - 2 + 2b
     - band b, ``core_clk`` registers
     - 7,012
   * - 3 + 2b
     - band b, ``smp_clk`` registers
     - 1,127

The ten chains hold 35,511 flops, and the longest takes 7,012 shift cycles,
about 70 us at 100 MHz. The kit's scan flop has only an inverted output, so
every flop inverts the bit it passes on. The reset synchronizers are in no
chain. Scan capture is not a timed mode, since only func and shift are
constrained. The scan shift run of top-17 passed through all ten chains with no wrong bit.

Estimates
---------

These figures rest on estimates and are marked so wherever they are quoted:

* Every path into or out of an SRAM, because the macro has a typical-only
  view, which is timed at SS and FF with a 10% derate.
* The SRAMs' share of power and IR drop, which is the specification's 4 mW a
  macro and no simulated figure.
* The top's sign-off timing, which reads each partition as its Liberty view.
  Flat timing across the hierarchy with both netlists (top-17) stands beside
  it.
* Power, which comes from workload activity without cell delays, so glitch
  power is left out.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None of them is
committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - the routed top with the partitions merged, and the partition alone.
       The buffer SRAM is an empty cell (``fakeregfile_128x64``), because
       the kit ships that macro without layout, so the chip must supply it.
   * - LEF
     - abstracts of the top and of ``ofdmrx_band`` with their pins and
       obstructions, the top's with ``SYMMETRY X Y`` from release 1.1 on. The top's abstract obstructs the whole outline on every
       layer that the block uses, the keep-out included, so the chip's
       floorplan has to take the keep-out from these notes. The
       partition's abstract has no SYMMETRY statement and so allows R0
       only, which is how all four copies stand in the top.
   * - Liberty
     - timing models of ``ofdmrx`` and of ``ofdmrx_band`` at SS (0.63 V,
       100 C), TT and FF, each written in a session of its own from the
       routed database and holding the arcs of both modes. The top's models
       are written from constraints without a driving cell, so the chip's
       own drivers count once.
   * - netlist
     - the final Verilog netlist of the top and of ``ofdmrx_band``
   * - SPEF
     - parasitics of each level; the kit has one set of extraction rules, so
       the slow and fast files come from one extraction
   * - SDC
     - one file per mode, func and shift, for each level
   * - database
     - the top's final OpenROAD database
   * - offset table
     - the scheduled offsets with their sinks, targets and reasons, and a
       second table with each offset's measured arrival at SS on the routed
       top. The two offsets of the SRAM read path are not needed, since those
       paths have hundreds of ps to spare, and ``joint_phase_cordic_input``
       is built (+64.4 to +71.3 ps for +75 ps in top-17).

``make handoff`` collects them under ``build/handoff`` from the routed
databases of both levels, and ``make handoff-check`` reads every view back in
a fresh session (22 views of top-17 and band-15 passed).

GDS merge
---------

The top's GDS holds the top cell ``ofdmrx``, the partition cell
``ofdmrx_band`` placed four times, the kit's standard cells and the via cells
of both levels. Every cell should be defined once, with the same content as in
the kit's GDS or the partition's own GDS, and only layers of the kit's layer
list should be drawn. A chip merge compares cells by name, so a cell that
shares a kit cell's name but not its content is a name clash, and a layer that
the kit does not know is no mask layer.

The top GDS of release 1.0 breaks both rules. We read it with the KLayout
Python module and compared every cell with the kit's GDS and the partition's
GDS:

* 205 standard cells and 9 via cells that both levels use hold every shape
  twice. ``TAPCELL_ASAP7_75t_R`` holds 66 shapes against the kit's 33. The
  ORFS stream step reads the kit's GDS and then the partition's GDS into one
  layout, and KLayout adds the shapes of a cell that is read again to the
  cell of that name that already exists. The geometry is unchanged, so the
  block's DRC and LVS passed, but a chip merge sees a clash with the kit's
  cells, and a KLayout merge at chip level would add the shapes once more.
* Layer 31/0 carries four rectangles in the top cell. They are the DEF's
  placement blockages: the soft blockages of the south strip, the north strip
  and the channel, and the hard blockage of the PLL keep-out. The platform's
  LEF/DEF layer map names a layer for placement blockages but gives it no
  number, so KLayout takes a free one while it reads the DEF. 31/0 is in no
  layer list of the kit. Note that the number is not stable. In a trial
  stream whose layer setup did not find the technology LEF, the same four
  rectangles came out on 1/0, the n-well layer.

The streams of release 1.1 and release 1.2 therefore leave the partition cell empty (ORFS
``do-gds`` with ``ofdmrx_band`` added to ``GDS_ALLOW_EMPTY`` and no
``ADDITIONAL_GDS``) and then run ``flow/scripts/stream_merge.py``. It copies
the partition's GDS into that cell, keeps one definition of every cell that
both files hold with the same content, gives a partition via cell whose
content differs the prefix ``ofdmrx_band_``, stops on any other clash, and
drops every layer that is not in the platform's layer list. Placement
blockages have no meaning in a GDS, so dropping 31/0 loses nothing.
``scripts/stream_check.py`` then checks the result. It fails on a cell
defined twice in the stream, on a kit or partition cell whose content differs
from its source, on an empty cell other than the SRAM, on a layer outside the
kit's list, and on a top or partition cell that draws on a layer that DEF
cannot produce (the n-well case above). ``scripts/stream_check_bad.py`` runs
it on spoiled copies of a good GDS, and each must fail.

Both scripts were run on the views of release 1.0, from a top stream written
again with the partition cell left empty:

.. list-table:: Top GDS of top-17, as streamed and as merged again
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ORFS merge (hand-off 1.0)
     - ``stream_merge.py``
   * - cells
     - 256
     - 256
   * - shapes
     - 1,013,794
     - 988,775
   * - shapes of ``TAPCELL_ASAP7_75t_R``
     - 66
     - 33
   * - layer 31/0
     - 4 rectangles in ``ofdmrx``
     - none
   * - stream check
     - FAIL, 216 faults (214 cells, two on 31/0)
     - PASS, 234 cells compared

The 25,019 shapes fewer are the 25,015 doubled shapes and the four
blockages. The spoiled copies (a cell defined twice, the tap cell doubled, a
box on 31/0, a box on 1/0 in the top cell, an empty partition cell, a
truncated file, a missing file and a missing layer list) all failed the
check. DRC and LVS were not run on the merged file, and the GDS of the
release 1.0 hand-off stays as it was built.
