Jaconet-OFDMRX integration notes
================================

The block is delivered as one hard macro, ``ofdmrx``, which holds four
hardened ``ofdmrx_band`` partitions and eight buffer SRAMs. The chip places it
twice, once per polarization. Its ports and registers are specified in
"Jaconet-OFDMRX ports and registers", and its floorplan and clocking in the
"Jaconet-OFDMRX specification".

Sign-off state
--------------

The sign-off state of each level is given in the README, because it changes
from run to run. Until the README says that every level is signed off, the
views below come from the best routed database and carry its open items.

Independent of that state, these are not covered by the block's sign-off:

* Timing that involves the SRAMs rests on the macro's typical-only view with
  a 10% derate, so those figures are estimates.
* Scan capture is not a timed mode. Only func and shift are constrained.
* The block is built for ``FFT_POINTS`` = 64. A 32-point build is not
  specified yet.
* The chip's supply grid above the block's supply pins is outside the block's
  IR budget.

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
     - the routed top with the partitions and SRAMs merged, and the
       partition alone
   * - LEF
     - abstracts of the top and of ``ofdmrx_band`` with their pins and
       obstructions
   * - Liberty
     - timing models of ``ofdmrx_band`` at SS (0.63 V, 100 C), TT and FF,
       each holding the arcs of both modes; the top has no timing model yet
   * - netlist
     - the final Verilog netlist of the top and of ``ofdmrx_band``
   * - SPEF
     - parasitics of each level; the kit has one set of extraction rules, so
       the slow and fast files come from one extraction
   * - SDC
     - one file per mode, func and shift, for each level
   * - offset table
     - the planned scheduled offsets with their sinks and reasons; none is
       built, since the paths they were planned for have hundreds of ps to
       spare

``make handoff`` collects them under ``build/handoff``. The top's entries need
its routed database, which does not exist yet.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Pin
     - Frequency
     - Requirement
   * - ``core_clk``
     - 1.0625 GHz
     - from the chip's DSP clock. Insertion inside the block is at most
       600 ps from the pin, scheduled offsets included, and the Liberty gives
       the figure.
   * - ``smp_clk0`` to ``smp_clk3``
     - 531.25 MHz
     - forwarded by each converter slice with its data, any phase. The block
       is tested from 200 ppm slow to 200 ppm fast against ``core_clk``.
   * - ``ring_clk``
     - 100 MHz
     - asynchronous to the others
   * - ``scan_clk``
     - 100 MHz
     - shift mode only

The block matches the four bands by time, so it carries a skew between the
bands' symbol starts of at most 16 core cycles (about 15 ns), the
specification's skew limit. That skew includes every difference in converter
latency and in the optical path. The four converter clocks must come from one
source, because a rate difference between them makes the skew grow without
bound. Two converters 200 ppm apart would use up the 16 cycles in about
2,000 symbols. A skew from 17 to 22 cycles makes every group fail and
shows in ``DISCARD_COUNT``. A larger skew is taken for a lead of the next
symbol and is not detected.

Resets
------

The three resets are asynchronous, active low, and synchronized inside the
block. All other logic resets synchronously, so each clock must run while its
reset is low: at least two cycles of ``core_clk``, of the band's ``smp_clk``
or of ``ring_clk``. What each reset does on its own is given in "Resets" of
the ports and registers document.

A converter that stops must keep its clock running with ``adc_valid`` low, or
hold its ``smp_rst_n`` low until the clock runs again. A stopped clock leaves
no idle cycle behind, so the FIFO cannot flag the gap, and the band would go
on with a broken sample stream.

After ``core_rst_n`` every band acquires at once with the reset value of
``FREQ_INIT``, which is 0. To start the bands with programmed frequency words,
keep the four ``smp_rst_n`` low after ``core_rst_n`` rises until the ring has
written ``FREQ_INIT``, since a band loads it when it enters acquisition.

Port budgets
------------

Budgets are in ns against the named clock. The SDC states the driver and the
load assumed at every port.

.. list-table::
   :header-rows: 1
   :widths: 30 16 22 32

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
   * - ``scan_in``, ``scan_en``
     - ``scan_clk``
     - input 4
     - shift mode
   * - ``scan_out``
     - ``scan_clk``
     - output 4
     - shift mode
   * - resets
     -
     - asynchronous
     - only the wire to each synchronizer is bounded

Each converter's data and clock enter on the south edge side by side, and the
hold budget counts from the clock at the block pin. The chip must deliver the
four ports with data and clock matched up to that pin. The step outputs are
timed to ``core_clk`` only, and the converter must apply a step within the
latency that the ``STEP_LEAD`` setting assumes (see "Sampling-phase detector
and phase steps" in the specification).

Floorplan and keep-out
----------------------

The outline is about 230 by 180 um, with the converter ports on the south
edge, the demapper port on the north edge and the clock, reset, ring and
test pins on the west edge. The south-east corner, a quarter of the width by
a third of the height, is a keep-out for the converters' sampling-clock PLL.
The block has no cells and no signal wires below M8 there. Signals use M1 to
M7, and M8 and M9 carry power.

Power
-----

Static IR drop is judged at SS, 0.63 V, and the 3% per rail is split between
the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - IR budget
     - Load in the analysis
   * - top, block supply pins to each partition's supply pins
     - 2.0% (12.6 mV)
     - each partition at its own signed-off SS power, each SRAM at 4 mW
   * - partition, its supply pins to its cells
     - 1.0% (6.3 mV)
     - the partition's power under the sustained workload

Each buffer SRAM is taken at 4 mW in IR analysis, which is its whole figure
(the macro's own Liberty power is left out). The block's total power at SS
comes from the sign-off power run of the top under the sustained workload,
and the README gives it once that run exists.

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
     - every register on ``scan_clk`` through the clock muxes, reset
       synchronizers bypassed, clock gates open

There are ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``: chain 0
holds the top's core registers, chain 1 its ring registers, and chains 2 + 2b
and 3 + 2b the core and ``smp_clk`` registers of band b. The reset
synchronizers are not in any chain. The chain lengths come from the scan
insertion of each level and are listed in its run record.
