Derivative closure
==================

The first full pass of the 18-slot derivative (run record "Derivative first full pass") left
a flat hold miss on one ring input, the top's hold under the project's 10 ps margin, and 92
tracks of global-route overflow. This pass closes them on the frozen RTL (commit ``06f1996``)
and outline. The tile keeps run tile-d1's layout. The top was laid out again in runs top-c1
to top-c3, after five trial global routes, and top-c3 is the derivative's final top.

Flat hold on the ring inputs
----------------------------

The ring inputs are budgeted against the mean ``ring_clk`` arrival at the registers of the view
that is timed (constraints, section Register ring), and the constraints pick the register
nearest that mean as the ports' reference. In the first pass the top's own view launched
``ring_i_data[24]`` at 140.1 ps and the flat view at 129.8 ps, while the capturing register
``u_config.u_ring.pin_data[24]`` stood at 165.5 ps, so the same path read +9.9 ps in the
top's view and -0.4 ps in the flat one.

That reading is right. The flat timing check now prints, for each view, the register that the
constraints pick and the mean arrival once the wires are read (``runs/s18_flat_timing.txt``).
On top-c3 at FF the top's own 942 ring registers average 148.4 ps. In the flat view the
tiles' 1,240 ring registers, which the tree reaches earlier (135.0 ps on average), join them
and bring the mean to 140.8 ps, so the reference moves from 150.2 ps in the top's view to
144.6 ps in the flat one. The constraints pick it on the tree before the wires are read, so it
lies a few ps from the mean, and the shift was 10.3 ps in the first pass and 5.6 ps here.

The fix is a hold allowance on the ring inputs alone. Their minimum input delay is
-``JET_RING_HOLD`` ps, which the derivative sets to 15 (the view's difference of 10.3 ps with
room for the next layout) and release 1.x leaves at 0. The ring inputs have 9 ns of setup
room, so this costs nothing that matters. It also showed a second, smaller loss. At a flow
margin of 15 ps the flow repaired these inputs to +15.0 ps, and sign-off read +9.4 ps
(run top-c1), because the flow's estimates time them 5.6 ps better than sign-off's
extraction. The flow therefore repairs the ring inputs against 25 ps
(``JET_RING_HOLD_FLOW``, flow mode only), and sign-off reads them against 15.

Hold at the top
---------------

Release 1.x's timing ECO stage took the first pass's hold at FF from +9.2 to +10.1 ps and
setup at SS from +81.5 to -11.4 ps. Its own reports show that hold was the smaller part of
it. Of the 193 cells it added, 4 were hold buffers. The other 189 (166 ``load_slew``, 22
``max_length`` and one wire buffer) and all 76 resizes came from the stage's slew and
wire-length repair, which it runs before hold on the routed database. That repair read 28
slew violations, 128 long wires and 89 nets into or over blocks from its own estimates, where
sign-off had found no slew or capacitance miss. Of the 76 resizes, 42 shrank a buffer (for
example ``BUFx12f`` and ``BUFx3`` to ``BUFx2``), 16 grew one and 18 only changed its threshold
voltage, and 429 nets were routed again. The setup was lost in those edits, since the four hold
buffers alone could not cost 93 ps, but which path lost it was not traced. A hold fix of four
buffers needs no such stage.

This pass meets the margin in the flow's own repair before detailed routing, with setup
guarded. Hold is repaired 15 ps beyond the constraints (10 in release 1.x), because the flow
read hold 1.3 ps better than sign-off in the first pass and 1.8 ps better at a margin of 15.
A margin of 20 everywhere was tried as well (run top-c2). It gave +17.1 ps, but took 14,818
hold buffers against 5,476, so the ring inputs got their own allowance instead.

======================  ==========  ==========  ==========  ==================
run                     flow hold   ring hold   hold        sign-off hold at
                        margin      in flow     buffers     FF, setup at SS
======================  ==========  ==========  ==========  ==================
top-d3 (first pass)     10 ps       0 ps        \-          +7.9, +93.9 ps
top-c1                  15 ps       15 ps       5,476       +9.4, +105.8 ps
top-c2                  20 ps       15 ps       14,818      +17.1, +114.9 ps
top-c3                  15 ps       25 ps       5,456       +13.3, +110.3 ps
======================  ==========  ==========  ==========  ==================

Hold buffers are those that the repairs after the clock tree and after global routing
inserted. The sign-off figures of top-c1 to top-c3 are from ``--only slack,electrical`` runs
on their final layouts.

