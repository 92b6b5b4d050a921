1.2 GHz grade
=============

The 1.2 GHz grade builds both levels again at 833 ps as a drop-in for release 1.1: the same
RTL (the tile's sources, and the event number's patched copy at the top), outlines, pins,
rows, channels, macro places and keep-out. ``make GRADE=1g2`` builds it in ``build/1g2``
with the flow of release 1.1, and ``signoff/jet_tile_1g2.toml`` and
``signoff/jet_builder_1g2.toml`` sign it off against the locked 1g2 limits, which differ
from the 1.06 GHz limits only in the period of ``clk``. Two attempts made it:

=========  =========================================================================
run        what it was
=========  =========================================================================
tile-g1,   synthesis at 833 ps, and each level floorplanned as release 1.1's flow does
top-g1     it: the tile's core from its own cell area and the pins where the placer put
           them. Not a drop-in, and the top did not route.
tile-g2,   the same synthesis, with release 1.1's tile core and both levels' pins read
top-g2     from release 1.1's layouts. Both sign off but for the record of a new
           configuration.
top-g3     top-g2 with the keep-out moved to the hottest clear window of the grade's
           own power map. With tile-g2 it is release 1.2.
=========  =========================================================================

Gap
---

Before any layout, release 1.1's routed tile and ECO top were timed at 833 ps with the
grade's constraints, on their whole sign-off runs' layouts and extraction of run
release-1.1 (``make grade-gap``, ``scripts/grade_gap.tcl``, setup at SS in the functional
mode). Ends are grouped by the first level of their start's and end's names.

================================  ====  ==========  ===========
tile class, start to end          ends  worst (ps)  total (ps)
================================  ====  ==========  ===========
``u_update`` to ``u_update``      21    -82.7       -973.0
slot ``active`` to ``u_tree``     163   -81.8       -10,404.4
``unit_g`` to ``u_tree``          24    -78.4       -1,560.1
``u_tree`` to ``u_tree``          50    -76.7       -3,426.0
``unit_g`` to ``unit_g``          48    -75.4       -2,442.9
``u_update`` to ``u_filter``      6     -67.2       -317.8
``u_tree`` to ``u_update``        24    -66.6       -796.7
``u_update`` to ``unit_g``        9     -16.5       -65.1
================================  ====  ==========  ===========

The tile missed on 345 ends. The worst path runs from ``u_update.weight_q[3]`` through
the weight product's full adders into ``u_update.move_phi_q[15]``, and the tree's
``first_key`` compare chains (OA332 ripples from the slots' ``active`` flags and the
distance units) follow within 5 ps. Every stage of the loop misses, so no stage can lend
slack to another.

The top, timed with release 1.1's tile view, met 833 ps everywhere. Its worst end was
+2.4 ps into an insertion-list clock gate of the jet merge, and no class other than those
below came within 60 ps.

==========================================  ==========
top class                                   worst (ps)
==========================================  ==========
jet merge, register to register             +2.4
feeder into the region banks (writes)       +11.6
feeder, register to register                +20.6
into the tiles                              +63.1
jet lane outputs                            +134.4
jet buffer writes                           +135.6
lane and vertex inputs                      +164.2
region bank reads                           +366.3
from the tiles                              +381.5
jet buffer reads                            +429.9
==========================================  ==========

Plan
----

The loop's cones are mapped for 943 ps with 5.8% SLVT cells (608 of 10,573 at synthesis),
so the first lever is the arithmetic's structure and Vt at synthesis: synthesis for
833 ps, with SLVT beside LVT as in release 1.1, re-maps the product, the distance units
and the tree's compares, and takes SLVT where a path needs it, within the 28%. Sizing,
buffering and the clock tree are left to the flow's repair as in release 1.1. An RTL
change (a parallel compare in the tree, or a shorter product) was kept for paths that
these could not close at placement. The top needed only its own synthesis and repair at
833 ps on the grade's tile views.

Attempt g1
----------

Synthesis at 833 ps gave 10,419 tile cells, 1,327 of them SLVT (12.7%), with an estimated
5 ps to spare. Run tile-g1 then closed in the flow, with +21.2 ps of setup at SS and
+11.2 ps of hold at FF after routing (the flow's final report). Its floorplan sized the
core from its own cell area, as release 1.1's does, which made the tile 72.792 um wide
against release 1.1's 72.738 um, and the placer put its pins elsewhere on the south edge.
The top's outline and every column follow the tile's width, so in run top-g1 each macro
stood up to 0.2 um east of its place in release 1.1 (the south jet buffer at x 298.182
against 297.966 um). After global routing with 61 gcell edges over the router's reserve,
all with free tracks, detailed routing stopped after four rounds with 238 violations:

    238 violations: 121 metal spacing, 70 shorts, 45 end-of-line keep-out, 2 other
    all on M4 at x 298.23 um, y 49.4 to 85.1 um, between the south jet buffer's signal
    pins and the ends of its M4 supply stripes

Seeds and the router's other options (off-track wires, the memory's nets first, vias in
the pins) left 238 to 241. The run was not a drop-in in any case, so no further fix was
tried on its floorplan.

Attempt g2
----------

