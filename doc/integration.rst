===============================
Tolentino-JET integration notes
===============================

``jet_builder`` is one hard block of the correlator chip. It takes four candidate
lanes and a vertex word on its west edge, sends 16 jets an event on its east edge,
and has the register ring with its own clock and reset, and the scan ports, on its
south edge. Inside it sit eight copies of the hardened clustering tile
``jet_tile``. The ports, word formats and registers are given in the Tolentino-JET
interface.

The figures come from the routed tile of run tile-r2, which signed off (SIGNOFF PASS),
and the routed top of run top-r2, which has not (SIGNOFF FAIL, see Open items). Where
a figure was measured while writing the hand-off views, it names ``make handoff`` on
that run. Figures marked (F) will change with the top's final run, because the
keep-out is moving and the top's power grid and scan order are being reworked.

Outline and size
================

=================  ===================  =============================  ==========================
item               ``jet_tile``         ``jet_builder``                specification
=================  ===================  =============================  ==========================
outline            72.738 x 42.930 um   330.966 x 165.780 um           the outlines at RTL freeze
area               3,123 um2            54,868 um2                     goals of 3,123 and 54,868
                                                                       um2
cells synthesised  10,573               33,098 of its own              ceilings of 22,000 and
                                                                       66,000, twice these
cells placed       11,927 (tile-r2)     61,115 of its own (top-r2, F)
signal routing     M1 to M6             M1 to M7                       M8 and M9 carry power
=================  ===================  =============================  ==========================

The whole design synthesised to 117,636 cells at RTL freeze. The tiles sit in a north
row (``u_tile0`` to ``u_tile3``, R0) and a south row (``u_tile4`` to ``u_tile7``,
mirrored MX) on either side of a central spine, with their pins facing it.

Pins
----

Pins of ``jet_builder``, read from the hand-off abstract of top-r2:

======  ======  =====  ====================  =================================================
edge    pins    layer  span                  ports
======  ======  =====  ====================  =================================================
west    277     M4     y 48.1 to 117.5 um    ``clk``, ``rst_n``, ``lane_tvalid[3:0]``,
                                             ``lane_tlast[3:0]``, ``lane_tdata[255:0]``,
                                             ``pv_valid``, ``pv_z[9:0]``
east    66      M4     y 78.3 to 100.5 um    ``jet_tvalid``, ``jet_tlast``, ``jet_tdata[63:0]``
south   103     M5     x 135.6 to 195.5 um   ``ring_clk``, ``ring_rst_n``, ``ring_i_valid``,
                                             ``ring_i_data[31:0]``, ``ring_o_valid``,
                                             ``ring_o_data[31:0]``, ``scan_en``,
                                             ``scan_in[16:0]``, ``scan_out[16:0]``
north   0
======  ======  =====  ====================  =================================================

Every signal pin is a 0.084 x 0.024 um shape on M4 or a 0.024 x 0.084 um shape on M5.
The tile's 174 signal pins all lie on its south edge on M5, from x 8.75 to 71.63 um,
and are reached only by the top.

Power
=====

Supply pins
-----------

The block has one supply, VDD, and its ground, VSS. The top's abstract gives both as
the M9 straps of the top's mesh, and the tile's gives them as its M7 straps, onto
which the top's M8 straps drop.

=========  ======  ======  =====================================  ========  ==========  ===================
level      net     layer   straps                                 width     pitch       length
=========  ======  ======  =====================================  ========  ==========  ===================
top (F)    VSS     M9      27, west edges at x = 3.28 + 12.5 k    1.6 um    12.5 um     y 3.280 to 163.796
top (F)    VDD     M9      26, west edges at x = 5.88 + 12.5 k    1.6 um    12.5 um     y 1.436 to 162.436
tile       VSS     M7      7, west edges at x = 3.508 + 10.8 k    0.544 um  10.8 um     y 1.071 to 41.859
tile       VDD     M7      7, west edges at x = 4.18 + 10.8 k     0.544 um  10.8 um     y 1.071 to 41.859
=========  ======  ======  =====================================  ========  ==========  ===================

Coordinates are in um from the lower left corner of each level's outline, with k
counting from 0. Each VDD strap lies 1.0 um east of a VSS strap. Under the M9 straps
the top has M8 straps of the same width and pitch running east to west.

Feed points and drop
--------------------

The static IR-drop analysis feeds the mesh at the chip's bumps, one feed point a rail
every 50 um in both directions, on the M9 straps. The chip's bumps must stand at these
places, or the drop figures below no longer hold.