Routing
-------

The first pass's 92 tracks of overflow lay on 87 gcell edges, most of them vertical, in two
places. The larger part ran along the keep-out's west edge (x = 80.4 to 81.5 um, y = 70 to
98 um) and round its corners, where placement had filled the spine up to the keep-out and the
wires that turn round it found no tracks. The rest was a slot of 1.35 um between the keep-out's
east edge (x = 107.73 um, on the global router's grid) and column 1's north bank, whose pins
faced it, with a capacity of 2 to 7 tracks. Eleven more tracks lay where column 2's banks meet.

Five trial global routes followed, each started from the floorplan of the same netlist:

=====  ===============================================  =========  =============================
trial  change                                           overflow   where it was left
=====  ===============================================  =========  =============================
g1     column 1's banks 10 um east of the keep-out, a   \-         placement failed the legality
       band round the keep-out at 30% density                      check on the cut rows' fixed
                                                                   end caps under the band
g2     the band as a soft blockage                      40         horizontal, in the 1.08 um
                                                                   strips under the banks, and
                                                                   column 1's north bank over
                                                                   the tile's 28 list pins
g3     banks 16 um east, memories 2.16 um from the      33         under column 1's south bank,
       spine edge                                                  now over 14 jet data pins
g4     north bank past the list pins, south bank        15         under the south banks of
       beside it, 2.16 um                                          columns 1 and 3
g5     memories 2.7 um from the spine edge              3          between column 1's banks,
                                                                   0.7 um apart where both
                                                                   stand (2.7 um of height)
c1     south bank 0.2 tile widths east of the north     0          \-
       bank, as in the other columns
=====  ===============================================  =========  =============================

So the overflow had three causes, each fixed at its place: the keep-out's band (now a soft
blockage of four gcells, which the global placer keeps clear), column 1's north bank facing
the keep-out (its banks now stand 12.9 um east of it, the north bank just past the tile's list
pins), and the strip between a bank and the tile row, which the tiles' pins under a bank must
leave along (now 2.7 um instead of 1.08 um). Runs top-c1 to top-c3 reached global routing with
no overflow, and detailed routing ended with 0 violations each time::

    Total          4102465        815548           19.88%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Figures by stage
----------------

The tile keeps tile-d1 (run record "Derivative first full pass"). The top, run top-c3, as the
project's stage timing (``make SLOTS=18 top-timing TOP_STAGE=...``, functional constraints)
reads it, and as the repairs reported it:

================  =======================  ===============================================
stage             setup at SS, hold at FF  note
================  =======================  ===============================================
placement         +70.4 ps, -14.8 ps       ideal clocks, before any hold repair
clock tree        +19.1 ps, +15.0 ps       4,169 hold buffers
global route      +85.1 ps, +9.5 ps        1,287 hold buffers; the repair's own reading in
                                           the flow's constraints was +65.7 and +15.0 ps
detailed route    \-                       0 violations, timed on the global route's
                                           estimate alone
final             +91.3 ps, +13.3 ps       the flow's extraction
sign-off          +110.3 ps, +13.3 ps      extracted, 5% OCV
================  =======================  ===============================================

The functional reading at global route is 5.5 ps under the repair's, which timed the flow's
constraints with ``scan_en`` free and the ring inputs against 25 ps. Its worst hold path was
not traced, and the extracted final layout reads +13.3 ps, as sign-off does.

Sign-off
--------

``jet_builder_s18`` was signed off on top-c3 with ``--record`` (SIGNOFF PASS, 29 checks, rows
in ``runs/signoff.csv``), and ``jet_tile_s18`` on tile-d1 again with ``--release`` (SIGNOFF
PASS, 28 checks, record 18 of 18), now that its limits hold the outline as a goal on
``die_area_um2`` (``runs/jet_builder_s18_signoff.txt``, ``runs/jet_tile_s18_signoff.txt``).

=============================  ==================  ==================  ====================
figure                         limit               ``jet_tile_s18``    ``jet_builder_s18``
=============================  ==================  ==================  ====================
setup at SS, hold at FF        met                 +29.1, +12.8 ps     +110.3, +13.3 ps
shift mode setup at SS         met                 +753.1 ps           +679.4 ps
die area                       3,415, 58,301 um2   3,414.5 um2         58,300.5 um2
cells synthesized              24,000, 70,000      11,205              34,425
cells placed                   \-                  12,813              55,270
utilization, routed            \-                  62.5%               69.2%
SLVT share                     at most 28%         1.4%                2.2%
static IR drop                 0.5%, 2.5%          0.22%               1.06%
power at TT                    \-                  1.40 mW             96.63 mW
clock skew, port skew          \-                  \-                  28.7 ps, 11.7 ps
interval, latency              159, 7S + 94        \-                  158, 183 and 183
DRC, router violations         0                   0, 0                0, 0
=============================  ==================  ==================  ====================

