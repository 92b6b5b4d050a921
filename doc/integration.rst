===============================
Tolentino-JET integration notes
===============================

``jet_builder`` is one hard block of the correlator chip. It takes four candidate
lanes and a vertex word on its west edge, sends 16 jets an event on its east edge,
and has the register ring with its own clock and reset, and the scan ports, on its
south edge. Inside it sit eight copies of the hardened clustering tile
``jet_tile``. The ports, word formats and registers are given in the Tolentino-JET
interface.

The layouts are the routed tile of run tile-r2 and, for release 1.1, the final top of
run top-number2: release 1.0's final top (run top-r3, the routed top after its timing
ECO stage) with the event number ECO on it. Run release-1.1 built both levels and the
ECO again from a clean checkout, with every DEF the same byte for byte and GDS of the
same geometry, and its whole sign-off of the tile and of the ECO's top gives SIGNOFF
PASS. Sign-off's figures below are release-1.1's unless they name release-1.0, and
figures of the layout itself name the layout's run. Where a figure was measured while
writing the hand-off views, it names ``make handoff`` on that run.

Release 1.1
===========

Release 1.1 puts each event's number on the jet lane (interface, section on the jet
lane). For chip integration it changes the following, and nothing else.

======================  ======================================================================
item                    release 1.1 against release 1.0
======================  ======================================================================
pins and outline        unchanged: the same ports, pin shapes, layers, places and order, the
                        same outline, supply straps and keep-out (sign-off's frozen check holds
                        ports, pins, pin order, outline, placement and clock tree against
                        release 1.0's final database)
``jet_tdata[51:44]``    now toggle: every beat of a burst carries the event's number modulo
                        256 there, padding beats included, and the bits are zero between
                        bursts. In release 1.0 they were tied to 0.
``jet_tdata[63:52]``    still tied to 0
Liberty views           ``jet_tdata[51:44]`` now have a ``rising_edge`` arc from ``clk``, like
                        ``jet_tdata[43:0]``, and the same output budget of 470 ps. In release
                        1.0's views they were constant outputs without an arc.
netlist                 37 new flops (``u_merge.u_number`` and
                        ``u_merge.u_output.lane_number``) and 106 other new cells; the 8 tie
                        cells of bits 51:44 are gone. No release 1.0 cell moved or changed
                        size.
scan                    chain 14 grows from 1,690 to 1,727 flops and now comes out inverted
                        (see Scan)
timing and power        setup +112.4 ps at SS and hold +9.3 ps at FF (release 1.0: +112.5
                        and +9.3 ps); 92.29 mW at TT on the bench's workload (92.22 mW); the
                        drop is unchanged
======================  ======================================================================

Bits 51:44 keep the pin registers and the output budget of the other jet bits, so the
receiver samples them as it does bits 43:0. Reset rules, examples and the wrap from 255
to 0 are in the interface.

Release 1.2
===========

Release 1.2 is the 1.2 GHz grade: both levels built again at 833 ps from release 1.1's
RTL, with the same function cycle for cycle. Run release-1.2 built the tile of run
tile-g2 and the top of run top-g3 from a clean checkout, and its whole sign-off of both
gives SIGNOFF PASS. For chip integration it changes the following against release 1.1,
and nothing else. Every other section of these notes gives release 1.1, and its figures
hold for release 1.2 where this table gives none.

======================  ======================================================================
item                    release 1.2 against release 1.1
======================  ======================================================================
``clk``                 833 ps (1.2 GHz) at SS in function mode, against 943 ps. ``ring_clk``
                        stays 20 ns, and both clocks still shift at 10 ns.
function                unchanged. An event every 144 cycles is 120.0 ns, and the latency of
                        167 cycles is 139.1 ns (157.5 ns at 943 ps). The core reset's 60 ns
                        is 73 ``clk`` cycles (interface, section Resets).
pins and outline        unchanged: each level places its signal pins where release 1.1's
                        layout has them, and the tile keeps release 1.1's core, so the ports,
                        pin shapes, layers, places and order, the outlines, supply straps
                        and macro places are release 1.1's. The tile's LEF pins equal
                        release 1.1's.
keep-out                moved 10.26 um west, to x 47.310 to 72.960 um, y 70.110 to 95.760 um,
                        the hottest clear window of the grade's own power map (see Monitor
                        keep-out). The rows under it are cut there instead.
port budgets            unchanged in picoseconds (lanes 380 ps, jet lane 470 ps, ring 9 ns),
                        so 453 ps and 363 ps are left inside. The resets and the ring and
                        core crossings are bounded to 833 ps, and the ``clk`` scan ports take
                        83.3 ps outside shift.