=========  ===============================  ======================  ======
rail       x (um)                           y (um)                  points
=========  ===============================  ======================  ======
VDD (F)    19.18 + 50 k, k = 0 to 6         32.5, 82.5 and 132.5    21
VSS (F)    16.58 + 50 k, k = 0 to 6         32.5, 82.5 and 132.5    21
=========  ===============================  ======================  ======

The specification allows 3% of static drop a rail, measured from the bumps, and
splits it 0.5% inside the tile and 2.5% in the top, because the two drops add at every
tile cell. The chip's own drop up to the bumps is outside this budget.

======================  ========================  =====  ================================
level                   drop                      limit  run
======================  ========================  =====  ================================
tile                    0.22% (1.5 mV)            0.5%   tile-r2 sign-off
top, VDD (F)            3.45% (24.1 mV)           2.5%   top-r2, ir check alone
top, VSS (F)            5.59% (39.1 mV)           2.5%   top-r2, ir check alone
======================  ========================  =====  ================================

The worst drop of top-r2 lies at region bank 7 (290.1, 63.0 um), whose supply pins
reach the mesh only through the memory grid's M5 straps and the spine's M6 straps, and
the top's grid is being changed there.

Current
-------

Sign-off's power check reads 91.68 mW for the block at TT (0.70 V) on the testbench's
sustained workload (17.2 us), which is 131 mA a rail (F, top-r2). One tile draws 1.301
mW (1.9 mA) on its own run (tile-r2). Note that the memories weigh heavily in the top's
figure and rest on estimates. Their typical Liberty gives 5.83 mW each (58.29 mW for
the ten), and sign-off's macro figure of 81.50 mW equals that plus the tiles' 10.41 mW
plus the 12.80 mW that the specification assigns to the memories for IR (1.2 mW a bank,
1.6 mW a jet memory). The memories are therefore counted twice in the 91.68 mW, and
without the second count the block draws 78.9 mW (113 mA).

Clocks
======

============  ==========  ========  =====  ===============  ===============  ===============
clock         pin         function  shift  SS               TT               FF
============  ==========  ========  =====  ===============  ===============  ===============
``clk``       west, M4    943 ps    10 ns  362.4 ps (F)     273.2 ps (F)     222.6 ps (F)
``ring_clk``  south, M5   20 ns     10 ns  200.4 ps (F)     151.8 ps (F)     124.2 ps (F)
tile clk      south, M5                    159.0 ps         115.7 ps         91.4 ps
tile ring     south, M5                    61.2 ps          45.3 ps          36.2 ps
============  ==========  ========  =====  ===============  ===============  ===============

The two clocks are asynchronous, and the block assumes no phase relation between them.
The chip's tree drives each clock at its pin, and the block's own tree starts there.
The figures at each corner are the mean register arrival, the insertion delay from the
pin to the level's own registers averaged over them, which is the reference of every
port budget below. They were read by ``make handoff`` on top-r2 and tile-r2, and equal
sign-off's ``clock_arrival`` figures. The Liberty views carry the tree as the clock
pin's minimum and maximum clock tree path, which read as follows at an input slew of 0
and grow a little with a slower edge at the pin.

================  ===============  ===============  ===============
clock             SS               TT               FF
================  ===============  ===============  ===============
``clk`` (F)       303 to 371 ps    231 to 285 ps    189 to 240 ps
``ring_clk`` (F)  132 to 206 ps    104 to 156 ps    88 to 129 ps
tile clk          127 to 156 ps    94 to 114 ps     75 to 91 ps
tile ring         44 to 50 ps      34 to 38 ps      28 to 31 ps
================  ===============  ===============  ===============

The views set the source latency to 0, so the chip adds its own. As a cross-check, the
top's SS view gives ``clk`` a minimum period of 868.5 ps, which is the 943 ps period less
the worst setup slack of 74.5 ps read when its constraints were written out (F).

Port budgets
============

The budgets of the specification are set against the clock edge as it reaches the
block's registers, not as it enters the pin. For example, a lane word may reach its pin
up to 380 ps after the edge that reaches the block's registers 362.4 ps after the
``clk`` pin at SS, so the chip's launching flops must be clocked with about that
insertion delay, and their clock-to-output and wires must fit in the 380 ps. In the
constraints every delay is given with ``-reference_pin`` on the register whose arrival
lies nearest the mean at all three corners.