Sign-off's DRC ran on 126 of the top's 630 windows of 10 um (section DRC windows below). The
memories have typical views only, so the figures on paths through them are estimates.

Flat timing
-----------

Flat timing on the two sign-off runs passes at SS and FF in both modes (``make SLOTS=18
flat-timing``, ``runs/s18_flat_timing.txt``)::

    FLAT TIMING PASS: worst flat setup 29.1 ps, hold 12.8 ps over 2 modes and 2 corners at a clk period of 943 ps

The worst flat paths are the tile's own. Into the tiles, hold reads +33.3 ps at FF, and the
ring inputs are no longer among the worst paths.

Project checks
--------------

The floorplan checks pass at both levels (tile 62.5% routed and SLVT 1.4%, top SLVT 2.2%,
die 2.00 to 1, channels 9.97 to 10.02 um, the keep-out, the banks' new places and the pin
sides), the scan shift passes through 3 and 17 chains (longest 1,001 and 2,182 flops), and the
four-state reset check passes on RTL, synthesis and layout at both levels. The top's floorplan
check was seen to fail on a copy of top-c3 with column 1's banks moved back to 4.4 um from the
keep-out.

Releases 1.0 to 1.3
-------------------

The closure changed one shared source that release 1.x's layouts read, the top's constraints:
the ring inputs' minimum delay is now -``JET_RING_HOLD``, and in flow mode
-``JET_RING_HOLD_FLOW`` where that is set. Release 1.x sets neither, so its values stay as
they were, but the file's text changed and make starts every release's top again. Each
release was therefore rebuilt from a clean checkout with an empty ``build/``, one make call a
stage in the order of its ``signoff`` target at 4 threads, and every netlist and DEF compared
with the working build's, which holds the released ones. This was done at commit ``b7040ac``
(the first change) and again at ``30fc5c1`` (both changes), and both times all 83 files were
equal byte for byte:

=============================  =================  ========================  ====================================
release and level              netlist equal      final DEF equal           also equal
=============================  =================  ========================  ====================================
1.0 and 1.1 tile               yes                yes                       placed DEF, views and LEF
1.0 top                        yes                yes, timing ECO's too     placed, clock tree, routing DEFs
1.1 top, event number ECO      yes, patched copy  yes                       ECO netlist and change list
1.2 tile and top               yes                yes, timing ECO's too     every stage's DEF and netlist
1.3 tile and top, spare base   yes                yes, timing ECO's too     every stage's DEF and netlist
1.3 metal-only change          yes                yes                       patched DEF, spare assignment
=============================  =================  ========================  ====================================

At ``b7040ac`` the constraints that the flow writes at each stage (61 files) were compared
too and hold the same values, every ring input with a hold delay of 0, and the final GDS
files differ only in their header's time stamp (KLayout's layout compare finds them equal).
Each rebuild took about 15 minutes, and no sign-off was run on them.

DRC windows
-----------

Sign-off's DRC deck checks 126 of the top's 630 windows, and ``--seed`` draws others.
``scripts/drc_windows.py`` derives the grid from the 126 clips of sign-off's own draw: 35 x 18
windows of 9.746 x 9.495 um, on which only 2,138 clip shapes reach past their window's edge and
1 um, against 4,070,256 on the next best grid. We count a window as the top's when any standard
cell of the final DEF overlaps it, fill, decap and tap cells included, because the deck checks
their shapes as well. That gives 394 windows, 83 of them with fill, decap and tap cells alone.

Twelve passing draws hold 303 of the 394:

================  =========  ===========  ===============
draw              drc time   top's held   new (in order)
================  =========  ===========  ===============
sign-off's own    1713 s     122          122
seed 3            1783 s     121          60
seed 4            1873 s     120          31
seed 9            1799 s     124          19
seed 13           1870 s     123          17
seed 15           1776 s     121          13
seed 23           1730 s     117          11
seed 27           1769 s     118          8
seed 18           1791 s     122          7
seed 32           1890 s     121          5
seed 37           1747 s     123          5
seed 38           1762 s     121          5
================  =========  ===========  ===============

