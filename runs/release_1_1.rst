Release 1.1 ECO
===============

Release 1.1 makes a flagged word popped in ACQUIRE a loss of sync, as the
specification describes under "Changes in release 1.1". It is built as an ECO
on the routed 1.0 databases, which ``make`` rebuilds from the frozen RTL and
scripts.

1.0 rebuilt
-----------

The machine of the release build was replaced, so build/ started empty. On
this checkout (release 1.0's RTL and flow, with records and README on top)
``make -j3 top-gds`` rebuilt both levels from synthesis in 2 h 32 min (11:25
to 13:57, partition at 8 threads, top at 12), and ``make -j2 signoff
SIGNOFF_JOBS=6 SIGNOFF_BAND_JOBS=4 SIGNOFF_RUN_ARGS=--release`` then ran the
1.0 sign-off configurations on those databases with every own script. Both
release runs passed:

.. code-block:: text

   SIGNOFF PASS ofdmrx_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 3527 s
   SIGNOFF PASS ofdmrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check now runs (27 and 30 checks against 26 and 29 in the clone of
the release build). Every figure equals band-15's and top-17's: partition
setup +15.0 ps and hold +1.7 ps, top setup +11.6 ps and hold +12.7 ps, flat
hold +3.2 ps at FF in both modes, the joint phase offset 13.3 ps from its
target, hold buffers 3.41% and 6.83%, SLVT 4.7% and 21.9%, 0 of 1,498 n-wells
untapped, and every hand-off view read back.

The loss decode in the 1.0 netlist
----------------------------------

Synthesis recoded the sequencer one-hot (``state[0]`` is ACQUIRE, ``[1]``
ALIGN, ``[3]`` SYMBOL) and merged ``replay`` with ``stat_sync_loss``. The loss
net is driven by ``u_cp_sync/_474_``:

.. code-block:: text

   loss  = NOR2(_187_, _192_)
   _187_ = NAND2(available & gap, ALIGN | SYMBOL)
   _192_ = (~take_in_state | position == 0) & ~ALIGN

A search of every flop's fan-in for the gap bit that does not pass through
the loss net found two more places where the decode was merged:

- ``u_cp_sync/_479_`` computes ``~loss & read_reset_n`` from ``_187_`` and
  ``_192_``. It feeds ``acq_clear``, ``stat_sync``, the state flops and
  ``acq_count[1]`` to ``[7]``.
- ``drop_word``'s AOI211 (``u_cp_sync/_618_``) builds its own ``~loss`` from
  ``_186_`` and ``_191_``.

The subterms ``_186_``, ``_187_``, ``_190_`` and ``_191_`` also feed the
position, align and second-half logic and the FIFO's read pointer, whose
functions do not change, so the edit leaves them alone. ``stat_sync_loss``
(and with it ``replay``), ``acq_count[0]`` and the correlator's clear tree
read the loss net itself.

The netlist edit
----------------

``flow/scripts/eco_band_edit.tcl`` checks the 1.0 cells and pins that it
relies on, then adds the one case that 1.1 adds, ``acquire_gap = available &
gap & ACQUIRE & ~second_half``, to each of the three places:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Place
   * - ``eco_acquire`` INVx1 (L)
     - ACQUIRE from ``state[0]``'s buffered QN
     - new
   * - ``eco_acquire_gap_n`` NAND3x1 (L)
     - ``~acquire_gap``
     - new
   * - ``eco_loss`` OAI21x1 (SL)
     - ``loss = ~((_187_ | _192_) & ~acquire_gap)``
     - replaces ``_474_`` on the 1.0 loss net
   * - ``eco_not_loss`` AND2x2 (L)
     - ``_193_ = _479_'s output & ~acquire_gap``
     - after ``_479_``
   * - ``eco_drop`` AND2x2 (L)
     - ``drop_word`` D = ``_618_``'s output & ``~acquire_gap``
     - after ``_618_``

The loss net keeps its name, its buffer tree and every load. Every 1.0 cell is
LOCKED during ``detailed_placement``, so only the five new cells move (0.5 um
at most), and the fillers in a 1.5 um window round each are taken out (380)
and placed again with the prefix ``ECO_FILLER_``. Twelve nets change: the five
new ones, the loss net, ``_193_`` and ``_127_`` (new drivers), ``_187_`` and
``_192_`` (the removed cell's pins) and ``_133_``, ``_145_`` and ``_184_``
(one more load each).

Held-wiring route
-----------------

``flow/scripts/eco_route_held.py`` reads the edited DEF in a scratch session,
turns the other 65,942 nets into special nets whose 1,129,781 wire and via
shapes are special wiring, and routes the twelve nets (global, then detailed
route). ``flow/scripts/eco_splice.py`` puts their wiring into the edited DEF,
and ``flow/scripts/eco_final.tcl`` reads that DEF back, checks placement and
that no net is left without wires, and writes the ECO database. On the trial
(4 threads):

.. code-block:: text

   [INFO ECO] 65942 nets held as special wiring (1129781 shapes), 12 nets to route
   [INFO ECO] detailed route of the changed nets: 0 markers
   eco_splice: 12 nets and 0 vias spliced into build/eco_try/7_3_spliced.def
   [INFO FLW-1123] 260111 cells, 65956 nets

The route took 2 min 46 s. ``make band-eco-gds`` runs the same steps as make
stages on the rebuilt 1.0 partition.

Not yet run
-----------

At this commit the patches under eco/ (RTL, reference model, case generator,
testbench and cases), the resynthesis of the patched partition, both ECO
sign-off runs, the clock-arrival comparison, flat timing and the offset check
on the ECO databases, the top's ECO with its offset trim, and the 1.1 hand-off
have not been run.
