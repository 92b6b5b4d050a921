Trial synthesis, sizing and the first top placement
===================================================

The first synthesis of each level at S = 16 (``make tile-synth``, ``make top-synth``, SS
Liberty, LVT with SLVT allowed, scan flops swapped in one for one after the floorplan)
set the planned sizes in the specification.

Cell counts
-----------

==========================  ===============  ==========================================
level                       planned          first synthesis (as placed)
==========================  ===============  ==========================================
``jet_tile``                about 22,000     10,573 (11,096 placed, 1,963 flops)
``jet_builder`` own logic   about 16,000     34,006 with the 18 macros, 13,484 flops
                            (22,000 to       (43,111 placed, 58,141 to 61,115 routed
                            26,000 counted)  with hold buffers)
eight tiles and the top     about 192,000    118,590 synthesised, about 156,500 routed
==========================  ===============  ==========================================

Of the top's own logic, the feeder is 20,643 cells (the eight write queues about 2,150
each, 1,008 of them entry flops), the merge 7,532 and the ring, take and reset logic
5,027. ``SLOTS`` is kept at 16: a bank holds four events in 64 words, so S cannot grow
past 16, and 16 gives the count nearest 192,000. No logic was added to reach a size.

The top's own logic is over the 32,000 cells that the top's limits file calls its
ceiling, though within the sign-off's size bar of 1.5 times that figure. It stands in
``signoff/pending`` as ``jet_builder_cells``.

First top placement
-------------------

The first placement against the placed tile's views (``make top-place``, then
``make top-timing TOP_STAGE=3_place``) missed setup by 69.5 ps, on paths from the scan
input ports straight into the tiles' scan inputs::

    471.5  input external delay       scan_in[6] (in)
    920.2  data arrival               u_tile3/scan_in[0] (jet_tile)
    850.7  data required
    -69.5  slack (VIOLATED)

The constraints had given the scan ports half the period outside in every mode. The
chains carry no data outside shift mode, so the ports now take a tenth of the period
there and half of the 10 ns period in shift. Timed again on the same placement, the
worst path was the top's own, +34.6 ps from a lane's release flop into the filter stage.

========================  ========  ======  =========
run                       WNS (ps)  TNS     hold (ps)
========================  ========  ======  =========
before the scan budgets   -69.5     -69.5   +11.1
after                     +34.6     0       +11.1
========================  ========  ======  =========

Both are with ideal clocks and placement parasitics.