Every seed was drawn by ``signoff run signoff/jet_builder_s18.toml --only drc --seed N -j 3``
on the working build, whose DEF equals run release-2.0's, and each gave ``PASS drc, 3 of 3
items``. No draw was stopped. The seeds came from 42 screens, each started on one core and
stopped once its clips were written (146 to 176 s in), taken in the greedy order of what each
adds, and each full draw's 126 windows equal its screen's. A screen checks nothing and counts
for nothing, and three screens stopped seconds after their start (seeds 19, 20 and 204) were
never listed. ``runs/s18_drc_windows.txt`` is the script's whole output with ``--list``::

    DRC WINDOWS FAIL: 91 of the top's 394 windows not drawn, 85 of them shared with a tile or memory

The draw favours windows with many cells. Over sign-off's draw and the 42 screens, a window
with 300 or more logic cells was drawn in 67% of draws, one with 100 to 299 in 43%, one with 1
to 99 in 8.8% and one with fill, decap and tap cells alone in 1.6%. So the 91 windows left are
mostly thin strips of the top's rows. 61 lie in the die's edge rows and columns (26 in the
north row, 18 in the south row, 11 in the west column and 9 in the east one), and 18 in
columns 25 and 26, the channels between tiles 2 and 3 and between tiles 6 and 7. 85 share
their window with a tile or a memory, 64 hold no logic cell and 25 hold 1 to 50. Two beside the
south jet memory hold 97 and 66 (c31r8 and c32r7). Some screen holds 44 of the 91, and at
least 20 more full draws of about 30 minutes would be needed for them. The other 47 came up in
none of the 43 distinct draws. The script was seen to fail on a list that misses one window,
and to refuse a list on another grid, two clips in one window, a draw whose DRC failed and a
draw of another layout. Release 1.3's use of it gives its output byte for byte.

Hand-off
--------

``make handoff SLOTS=18`` wrote release 2.0's views from tile-d1 and top-c3 into
``build/s18/handoff`` in 2.1 minutes on two threads, and every check passed
(``runs/s18_handoff.txt``). The top's GDS holds eight tiles equal to the tile's own GDS and ten
``fakeregfile_128x64``, the abstracts and timing views agree on 174 and 446 signal pins, and the
stand-alone constraints time the top at +97.2 ps of setup and +13.3 ps of hold, with the ring
inputs' minimum delay at -15 ps on all 33. The GDS check was seen to fail on release 1.1's top
given with the derivative's memory count, and the constraints' check on a written file with one
ring input's allowance taken back to 0.

Verification
------------

The three mutants that survived sign-off's draws (top 11 and 98, tile 4) are proven equal to
the frozen design at the ports (run record "Proofs of the 18-slot derivative's surviving
mutants", ``make SLOTS=18 s18-mutant-proofs``). The equivalence checker gave no answer on any of
them in 900 s, and a miter of the frozen and the mutated tile, by k-induction with one proven
invariant a mutant, proved each in at most 37 s. The same flow finds caught tile mutant 104
different.

The four-state reset check was seen to fail on faults made from the derivative's own sources:
the tile's synthesized copy without its iteration stages' reset and the top's RTL without its
burst sequencer's reset (``runs/s18_xcheck_fault.txt``). The derivative's tile proof now keeps
its work folder in ``build/s18/eqcheck/tile``, and the faulted copies go to
``build/s18/xcheck_fault``, so nothing lands in the assembled sources.

From a clean checkout
---------------------

Run release-2.0 was one call of ``make signoff-2.0 SIGNOFF_ARGS=--release
TOP_SIGNOFF_THREADS=6`` on a clean checkout of commit ``bb9b652`` with an empty ``build/``, in a
folder beside the project's own, so that sign-off's lock check found the locked limits. It ran
for 62 minutes with two DRC draws beside it and ended with status 0::

    SIGNOFF PASS jet_tile_s18: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jet_builder_s18: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING PASS: worst flat setup 29.1 ps, hold 12.8 ps over 2 modes and 2 corners at a clk period of 943 ps

The tile's record passed 18 of 18 items and the top's 24 of 24. Both synthesized netlists,
the tile's three timing views and every DEF of both levels (placed, clock tree, global and
detailed route, final) equal the working build's byte for byte. A first start of the same call
in a folder under ``/var/cache`` was stopped after the tile's sign-off, because sign-off's lock
check had found no locked limits there (N/A), and counts for nothing.