Run tile-g2 keeps release 1.1's tile core, 70.578 x 40.770 um (``JET_TILE_CORE`` in
``flow/tile/config_1g2.mk``, 58.05% at the start), and both levels place every signal pin
where release 1.1's layouts have it (``flow/tile/pins_placed.tcl``, from the released
tile's and top's DEFs). The tile's LEF pins, the top's pins and outline, and the 18 macro
places then equal release 1.1's. The top routed clean, and neither level needed a new
setting. The timing ECO stage found nothing to repair on top-g2 and wrote the final layout
unchanged, so the grade's top configuration has no ``[frozen]`` table (sign-off stops on a
start equal to the layout).

Each level's whole sign-off on the working build passed every check but ``record``, for
want of a recorded row, and the top's ``levels``, which failed on the tile's FAIL.

====================================  =============  =============  ===============  ===============
figure                                tile, 1.1      tile-g2        top, 1.1         top-g2
====================================  =============  =============  ===============  ===============
period (ps)                           943            833            943              833
setup at SS, func (ps)                +27.3          +27.0          +112.4           +83.6
hold at FF (ps)                       +10.0          +13.5          +9.3             +10.0
setup at SS, shift (ps)               +776.7         +667.4         +686.7           +520.9
SLVT share (project's check)          2.3%           15.6%          1.9%             8.3%
cells placed                          11,927         11,391         51,083 own       51,254 own
hold cells                            800            291            5,123            3,732
power of the hold cells (mW)          0.069          0.074          0.685            0.879
power (mW)                            1.30           1.59           92.29            103.45
static drop                           0.22%          0.36%          0.97%            1.08%
mean clock arrival at SS (ps)         159.0          155.9          371.8            374.9
clock skew (ps)                       15.5           8.8            32.5             37.3
====================================  =============  =============  ===============  ===============

The 1.1 columns are release-1.1's recorded sign-off. Hold cells are the instances that
hold repair named in each final netlist, and their power is sign-off's on the sustained
workload (``scripts/hold_cells.py``). The grade needs fewer hold cells than release 1.1 at
both levels (its repair was not traced further), but each switches more often, so they
draw 0.005 mW more in the tile and 0.194 mW more at the top.
The top's power counts each register file twice, as in release 1.1 (README, section
Status), and each tile with its own run's 1.589 mW. The drop stays within its limits
(0.5% and 2.5%), and their sum is 1.44% against the 3% a rail.

On the grade's own sign-off, timed the same way as the gap (``make grade-gap`` with
``GAP_TILE_SIGNOFF=build/signoff/jet_tile_1g2``), the tile's worst classes are the slots'
``active`` flags into the tree (+27.0 ps), the distance units (+28.8 ps), the tree
(+30.5 ps) and the axis update (+32.6 ps), so the product that led the gap gained 115 ps
from synthesis alone.

Attempt g3
----------

The grade's power map (run record "Power map of the 1.2 GHz grade") put the hottest clear
window of the spine at x 47.5 to 72.5 um in each of three placements without the
keep-out, 10 um west of release 1.1's keep-out, so ``JET_KEEPOUT_X = 47.5`` in
``flow/top/config_1g2.mk`` moves it there (x 47.31 to 72.96 um on the router's grid).
Run top-g3 is top-g2's flow with that one change. It routed with no violation, though the
global route left 111 gcell edges over the router's reserve against 13 in top-g2, all
with free tracks, and its tightest area moved to the keep-out's south-west corner by
bank 4 (112%). The flow read +29.2 ps of setup at SS and +10.3 ps of hold at FF after
routing, against +76.8 and +10.1 ps in top-g2. The worst path in both is the jet merge's
insertion-list gate at the east end, 230 um from the keep-out. Sign-off of top-g3 in run
release-1.2 read +44.6 ps of setup and +10.2 ps of hold, with 1.6% SLVT cells against
top-g2's 8.3%.

Both shares are the floorplan check's count on the timing ECO stage's layout, which equals
the final one in both runs, and both count the clock and hold buffers but not the tiles,
memories, fill or taps. The two runs part at the flow's repair after global routing. Out of
the clock tree top-g2 had 542 SLVT cells (1.2%) and top-g3 518 (1.1%), but that repair
swapped 3,183 of top-g2's cells to SLVT against 477 of top-g3's, which left 4,245 of
51,254 against 836 of 51,165 (top-g2's stages counted on its flow run again, whose
database after global routing has top-g2's checksum).

Timed the same way as the gap, on release-1.2's sign-off of top-g3 (``make grade-gap``
with the ``GAP_*`` variables naming that run), the top's classes read as follows against
the gap of release 1.1 at 833 ps.

==========================================  ===========  ==========
top class, worst setup at SS (ps)           release 1.1  top-g3
==========================================  ===========  ==========
jet merge, register to register             +2.4         +44.6
feeder into the region banks (writes)       +11.6        +47.8
feeder, register to register                +20.6        +51.0
into the tiles                              +63.1        +118.9
lane and vertex inputs                      +164.2       +131.1
jet lane outputs                            +134.4       +144.5
==========================================  ===========  ==========

The bank writes keep 47.8 ps over the memories' 10% derate, more than the 16 ps that a
setup scaled by the clock tree's ratio of SS to TT (the review's G-2) would take.

Not checked here
----------------

The tile's rtl check proves all but 228 of 5,971 compare points, and those 228 (the axis
update's ``move_eta_q`` and ``move_phi_q``, the product's outputs) rest on 20,000 random
cycles; release 1.1's tile had one such point. The memories have typical views only, so
every figure on a path through them is an estimate with the 10% derate.