clock insertion         mean register arrival of ``clk`` 359.3, 270.2 and 219.8 ps at SS, TT
                        and FF (371.8, 280.7 and 229.1 ps), ``ring_clk`` 229.9, 174.4 and
                        142.5 ps, the tile's ``clk`` 155.9, 113.2 and 89.3 ps
Liberty views           new, timed at 833 ps. The clock tree paths at an input slew of 0 are
                        295 to 363 ps (``clk``) and 145 to 236 ps (``ring_clk``) at SS, 225
                        to 277 and 113 to 182 ps at TT, 185 to 228 and 94 to 150 ps at FF,
                        and the tile's 128 to 149 and 45 to 50 ps at SS. The top's SS view
                        gives ``clk`` a minimum period of 798.6 ps.
netlists and scan       new synthesis: 10,419 tile cells (15.6% SLVT as placed) and 33,140 of
                        the top's own (1.6% SLVT). Chains 0 to 15 hold 1,692 or 1,693 flops
                        (a tile chain of 908, then 784 or 785 top flops), and chain 16 2,100.
                        Chains 0, 2, 4, 6, 10 and 14 come out inverted, and the tile's ring
                        chain (chain 2) at the tile's own ports, so the order and inversion
                        differ from release 1.1's (traced by the scan shift check in the
                        grade's final netlist, run release-1.2).
timing and power        setup +27.0 ps in the tile and +44.6 ps at the top at SS, hold
                        +13.5 ps and +10.2 ps at FF, flat +27.0 ps and +10.2 ps; 1.59 mW a
                        tile and 102.84 mW for the block at TT on the bench's workload
                        (1.30 and 92.29 mW), the memories counted twice as in release 1.1
static drop             0.36% in the tile and 1.07% at the top (0.22% and 0.97%), 1.43% of
                        the 3% a rail
hand-off                ``make handoff GRADE=1g2`` writes the views into
                        ``build/1g2/handoff``, and its manifest names release 1.2 and the
                        grade's period
======================  ======================================================================

The grade's power rises by the clock's ratio on everything but the memories' fixed share,
and its leakage doubles with the SLVT cells (0.029 mW a tile against 0.017 mW). The chip's
supply and bump plan of release 1.1 holds, since the drop stays well inside both levels'
shares.

Release 1.3
===========

Release 1.3 is a new base, release 1.2 with spare cells at both levels, and the first
metal-only change on that base's top: the truncation flags on jet lane bits 52 and 53
(interface, section Truncation flags). The base keeps release 1.2's RTL, outlines, pins
and pin order, rows, channels, macro places and keep-out, and the change adds, removes,
moves and resizes no cell, so a later fix of the same kind costs only the metal masks that
it touches. For chip integration it changes the following against release 1.2, and
nothing else.

======================  ======================================================================
item                    release 1.3 against release 1.2
======================  ======================================================================
function                bits 52 and 53 of every beat carry the event's truncation flags, where
                        release 1.2 sends zeros. Bits 63:54 stay zero, and the interval of
                        144 cycles, the latency of 167 and the merge iteration of 7 hold.
pins and outline        unchanged at both levels (release 1.2's ports, shapes, layers, places
                        and order). ``jet_tdata[52]`` and ``[53]`` are now driven by the lane's
                        flag registers through spare inverters, so in the Liberty views
                        their output arcs now start at ``clk``.
spare cells             8 groups of 20 cells in each tile and 58 at the top (1,280 and 1,160
                        cells), placed and fixed, inputs tied low. The hand-off lists every
                        spare with its place and what the change made of it, for the chip
                        team's own metal changes (specification, section Spare cells).
masks                   the change alters M1, V1, M2, V2 and M3 of the top and nothing of the
                        tiles. Every other mask of the top is the base's, as the change's
                        sign-off holds.
netlists and scan       the base's synthesis equals release 1.2's at the tile and has 33,142
                        top cells (33,140). The spare flops sit in the scan chains, so the
                        chains are longer: the tile's two ``clk`` chains 912 flops (908) and
                        its ring chain 155 (147), the top's chains 0 to 15 1,702 or 1,703
                        flops and chain 16 2,182 (traced by the scan shift check, run
                        release-1.3). The change's registers are spare flops already in the
                        chains, so the change keeps every chain's length and order.
timing and power        setup +27.2 ps in the tile and +61.8 ps at the top at SS, hold
                        +12.8 ps and +9.7 ps at FF, flat +27.2 ps and +9.7 ps; 1.54 mW a tile
                        and 103.03 mW for the block at TT on the flags' workload (1.59 and
                        102.84 mW), the memories counted twice as before (run release-1.3)
static drop             0.33% in the tile and 1.07% at the top (0.36% and 1.07%)
hand-off                ``make handoff GRADE=1g2 SPARE=1`` writes the views and the spare
                        lists into ``build/1g2/spare/handoff``, and its manifest names release
                        1.3