=======================================  ============  ================  ===============  =====
ports                                    clock         function          shift            min
=======================================  ============  ================  ===============  =====
``lane_*``, ``pv_*``                     ``clk``       input 380 ps      input 1 ns       0
``jet_*``                                ``clk``       output 470 ps     output 1 ns      0
``ring_i_*``                             ``ring_clk``  input 9 ns        input 9 ns       0
``ring_o_*``                             ``ring_clk``  output 9 ns       output 9 ns      0
``scan_in[15:0]``, ``scan_out[15:0]``    ``clk``       94.3 ps           5 ns             0
``scan_in[16]``, ``scan_out[16]``        ``ring_clk``  2 ns              5 ns             0
``rst_n``, ``ring_rst_n``                none          943 ps at most    943 ps at most   none
``scan_en``                              none          held at 0         held at 1
=======================================  ============  ================  ===============  =====

The resets are bounded to 943 ps from the pin to their synchronisers, with no hold
check. Every data input and output is registered at the pin inside the block. The scan
ports take a tenth of the period outside shift and half of it in shift. In shift mode
the lanes and the jet lane carry no data and take a tenth of the 10 ns period. The tile's ports take
55% of each period outside the tile (518.65 ps of 943 ps), measured against the tile's
own mean register arrival, and flat timing across the hierarchy checks the split. On
tile-r2 and top-r2 it passed with a worst flat setup slack of 27.3 ps and hold slack of
7.7 ps (``make flat-timing``, F).

Resets
======

``rst_n`` (west) and ``ring_rst_n`` (south) are active low and asynchronous at the pin.
Each is synchronised inside the block in its own domain and clears only that domain, so
they may be asserted and released in any order. The interface (section Resets) gives
what each clears.

===============================  ==========================================  ===========================
item                             ``rst_n``                                   ``ring_rst_n``
===============================  ==========================================  ===========================
minimum time low                 16 ``clk`` cycles and 3 ``ring_clk``        4 ``ring_clk`` cycles
                                 cycles, whichever is longer (60 ns in       (80 ns in function mode)
                                 function mode)
outputs idle                     ``jet_tvalid`` low from the cycle after     ``ring_o_valid`` low from
                                 edge 4 of the fall                          the cycle after edge 4
first accepted transfer          lane or vertex word at edge 6 after the     packet at edge 5 after the
                                 rise                                        rise
===============================  ==========================================  ===========================

Both clocks must run while either reset is low. At power-up the chip holds both resets
low together for their minimum lengths and may release them in either order. The first
event after a core reset must start at or after edge 6, with ``sof`` set on every lane.
Because a core reset returns the core to the default configuration, the host commits
its configuration again once both resets are high.

What the source must do
=======================

The lanes have no ready, so the block never stalls its source, and the source must keep
the following rules:

* Send every event on all four lanes, with ``sof`` (candidate bit 63) on each lane's
  first word and ``tlast`` on each lane's last word. ``sof`` frames the lanes after a
  core reset, and without it no event is accepted.
* Pad every event with empty words (pt = 0) so that its last word comes at the same
  fixed offset from its first. The block measures the event interval from one event's
  end to the next, so events of different lengths can end closer than they started.
* Keep event ends at least 7S + 32 = 144 ``clk`` cycles apart. An event that ends
  sooner after the last accepted one is dropped whole and counted.
* Send no word of the next event on a lane before every lane has ended the current one.
* Send one vertex word per event, after the previous event's first word and no later
  than the event's own first word.

What the receiver must do
=========================

The jet lane has no ready either. The receiver must take 16 beats in 16 consecutive
cycles for every accepted event, the last with ``jet_tlast``. A core reset can cut a
burst short, and the receiver must drop a burst that ends without ``jet_tlast``. The
latency from an event's last word to its 16th beat is the same for every event.

What the host must do
=====================

The host writes settings on the ring at any time and then sends a commit. A commit that
comes back marked was rejected, because the previous commit's handshake was still under
way, and the host sends it again. The new settings apply from the next event, or at
once when the block is idle. The status counters are read from the snapshot of the last
completed commit.

Scan
====

The block has 17 chains, and no chain mixes clocks. Both clocks shift at 100 MHz (10
ns). The lengths below were traced in top-r2's routed netlist by the scan shift check's
tracer, and the scan shift simulation passed on chains of these lengths (runs record
Scan shift, four-state reset and flat timing, section Scan shift).

