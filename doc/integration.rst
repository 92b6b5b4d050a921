===============================
Tolentino-JET integration notes
===============================

``jet_builder`` is one hard block for the correlator chip. It takes four
candidate lanes and a vertex word on its west edge, sends 16 jets an event on
its east edge, and has the register ring with its clock and reset, and the scan
ports, on its south edge. Its outline is about twice as wide as tall, 329.0 x
165.0 um after the trial synthesis, with power on M8 and M9. The Makefile
builds the hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and
SDC. The ports, word formats and registers are given in the Tolentino-JET
interface, and these notes cover what the chip must provide.

Clocks
======

======================  ==========  =====================================
clock                   pin, edge   period
======================  ==========  =====================================
``clk``                 west        943 ps in function mode, 10 ns shift
``ring_clk``            south       20 ns in function mode, 10 ns shift
======================  ==========  =====================================

The two clocks are asynchronous, and the block assumes no phase relation
between them. The chip's tree drives each clock at its pin, and the block's own
tree is balanced inside, with its insertion delay in the Liberty view. The
block generates no clock.

Resets
======

``rst_n`` (west) and ``ring_rst_n`` (south) are active low and may be asserted
and released at any time, independently, because each is synchronised inside
the block in its own domain. Each must stay low for the minimum length that the
interface gives, which for ``rst_n`` in function mode is set by 3 ``ring_clk``
cycles (60 ns). A core reset alone returns the core to the default
configuration, and the host must then commit the configuration again. A ring
reset alone leaves the core running on the configuration it has.

Pins and budgets
================

=============================  =====  ======================================
ports                          edge   budget outside the block
=============================  =====  ======================================
``lane_*``, ``pv_*``           west   380 ps input delay (the deserializers
                                      are adjacent)
``jet_*``                      east   470 ps output delay (the link logic is
                                      across the die)
``ring_i_*``, ``ring_o_*``     south  9 ns input and output delay
``scan_in``, ``scan_out``      south  5 ns input and output delay in shift
                                      mode (half the period)
=============================  =====  ======================================

Every input and output is registered at the pin inside the block.

What the source must do
=======================

The lanes have no ready, so the block never stalls its source, and the source
must keep the following rules:

* Send every event on all four lanes, with ``sof`` (candidate bit 63) on each
  lane's first word and ``tlast`` on each lane's last word. ``sof`` frames the
  lanes after a core reset, and without it no event is accepted.
* Pad every event with empty words (pt = 0) so that its last word comes at the
  same fixed offset from its first. The block measures the event interval from
  one event's end to the next, so events of different lengths can end closer
  than they started.
* Keep event ends at least 7S + 32 = 144 ``clk`` cycles apart. An event that
  ends sooner after the last accepted one is dropped whole and counted.
* Send no word of the next event on a lane before every lane has ended the
  current one.
* Send one vertex word per event, after the previous event's first word and no
  later than the event's own first word.

What the receiver must do
=========================

The jet lane has no ready either. The receiver must take 16 beats in 16
consecutive cycles for every accepted event, the last with ``jet_tlast``. A
core reset can cut a burst short, and the receiver must drop a burst that ends
without ``jet_tlast``. The latency from an event's last word to its 16th beat
is the same for every event.

What the host must do
=====================

The host writes settings on the ring at any time and then sends a commit. A
commit that comes back with ``done`` set was rejected, because the previous
commit's handshake was still under way, and the host sends it again. The new
settings apply from the next event, or at once when the block is idle. The
status counters are read from the snapshot of the last completed commit. After
a core reset the host commits again.

Scan
====

There are 17 chains: 16 on ``clk``, each running through a segment of the
top's flops and then one tile chain, and one on ``ring_clk`` through the
top's ring flops and every tile. ``scan_en`` selects shift mode and also holds
every clock gate open, and the chip must hold it low in function mode. Both
clocks shift at 10 ns.

Power
=====

The block has an M8 and M9 mesh over the whole die, fed at the chip's bumps
with one feed point a rail every 50 um on M9. The 3% static IR-drop limit a
rail is shared out as 1% inside the tiles and 2% in the top, measured from the
bumps, so the chip's drop up to the bumps is outside this budget. The analysis
takes 1.2 mW for each 64x64 memory and 1.6 mW for each 128x64 memory.

Keep-out
========

A 25 x 25 um area in the spine, west of the centre, is left free of cells and
of wiring on M1 to M7 for the chip's process and thermal monitor. Its final
place is the hottest window in the power map of the first full pass, and the
top's floorplan script sets its coordinates.

Memory models
=============

The ten memories are the kit's register-file macros, which come with abstract
views and a Liberty model at a single typical corner only (TT, 25 C, 0.7 V).
Every timing figure of a path into or out of a memory at the slow and fast
corners, and every memory power figure, is therefore an estimate, and so are
the IR-drop figures that rest on the memory power above.