======================  ======================================================================

Release 2.0
===========

Release 2.0 is the 18-slot derivative (specification, section The 18-slot derivative). It
keeps release 1.x's ports, clocks, resets, register ring and scan, but it is not a drop-in:
its timing on the lanes, its memories and its outline are new, and the chip must plan for
them. For chip integration it changes the following against release 1.3.

======================  ======================================================================
item                    release 2.0 against release 1.3
======================  ======================================================================
function                18 candidates a region (16). An event is taken every 158 cycles
                        (149.0 ns, against 144), and the 16th beat leaves 183 cycles (172.6 ns)
                        after the event's last word for every event (167). Bits 51:44 carry
                        the event number and bits 52 and 53 the truncation flags, as in
                        release 1.3, now from the RTL itself.
clock                   943 ps (1.06 GHz), the 1.06 GHz grade's period (release 1.3 runs at
                        833 ps)
ports                   every port, width, edge, layer and order as in release 1.x; the
                        places along each edge scale with the die (table below)
outline                 tile 75.276 x 45.360 um (3,414.5 um2), die 341.118 x 170.910 um
                        (58,300.5 um2), 2.00 to 1, channels of 9.97 to 10.02 um
region banks            ``fakeregfile_128x64`` (release 1.x: ``fakeregfile_64x64``), so all
                        ten memories are one kind, at 1.6 mW each in the limits (16.0 mW for
                        the chip's drop analysis, against 12.8 mW)
keep-out                x 82.5 to 107.5 um, y 72.83 to 97.83 um (laid 82.08 to 107.73 and
                        72.39 to 98.04 um on the router's grid). It moved because the
                        derivative's own power map puts the hottest clear window there, in
                        the channel between columns 0 and 1 (0.793 mW, run record "Derivative
                        first full pass")
ring inputs             hold is kept for data that changes as early as 15 ps before the mean
                        ``ring_clk`` arrival at the block's registers (0 in release 1.x). The
                        written constraints carry it
spare cells             8 groups of 20 cells in each tile and 61 at the top (160 and 1,220
                        cells), placed and fixed, inputs tied low, none used. The hand-off
                        lists each with its place
======================  ======================================================================

The ports keep their edges and layers, and their places follow the larger die:

=============================  ======  =====  =============================  =============================
ports                          edge    layer  release 2.0                    release 1.3
=============================  ======  =====  =============================  =============================
``lane_*`` (264)               west    M4     y 50.412 to 120.204 um         y 48.012 to 117.516 um
``pv_*`` (11)                  west    M4     y 75.564 to 77.196 um          y 70.764 to 72.108 um
``clk``, ``rst_n``             west    M4     y 85.644, 72.492 um            y 54.444, 71.340 um
``jet_tdata`` (64)             east    M4     y 74.028 to 91.308 um          y 89.388 to 100.908 um
``jet_tvalid``, ``jet_tlast``  east    M4     y 91.404, 91.884 um            y 79.788, 80.076 um
``ring_i_*``, ``ring_o_*``     south   M5     x 140.556 to 146.892 um        x 135.564 to 141.900 um
``ring_clk``                   south   M5     x 189.708 um                   x 186.636 um
``scan_*`` (35)                south   M5     x 146.988 to 200.460 um        x 141.996 to 195.468 um
=============================  ======  =====  =============================  =============================

Its sign-off figures are those of run record "Derivative closure", on tile-d1 and top-c3:

==========================  ====================  ====================
figure                      tile                  top
==========================  ====================  ====================
setup at SS, hold at FF     +29.1 ps, +12.8 ps    +110.3 ps, +13.3 ps
flat, setup and hold        \-                    +29.1 ps, +12.8 ps
shift mode setup at SS      +753.1 ps             +679.4 ps
mean clock arrival at FF    \-                    clk 220.1 ps, ``ring_clk`` 137.9 ps
port skew                   \-                    11.7 ps
power at TT                 1.40 mW               96.63 mW
static IR drop              0.22%                 1.06%
SLVT share                  1.4%                  2.2%
cells placed                12,813                55,270
==========================  ====================  ====================

The top's power counts each memory twice, as in release 1.x (section Current), and paths
through the memories rest on their typical view. ``make handoff SLOTS=18`` writes the views
(section Hand-off views).

Outline and size
================

=================  ===================  =============================  ==========================
item               ``jet_tile``         ``jet_builder``                specification
=================  ===================  =============================  ==========================
outline            72.738 x 42.930 um   330.966 x 165.780 um           the outlines at RTL freeze
area               3,123 um2            54,868 um2                     goals of 3,123 and 54,868
                                                                       um2
cells synthesised  10,573               33,168 of its own              ceilings of 22,000 and
                                                                       66,000, twice these
cells placed       11,927 (tile-r2)     51,083 of its own
signal routing     M1 to M6             M1 to M7                       M8 and M9 carry power
=================  ===================  =============================  ==========================

The top's cells are release-1.1's sign-off of top-number2 (33,024 synthesised and 50,948
placed in release 1.0's top-r3). Sign-off counts 117,714 synthesised cells over both
levels (release-1.1; 117,562 in release-1.0). The tiles sit in a north row (``u_tile0``
to ``u_tile3``, R0) and a south row (``u_tile4`` to ``u_tile7``, mirrored MX) on either
side of a central spine, with their pins facing it.

Pins
----

Pins of ``jet_builder``, read from the hand-off abstract of top-number2, which are those of
release 1.0's top-r3:

======  ======  =====  ====================  =================================================
edge    pins    layer  span                  ports
======  ======  =====  ====================  =================================================
west    277     M4     y 48.0 to 117.5 um    ``clk``, ``rst_n``, ``lane_tvalid[3:0]``,
                                             ``lane_tlast[3:0]``, ``lane_tdata[255:0]``,
                                             ``pv_valid``, ``pv_z[9:0]``
east    66      M4     y 79.8 to 100.9 um    ``jet_tvalid``, ``jet_tlast``, ``jet_tdata[63:0]``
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
top        VSS     M9      53, west edges at x = 3.28 + 6.25 k    1.6 um    6.25 um     y 3.280 to 161.130
top        VDD     M9      52, west edges at x = 5.88 + 6.25 k    1.6 um    6.25 um     y 1.436 to 163.730
tile       VSS     M7      7, west edges at x = 3.508 + 10.8 k    0.544 um  10.8 um     y 1.071 to 41.859
tile       VDD     M7      7, west edges at x = 4.18 + 10.8 k     0.544 um  10.8 um     y 1.071 to 41.859
=========  ======  ======  =====================================  ========  ==========  ===================

The top's straps are those of top-r3's abstract; the ECO stage runs no grid command, so
top-number2 has the same. Coordinates are in um from the lower
left corner of each level's outline, with k counting from 0. Each VDD strap lies 1.0 um
east of a VSS strap. Under the M9 straps the top has M8 straps of the same width and
pitch running east to west.

Feed points and drop
--------------------

The static IR-drop analysis feeds the mesh at the chip's bumps, which it takes as
square pads of 16 um on three rows across the block. Each rail has a pad every 50 um
along a row, and VDD and VSS pads alternate about 25 um apart, so pads of the two nets
never overlap. A pad feeds each of the three M9 straps of its net that it covers at five
points 3.2 um apart. The chip's bumps must stand at these places, or the drop figures
below no longer hold.

=====  ================  ===============================  ====  ======
rail   row y (um)        pad centres x (um)               pads  points
=====  ================  ===============================  ====  ======
VDD    32.5 and 132.5    19.18 + 50 k, k = 0 to 6         14    210
VDD    82.5              44.18 + 50 k, k = 0 to 5         6     90
VSS    32.5 and 132.5    41.58 + 50 k, k = 0 to 5         12    180
VSS    82.5              16.58 + 50 k, k = 0 to 6         7     105
=====  ================  ===============================  ====  ======

That gives 20 VDD pads with 300 points and 19 VSS pads with 285 points, all on M9.

The specification allows 3% of static drop a rail, measured from the bumps, and
splits it 0.5% inside the tile and 2.5% in the top, because the two drops add at every
tile cell. The chip's own drop up to the bumps is outside this budget.

======================  ========================  =====  ================================
level                   drop                      limit  run
======================  ========================  =====  ================================
tile                    0.22% (1.5 mV)            0.5%   release-1.1 sign-off
top, VDD                0.89% (6.26 mV)           2.5%   release-1.1 sign-off
top, VSS                0.97% (6.80 mV)           2.5%   release-1.1 sign-off
======================  ========================  =====  ================================

In top-number2, as in top-r3, the worst VDD drop lies at a clock buffer at the spine's west end
(``clkbuf_leaf_7_clk_tap_0_net`` at 9.4, 76.4 um), and the worst VSS drop at region
bank 7 (290.1, 63.0 um). Both figures take the register files' power as sign-off counts
it, which is about 58 mW too high (see Current).

Current
-------

Sign-off's power check reads 92.29 mW for the block at TT (0.70 V) on the testbench's
sustained workload (17.2 us), which is 132 mA a rail (release-1.1; 92.22 mW in
release-1.0). One tile draws 1.301 mW (1.9 mA) on its own run. The memories weigh
heavily in the top's figure and rest on estimates. Their typical Liberty is a placeholder
that charges every clock edge whatever the enables do, and gives 5.83 mW each (58.29 mW
for the ten). Sign-off's macro figure of 81.50 mW equals that plus the tiles' 10.41 mW
plus the 12.80 mW that the specification assigns to the memories (1.2 mW a bank, 1.6 mW
a jet memory). The memories are therefore counted twice in the 92.29 mW. Without the
specification's share the block draws 79.5 mW (114 mA), and with the specification's
share in place of the Liberty figure it draws 34.0 mW (49 mA): 10.8 mW of standard cells,
10.4 mW in the tiles and 12.8 mW in the memories.

This double count misses no target. The grid and the drop figures above carry the whole
92.29 mW, and the drop passes at that count (0.97% against 2.5%). In a resistive grid the
drop at every node only grows with each sink's current, so with the memories at the
specification's 1.2 and 1.6 mW the drop can only be lower.

Clocks
======

============  ==========  ========  =====  ===============  ===============  ===============
clock         pin         function  shift  SS               TT               FF
============  ==========  ========  =====  ===============  ===============  ===============
``clk``       west, M4    943 ps    10 ns  371.8 ps         280.7 ps         229.1 ps
``ring_clk``  south, M5   20 ns     10 ns  206.4 ps         153.6 ps         124.0 ps
tile clk      south, M5                    159.0 ps         115.7 ps         91.4 ps
tile ring     south, M5                    61.2 ps          45.3 ps          36.2 ps
============  ==========  ========  =====  ===============  ===============  ===============

The two clocks are asynchronous, and the block assumes no phase relation between them.
The chip's tree drives each clock at its pin, and the block's own tree starts there.
The figures at each corner are the mean register arrival, the insertion delay from the
pin to the level's own registers averaged over them, which is the reference of every
port budget below. They are sign-off's ``clock_arrival`` figures in release-1.1.
The headers of the constraints that ``make handoff`` writes give the same figures within
0.2 ps. The Liberty views carry the tree as the clock pin's minimum and maximum clock
tree path, which read as follows at an input slew of 0 (top-number2, the same as top-r3,
and tile-r2) and grow a
little with a slower edge at the pin.

================  ===============  ===============  ===============
clock             SS               TT               FF
================  ===============  ===============  ===============
``clk``           297 to 381 ps    227 to 291 ps    186 to 240 ps
``ring_clk``      136 to 215 ps    106 to 161 ps    89 to 131 ps
tile clk          127 to 156 ps    94 to 114 ps     75 to 91 ps
tile ring         44 to 50 ps      34 to 38 ps      28 to 31 ps
================  ===============  ===============  ===============

The views set the source latency to 0, so the chip adds its own. As a cross-check, the
top's SS view gives ``clk`` a minimum period of 838.6 ps, which is the 943 ps period less
the worst setup slack of 104.4 ps read when its constraints were written out (``make
handoff`` on top-number2).

Port budgets
============

The budgets of the specification are set against the clock edge as it reaches the
block's registers, not as it enters the pin. For example, a lane word may reach its pin
up to 380 ps after the edge that reaches the block's registers 371.8 ps after the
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
tile-r2 and top-number2 it passed with a worst flat setup slack of 27.3 ps and hold slack
of 9.6 ps (``make eco-checks``, which runs ``make flat-timing`` on both levels' sign-off
netlists and extraction, in release-1.1), as it did on tile-r2 and top-r3 in release-1.0.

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

Both clocks must run while either reset is low. Outside reset, ``clk`` may stop at any
time, and ``ring_clk`` while no packet is on the ring and no commit is outstanding. Each
domain then goes on where it stopped. At power-up the chip holds both resets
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
once when the block is idle. The status registers are loaded from a commit's snapshot
two ``ring_clk`` edges after the ring side samples the acknowledge (edge S + 2 in the
interface, section Configuration take), so a read captured at that edge or later returns
the counters as they stood at that commit's take.

Scan
====

The block has 17 chains, and no chain mixes clocks. Both clocks shift at 100 MHz (10
ns). The chains below were traced in the ECO stage's final netlist of release 1.1 by the
scan shift check's tracer, and the scan shift simulation shifted a pattern through each
of them (``make eco-checks`` in release-1.1, SCAN PASS). The runs record Top scan order
and hold repair explains the order, and the run record Event number ECO the place of the
37 flops that release 1.1 adds.

==========  ======================  ============  ====================  ===================================
chain       ports                   clock         flops                 order from ``scan_in``
==========  ======================  ============  ====================  ===================================
0 to 15     ``scan_in[2t+c]``,      ``clk``       1,690 (1,691 in       chain c of ``u_tile``\ t (908
            ``scan_out[2t+c]``                    chain 6, 1,727 in     flops), then a top segment of 782
                                                  chain 14)             flops (783 in chain 6, 819 in
                                                                        chain 14)
16          ``scan_in[16]``,        ``ring_clk``  2,100                 chain 2 of ``u_tile0`` to
            ``scan_out[16]``                                            ``u_tile7`` in turn (147 flops
                                                                        each), then 924 top ring flops
==========  ======================  ============  ====================  ===================================

Chain 14's top segment holds release 1.1's 37 new flops (the event number unit and the
pin registers of ``jet_tdata[51:44]``), stitched in as one run ahead of
``u_merge.u_north_list.entry_valid[13]``. The kit's scan flops have only an inverted
output, so a chain comes out inverted when its flops and inverters add up to an odd
number of inversions. Chains 6 and 14 come out inverted and every other chain upright;
in release 1.0 chain 14 held 1,690 flops and came out upright. The longest chain takes
2,100 shift cycles, 21 us at 10 ns.

``scan_en`` selects shift mode and also holds every clock gate open, and the chip must
hold it low in function mode. Sign-off times both modes with ``scan_en`` held constant,
so no edge of it is signed off. The layout was repaired with ``scan_en`` timed as a
``clk`` input 94.3 ps after the mean register arrival. Timed that way at SS in a session
of its own on top-r3's final netlist and sign-off's extraction, it reaches its latest
load, the scan enable of a flop in region queue 1, 557 ps after the pin, with 161 ps of
setup slack. The tightest of its 13,713 loads keeps 118 ps, at a ``ring_clk`` register
under the 943 ps bound between the clocks. The chip should change ``scan_en`` with both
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
window              x 57.570 to 83.220 um, y 70.110 to 95.760 um (top-r3), in
                    release 1.2 x 47.310 to 72.960 um, y 70.110 to 95.760 um (top-g3),
                    and in release 2.0 x 82.080 to 107.730 um, y 72.390 to 98.040 um
                    (top-c3)
size                25 x 25 um asked, and 25.65 x 25.65 um as laid, since its
                    edges are widened to the global router's grid
blocked             placement, and routing on M1 to M7
above it            the M8 and M9 mesh, which the monitor must not use
place               the east end of column 0, centred on the spine's height, which
                    is the hottest 25 um window of the spine west of the centre
                    that is clear of the register files and of the clock trunk's
                    row, in a power map of a layout built without the keep-out.
                    Release 1.2's own map, from three placements at 833 ps, puts
                    that window 10 um further west (run record "Power map of the
                    1.2 GHz grade")
==================  ===============================================================

Register files
==============

The ten memories (eight ``fakeregfile_64x64`` region banks and two
``fakeregfile_128x64`` jet memories, and in release 2.0 ten ``fakeregfile_128x64``) are
the kit's register-file macros, and the kit gives them less than a full set of views.

============  ==================================  ===================================================
view          what the kit gives                  what it leaves estimated
============  ==================================  ===================================================
timing        Liberty at TT (0.7 V, 25 C) only    every SS and FF path into or out of a memory,
                                                  timed on the typical view with 10% of derate
                                                  either way, and the top's Liberty arcs through
                                                  them
power         the same typical Liberty            the memories' share of the block's current and of
                                                  the IR drop, for which sign-off adds the
                                                  specification's 1.2 and 1.6 mW to the Liberty's
                                                  figure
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
None of these files is committed. By default it writes release 1.1: the tile of tile-r2
and the top from the event number ECO's final database (top-number2), and the manifest
names release 1.1. Release 1.0's top views come from ``make handoff HANDOFF_RELEASE=1.0
HANDOFF_TOP_VARIANT=eco HANDOFF_TOP_SIGNOFF=build/top/signoff
HANDOFF_TOP_DEF=build/top/jet_builder_7_eco.def HANDOFF_TOP_RUN=top-r3``, after ``make
top-signoff``. ``make handoff GRADE=1g2`` writes release 1.2's views of both levels (tile-g2
and top-g3) into ``build/1g2/handoff`` in the same way, and its manifest names release 1.2
and the period. ``make handoff GRADE=1g2 SPARE=1`` writes release 1.3's (tile-s2 and the
metal-only change top-metal2) into ``build/1g2/spare/handoff``, with each level's spare
list, and its manifest names release 1.3. ``make handoff SLOTS=18`` writes release 2.0's
(tile-d1 and the final layout top-c3, which has no ECO stage) into ``build/s18/handoff``,
with the spare lists and each level's DEF as sign-off read it, and its manifest names release
2.0. Its checks passed in 2.1 minutes on two threads (``runs/s18_handoff.txt``): the top's GDS
holds eight equal tiles and ten ``fakeregfile_128x64``, and its constraints keep the ring
inputs' 15 ps hold allowance and time setup +97.2 ps and hold +13.3 ps.

=========  ===========================================  ========================================================
view       files (in each level's folder)               written from
=========  ===========================================  ========================================================
GDS        ``gds/LEVEL.gds``                            the flow's GDS for the tile, and for the top the event
                                                        number ECO's merge of the top, the routed tile and the
                                                        kit's cells
LEF        ``lef/LEVEL.lef``                            the tile's abstract with every used layer obstructed
                                                        whole, and the top's with the shapes as laid, the
                                                        supply pins on the M9 straps and the keep-out open
                                                        below M8
Liberty    ``lib/LEVEL_SS.lib``, ``_TT``, ``_FF``       each corner in a session of its own, without the
                                                        constraints' driving cells and with a source latency
                                                        of 0, the tile on the flow's extraction and the top on
                                                        sign-off's
netlist    ``netlist/LEVEL.v``,                         the final database (the top's from the event number
           ``netlist/LEVEL_physical.v``                 ECO), the first without fill, taps and decaps, the
                                                        second with them and the supply pins
SPEF       ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``     sign-off's extraction of the final layout, one
                                                        extraction for all three corners, the top's holding
                                                        the top's own nets only (the flow's own extraction
                                                        stands in where sign-off has not run, and the
                                                        manifest says which)
DEF        ``def/LEVEL.def`` (release 2.0)              the final DEF that sign-off read
spares     ``spares/LEVEL_spares.csv`` (release 1.3)    every spare cell of the final DEF with its group, cell,
                                                        place and orientation, and at the top what the
                                                        metal-only change made of each spare it used
SDC        ``sdc/LEVEL_func.sdc``, ``_shift``           the constraints, evaluated on the final database with
                                                        sign-off's extraction at all three corners and
                                                        written out, with the mean register arrivals in the
                                                        header
=========  ===========================================  ========================================================

The sessions that write the views time top-number2 with 104.4 ps of setup slack and 9.2
ps of hold slack, against 112.4 and 9.3 ps in release-1.1's sign-off, and tile-r2 with
25.6 and 10.2 ps, against 27.3 and 10.0 ps (``make handoff`` in release-1.1). They apply the derates without removing
clock reconvergence pessimism, which accounts for part of the difference.

The written constraints stand alone. They source no file and call no procedure. They
keep the constraints' driving cell (``BUFx2_ASAP7_75t_L``) and 4 fF loads, which the
chip replaces with its own, and name their reference registers by their names in the
final netlist, so they hold only for that netlist.

To rebuild the views, both levels must be routed, the tile's views written (``make
tile-views``) and each level's sign-off run on its final layout, because the SPEF comes
from it (``HANDOFF_TILE_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF`` name the sign-off folders,
by default ``build/signoff/jet_tile`` and ``build/eco/signoff``, the folders of ``make
signoff``). The manifest fails when the sign-off run there did not read the final
layout's DEF. The views quoted above are release-1.1's. Then ``make handoff`` takes the
final databases under ``build/tile`` and ``build/top`` (``HANDOFF_TOP_BUILD`` and
``HANDOFF_TILE_BUILD`` name others, ``HANDOFF_TOP_VARIANT`` the top's flow variant,
``number`` by default, and ``HANDOFF_TOP_RUN`` and ``HANDOFF_TILE_RUN`` the runs for the
manifest). It needs nothing outside the repository and the installed tools, and took 1.7
minutes on two threads in release-1.1. It fails where a check below fails.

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
sign-off                           Release-1.1 gives SIGNOFF PASS for the tile (27 checks passed) and
                                   the ECO's top (30), the rest not applicable, and the release bars
                                   pass at both. Its floorplan, scan shift and four-state reset checks
                                   pass at both levels, and so does flat timing. Release-1.2 gives
                                   SIGNOFF PASS for the grade's tile (27) and top (29), with the same
                                   checks passing at 833 ps. Release-1.3 gives SIGNOFF PASS for the
                                   spare base's tile (27) and top (30) and for the metal-only change
                                   (30), with the project's checks passing on all three layouts.
                                   Run release-1.3b built release 1.3 again by one call of ``make
                                   signoff-1.3`` from a clean checkout, with the release bars passing
                                   at all three (28, 31 and 31 checks), and then signed off releases
                                   1.1 and 1.0 with the release bars on today's benches (28, 31 and
                                   31). Nothing is pending.
register file power                Sign-off adds the specification's 1.2 and 1.6 mW to the placeholder
                                   Liberty's 5.83 mW a memory, so it counts 71.1 mW for the ten
                                   memories against the specification's 12.8 mW, and 92.29 mW for the
                                   top against 34.0 mW (see Current). The drop figures are
                                   pessimistic by that share, and pass at it, so no target is missed.
register files                     Typical view only and no layout (see Register files).
rtl proof                          One of the 42,677 compare points of the ECO top's rtl check
                                   (``u_feed.region_overflow_inc[3]``) rests on 20,000 random cycles
                                   and is not proved (release-1.1; the same point of 42,566 in
                                   release-1.0, and of 42,677 in release-1.2). The grade's tile
                                   leaves 228 of 5,971 points on random cycles, the axis update's
                                   product registers (``move_eta_q``, ``move_phi_q``).
flat timing                        The flat session reads 8.4 ps of hold at FF for the top alone (at
                                   ``ring_i_data[9]``), against sign-off's 9.3 ps on the same files,
                                   because it takes another register near the mean ``ring_clk``
                                   arrival as the ring ports' reference, one whose clock arrives 1.0
                                   ps earlier (release-1.0, and the same in release-1.1). The hand-off
                                   constraints also name
                                   another reference register for the ring inputs than sign-off does
                                   (``u_config.u_ring.u_node.reg_g[11].committed_q[7]`` against
                                   ``reg_g[22].written_q[8]``).
mutant survivors                   Four mutants survive, mutants 99 and 10 at the top and mutants 2 and
                                   22 at the tile, and no port can show any of them (test plan, section
                                   Mutant survivors). Release-1.1 caught 29 of 30 at the ECO's top,
                                   drawn from the patched RTL (19 of 20 in control logic), and 28 of 30
                                   at the tile (20 of 20), over the bars of 85% and 70%. The grade's
                                   draws (release-1.2) left two more, tile mutant 97 and top mutant
                                   107, which the config and corner runs now catch (test plan).
DRC coverage                       Sign-off's DRC deck ran on 116 of the top's 578 windows and on 36 of
                                   the tile's 40, the ones that sign-off draws, so the rest is not
                                   checked (release-1.1, and the same counts in release-1.2). The
                                   119,942 markers at the top lie in 14 rules that stock blocks
                                   break too. Thirteen draws on the ECO's layout held all 43
                                   windows that hold its new cells or rerouted wires (run record
                                   "Event number ECO"). No further draw was made on release 1.2.
                                   Release 1.3's metal-only change touches 108 windows, and twenty
                                   passing draws on its layout hold all of them (run record "Release
                                   1.3", section DRC windows); together they drew 355 of the 578.
keep-out place                     Release 1.1's place comes from one power map of one placement
                                   without the keep-out, release 1.2's and release 1.3's base's from
                                   three each, with the register files' power from their Liberty
                                   alone. No map of a final layout was
                                   taken.
tile Liberty                       Timed on the flow's own extraction, while the SPEF handed over is
                                   sign-off's. On the flow's extraction the tile reads 20.2 ps of setup
                                   slack against 25.6 ps on sign-off's (``make handoff`` on tile-r2), so
                                   the views read the tile a little slower than sign-off does.
top Liberty                        The model leaves out path exceptions given with ``-to`` (the clock
                                   crossings' bounds), so it may be tighter than sign-off.
merged GDS                         In top-r3's GDS, 132 of the 134 cells under ``jet_tile`` hold each
                                   of their shapes twice, with identical geometry, because the flow's
                                   merge reads a cell that both the kit's and the tile's GDS hold.
                                   Release 2.0's merge does the same (133 of 134).
release 2.0 sign-off               Run release-2.0 (one call of ``make signoff-2.0 SIGNOFF_ARGS=--release``
                                   on a clean checkout of ``bb9b652``) gives SIGNOFF PASS for
                                   ``jet_tile_s18`` (28 checks) and ``jet_builder_s18`` (30), each
                                   record complete, and the floorplan, scan shift, four-state reset
                                   and flat timing checks pass. Every DEF equals tile-d1's and
                                   top-c3's.
release 2.0 mutants                Sign-off counts three survivors, top mutants 11 and 98 and tile
                                   mutant 4. Each is proven equal to the frozen design at the ports by
                                   a miter of the tile, from a start of zeros with ``scan_en`` held at
                                   0, after the equivalence checker gave no answer in 900 s (test plan,
                                   section The 18-slot derivative).
release 2.0 DRC coverage           Sign-off's DRC deck ran on 126 of the top's 630 windows and on 36 of
                                   the tile's 40. Sign-off's draw and eleven further passing draws on
                                   top-c3 hold 303 of the 394 windows that hold the top's own cells.
                                   The 91 left, 85 of them shared with a tile or a memory, are mostly
                                   strips along the die's edges and in the channels of columns 25 and
                                   26 (run record "Derivative closure", section DRC windows).
tile proof                         The tile's netlist proof in CI starts from a reset in which no clock
                                   tick is counted, and shows that the netlist can stand in for the RTL
                                   from some power-up of the RTL (its verdict line says so).
=================================  ========================================================================