==========  ======================  ============  ====================  ===================================
chain       ports                   clock         flops                 order from ``scan_in``
==========  ======================  ============  ====================  ===================================
0 to 15     ``scan_in[2t+c]``,      ``clk``       1,690 (1,691 in       top segment of 782 flops (783 in
            ``scan_out[2t+c]``                    chain 6) (F)          chain 6), then chain c of
                                                                        ``u_tile``\ t (908 flops) (F)
16          ``scan_in[16]``,        ``ring_clk``  2,100 (F)             924 top ring flops, then chain 2
            ``scan_out[16]``                                            of ``u_tile0`` to ``u_tile7`` in
                                                                        turn (147 flops each) (F)
==========  ======================  ============  ====================  ===================================

The kit's scan flops have only an inverted output, so a chain comes out inverted when
its flops and inverters add up to an odd number of inversions. Chain 6 comes out
inverted and every other chain upright (F). The longest chain takes 2,100 shift cycles,
21 us at 10 ns.

``scan_en`` selects shift mode and also holds every clock gate open, and the chip must
hold it low in function mode. Sign-off times both modes with ``scan_en`` held constant,
so no edge of it is signed off. The layout was repaired with ``scan_en`` timed as a
``clk`` input 94.3 ps after the mean register arrival. Timed that way on top-r2's
database at SS, it reaches its farthest load, a clock gate's enable, 497 ps after the
pin, with 106 ps to spare within 943 ps (F). The chip should change ``scan_en`` with both
clocks stopped, or at least one shift period ahead of the next clock edge.

Monitor keep-out
================

The spine keeps a window free for the chip's process and thermal monitor. The layout
has no rows and no cells there, and no wires below M8. The hand-off abstract leaves the
window open on M1 to M7, and ``make handoff`` checks that no shape of the block lies
inside it on those layers.

==================  ===============================================================
item                value
==================  ===============================================================
window              x 119.700 to 145.350 um, y 70.110 to 95.760 um (F, top-r2)
size                25 x 25 um asked, and 25.65 x 25.65 um as laid, since its
                    edges are widened to the global router's grid
blocked             placement, and routing on M1 to M7
above it            the M8 and M9 mesh, which the monitor must not use
final place         moving (F), since the first power map put it at x 132.3 to
                    157.3 um, and its final place comes from a map taken without it
==================  ===============================================================

Register files
==============

The ten memories (eight ``fakeregfile_64x64`` region banks and two
``fakeregfile_128x64`` jet memories) are the kit's register-file macros, and the kit
gives them less than a full set of views.

============  ==================================  ===================================================
view          what the kit gives                  what it leaves estimated
============  ==================================  ===================================================
timing        Liberty at TT (0.7 V, 25 C) only    every SS and FF path into or out of a memory,
                                                  timed on the typical view with 10% of derate
                                                  either way, and the top's Liberty arcs through
                                                  them
power         the same typical Liberty            the memories' share of the block's current, while
                                                  the IR analysis takes the specification's 1.2 and
                                                  1.6 mW
layout        an abstract (LEF), no GDS           the merged GDS holds them as empty cells, so its
                                                  DRC and LVS do not see them, and the chip must
                                                  merge their layout
============  ==================================  ===================================================

Every figure above that rests on these views is an estimate, the IR drop included.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/jet_tile/`` and
``build/handoff/jet_builder/``, with ``build/handoff/MANIFEST.txt``, which lists each
file with its size and checksum, the make target and run that wrote it, and the commit.
None of these files is committed.

=========  ===========================================  ========================================================
view       files (in each level's folder)               written from
=========  ===========================================  ========================================================
GDS        ``gds/LEVEL.gds``                            the flow's GDS, which for the top is the flow's merge
                                                        of the top, the routed tile and the kit's cells
LEF        ``lef/LEVEL.lef``                            the tile's abstract with every used layer obstructed
                                                        whole, and the top's with the shapes as laid, the
                                                        supply pins on the M9 straps and the keep-out open
                                                        below M8
Liberty    ``lib/LEVEL_SS.lib``, ``_TT``, ``_FF``       each corner in a session of its own, without the
                                                        constraints' driving cells and with a source latency
                                                        of 0, the tile on the flow's extraction and the top on
                                                        sign-off's
netlist    ``netlist/LEVEL.v``,                         the final database, the first without fill, taps and
           ``netlist/LEVEL_physical.v``                 decaps, the second with them and the supply pins
SPEF       ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``     sign-off's extraction of the final layout, one
                                                        extraction for all three corners, the top's holding
                                                        the top's own nets only (the flow's own extraction
                                                        stands in where sign-off has not run, and the
                                                        manifest says which)
SDC        ``sdc/LEVEL_func.sdc``, ``_shift``           the constraints, evaluated on the final database with
                                                        sign-off's extraction at all three corners and
                                                        written out, with the mean register arrivals in the
                                                        header
=========  ===========================================  ========================================================

The sessions that write the views time top-r2 with 74.5 ps of setup slack and 8.0 ps of
hold slack, against sign-off's 79.8 and 8.0 ps (F), and tile-r2 with 25.6 and 10.2 ps,
against 27.3 and 10.0 ps. They apply the derates without removing clock reconvergence
pessimism, which accounts for part of the difference.

The written constraints stand alone. They source no file and call no procedure. They
keep the constraints' driving cell (``BUFx2_ASAP7_75t_L``) and 4 fF loads, which the
chip replaces with its own, and name their reference registers by their names in the
final netlist, so they hold only for that netlist.

To rebuild the views, both levels must be routed, the tile's views written (``make
tile-views``) and each level's sign-off run, because the SPEF comes from it. Then
``make handoff`` takes the final databases under ``build/tile`` and ``build/top``
(``HANDOFF_TOP_BUILD`` and ``HANDOFF_TILE_BUILD`` name others, and ``HANDOFF_TOP_RUN``
and ``HANDOFF_TILE_RUN`` the runs for the manifest). It needs nothing outside the
repository and the installed tools, and took 1.5 minutes on two threads for top-r2.
It fails where a check below fails.

========================  ===============================================================================
check                     what it compares
========================  ===============================================================================
GDS                       the top cell and its outline, eight ``jet_tile`` placements whose cell has the
                          same instances and merged geometry as the tile's own GDS, and eight banks and
                          two jet memories
LEF                       the macro name, VDD and VSS as power and ground on the supply layer alone, one
                          pin for every port of the netlist, and nothing of the block inside the keep-out
views                     the abstract and the three timing views read together in a fresh session of the
                          open tools, with the same signal pins and directions in each
SDC                       no absolute path, environment variable or helper in the text, and a read in a
                          fresh session on the hand-off netlist and SPEF, in which reading any other file
                          stops it, that gives the same worst setup and hold, and the same slack at every
                          port, as the session that evaluated the helper
========================  ===============================================================================

Each check was seen to fail on a bad input. The GDS check failed on the tile's GDS given
as the top's, the LEF check on an abstract that still held the keep-out's obstructions
(181 shapes inside), and the views check on the tile's timing views given for the top's.
The SDC check failed on the project's own constraints, which source the sign-off
installation, and on a written tile file with one output budget changed from 518.65 to
400 ps (``jet_data[0]`` setup 384.6 ps against 265.9 ps).

Open items
==========

=================================  ========================================================================
item                               state at this hand-off
=================================  ========================================================================
top sign-off                       top-r2 is not signed off (SIGNOFF FAIL). The static drop fails, and
                                   the gate-level simulation, equivalence and RTL checks are open (F).
static IR drop at the top          3.45% on VDD and 5.59% on VSS against 2.5% (top-r2). Denser straps
                                   and vias over the banks are the next change to the grid (F).
gate-level simulation              From an all-ones or a random start, a jet memory sees a read and a
                                   write of one address on one edge before the reset acts (18 of 18
                                   runs). The RTL drops that read since commit 89f0298, which reaches
                                   the layout with the next top run.
equivalence and RTL, tile inputs   17 tile scan inputs differ from the synthesised netlist and the RTL,
                                   because the top's segments are stitched ahead of the tiles' chains.
                                   The scan order is being changed (F).
keep-out                           Not yet at its final place (F).
register files                     Typical view only and no layout (see Register files).
top current                        The 91.68 mW counts the memories twice (see Current).
tile Liberty                       Timed on the flow's own extraction, while the SPEF handed over is
                                   sign-off's. On the flow's extraction the tile reads 20.2 ps of setup
                                   slack against 25.6 ps on sign-off's (``make handoff`` on tile-r2), so
                                   the views read the tile a little slower than sign-off does.
top Liberty                        The model leaves out path exceptions given with ``-to`` (the clock
                                   crossings' bounds), so it may be tighter than sign-off.
merged GDS                         In the top's GDS, 132 of the 134 cells under ``jet_tile`` hold each
                                   of their shapes twice, with identical geometry, because the flow's
                                   merge reads a cell that both the kit's and the tile's GDS hold.
=================================  ========================================================================
