Release 1.3
===========

Release 1.3 is a new base, the 1.2 GHz grade with spare cells at both levels (run record
"Spare base of release 1.3"), and the truncation flags as a metal-only change on the
base's routed top (run record "Truncation flags ECO"). Run release-1.3 built both from a
clean checkout in the steps of ``make signoff-1.3``, signed off the base's two levels and
the change with ``--record``, and ran the project's checks on each. Run release-1.3b then
made the whole of ``make signoff-1.3`` in one call from a clean checkout, with the release
bars applied to all three sign-off runs.

One call from a clean checkout (run release-1.3b)
-------------------------------------------------

Run release-1.3b made release 1.3 again in one call of the target, at commit ``3210527``
in a new work tree with an empty ``build/``::

    make signoff-1.3 SIGNOFF_ARGS=--release TOP_SIGNOFF_THREADS=8 METAL_SIGNOFF_THREADS=8

so that each of the three sign-off runs applied the release bars, its record compared
against the rows that run release-1.3 wrote. The call ended with status 0 after 103.6
minutes (10:15:12 to 11:58:51 UTC on 25 December 2026; peak memory 10.1 GB). Screening
and DRC draws of 1 to 6 threads ran beside it on the working build (see DRC windows).

=========================================  ========  ========  =======
step                                       start     end       minutes
=========================================  ========  ========  =======
release 1.1's tile for its pins, the       10:15     10:17     2
spare tile to its views
tile sign-off, release bars                10:17     10:31     14
release 1.1's top for its pins, the        10:31     10:37     6
spare top, timing ECO stage and GDS
top sign-off, release bars                 10:37     11:05     28
floorplan, scan, reset and flat timing     11:05     11:14     9
checks of both levels
flags' copy and synthesis, the metal-only  11:14     11:17     3
change and its GDS
change's sign-off, release bars            11:17     11:50     33
floorplan, scan, reset and flat timing     11:50     11:59     9
checks of the change
=========================================  ========  ========  =======

Its verdicts::

    SIGNOFF PASS jet_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jet_builder_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS jet_builder_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SCAN PASS jet_tile: 3 chains traced and shifted, longest 912 flops
    XCHECK PASS jet_tile: rtl synth layout_6_final
    TOP FLOORPLAN CHECK PASSED
    SCAN PASS jet_builder: 17 chains traced and shifted, longest 2182 flops
    XCHECK PASS jet_builder: rtl synth layout_7_eco
    FLAT TIMING PASS: worst flat setup 27.2 ps, hold 9.7 ps over 2 modes and 2 corners at a clk period of 833 ps
    TOP FLOORPLAN CHECK PASSED
    SCAN PASS jet_builder: 17 chains traced and shifted, longest 2182 flops
    XCHECK PASS jet_builder: rtl synth layout_metal
    FLAT TIMING PASS: worst flat setup 27.2 ps, hold 9.7 ps over 2 modes and 2 corners at a clk period of 833 ps

with record 17 of 17 at the tile, 22 of 22 at the base's top and 24 of 24 at the change,
the tile's floorplan check passing (SLVT 13.6% of 11,644 cells, utilisation 62.7%) and the
base top's (SLVT 8.2% of 52,414 cells). Every figure equals run release-1.3's, and every
DEF that it wrote equals the working build's byte for byte (the synthesis netlists, each
stage's DEF of the spare tile and top, the change's DEFs, and release 1.1's tile and top
for the pins). The figures and tables below are run release-1.3's, which they equal.

Run release-1.3
---------------

The checkout was a new work tree with an empty ``build/`` at commit ``e5d5a0d``, which holds
every file of the base. A first start at ``4bd2bd6`` stopped in its first step, because the
nested make that builds release 1.1's tile for the grade's pins inherited ``SPARE=1`` and
refused it without ``GRADE``. ``e5d5a0d`` clears ``SPARE`` there as well, and the run was
started again on an empty ``build/``. It made the base's half of ``make signoff-1.3`` (the
tile to its views, the tile's sign-off, the top through its timing ECO stage, the top's
sign-off, the checks) in one call for each step, with ``TILE_SIGNOFF_ARGS=--record`` and
``TOP_SIGNOFF_ARGS=--record TOP_SIGNOFF_THREADS=8``. The same work tree was then moved to
commit ``0b83bf9``, which holds the change's stage and the flags' synthesis on the base's
tile views and leaves every file that the base reads as it was, and made ``metal-layout``,
``metal-signoff`` (``--record``, 8 threads) and ``metal-checks``. Its recorded figures were
committed as ``9443528``.

Every DEF that the clean build wrote equals the working build's byte for byte: the spare
tile and top (tile-s2 and top-s4, synthesis, final layout and timing ECO stage), the change
(top-metal2), and release 1.1's tile and top, which give the grade its pins. The DRC draws
below ran on the working build's layout of top-metal2.

Times of run release-1.3
------------------------

=========================================  ========  ========  =======
step                                       start     end       minutes
=========================================  ========  ========  =======
release 1.1's tile for its pins, the       06:09     06:11     2
spare tile to its views
tile sign-off, recorded                    06:11     06:24     12
release 1.1's top for its pins, the        06:24     06:28     4
spare top, timing ECO stage and GDS
top sign-off, recorded                     06:28     06:53     25
floorplan, scan, reset and flat timing     06:53     07:01     7
checks of both levels
flags' copy and synthesis, the metal-only  07:01     07:03     2
change and its GDS
change's sign-off, recorded                07:03     07:36     33
floorplan, scan, reset and flat timing     07:36     07:43     7
checks of the change
=========================================  ========  ========  =======

All times are UTC, on 25 December 2026. The flows ran on 4 threads and the top's two
sign-off runs on 8, while one DRC draw of 4 threads ran beside them on the working build,
and a CI check of 4 threads for part of the change's sign-off.

Verdicts of run release-1.3
---------------------------

=================================  ===========================================================
run                                verdict
=================================  ===========================================================
tile, recorded                     SIGNOFF PASS jet_tile_spare: 27 passed; not applicable:
                                   frozen, macros, antenna, rebuilt, levels, faults, record
base top, recorded                 SIGNOFF PASS jet_builder_spare: 30 passed; not applicable:
                                   antenna, rebuilt, faults, record
metal-only change, recorded        SIGNOFF PASS jet_builder_metal: 30 passed; not applicable:
                                   antenna, rebuilt, faults, record
tile floorplan check (routed)      all passed, SLVT 13.6% of 11,644 cells, utilisation 62.7%
top floorplan check, base          TOP FLOORPLAN CHECK PASSED, SLVT 8.2% of 52,414 cells
top floorplan check, change        TOP FLOORPLAN CHECK PASSED
scan shift                         SCAN PASS, tile 3 chains (longest 912 flops), base top and
                                   change 17 chains (longest 2,182)
four-state reset                   XCHECK PASS, the tile's RTL, synthesised and final netlists,
                                   the base top's patched RTL, synthesis and final netlist, and
                                   the flags' RTL, synthesis and the change's netlist
flat timing, base                  FLAT TIMING PASS: worst flat setup 27.2 ps, hold 9.7 ps over
                                   2 modes and 2 corners at a clk period of 833 ps
flat timing, change                FLAT TIMING PASS: worst flat setup 27.2 ps, hold 9.7 ps over
                                   2 modes and 2 corners at a clk period of 833 ps
=================================  ===========================================================

Frozen passes at the base's top, whose timing ECO stage added two hold buffers and
rerouted four nets, and at the change, against the base's final DEF: no cell added,
removed, moved or resized, 89 nets rerouted (ceiling 110), the base layers, ports, pins,
pin order, outline and clock tree kept, and the wires, vias and fill of V0, V3 to V9, M4
to M9 and the pad layer equal to the base's. Record is not applicable in a run with
``--record``, which writes the figures rather than comparing them.

Figures of run release-1.3
--------------------------

=================================  ==============  ==============  ================  ================
figure                             ``jet_tile``    ``jet_tile``    ``jet_builder``   ``jet_builder``
                                   1.2             1.3             1.2               1.3 (change)
=================================  ==============  ==============  ================  ================
period (ps)                        833             833             833               833
setup slack at SS, func (ps)       +27.0           +27.2           +44.6             +61.8
hold slack at FF (ps)              +13.5           +12.8           +10.2             +9.7
setup slack at SS, shift (ps)      +667.4          +664.6          +492.2            +469.4
mean clock arrival, SS (ps)        155.9           152.2           359.3             374.8
clock skew (ps)                    8.8             11.1            35.7              33.1
worst clock slew (ps)              19.9            31.4            34.9              36.6
static IR drop                     0.36%           0.33%           1.07%             1.07%
power at TT (mW)                   1.59            1.54            102.84            103.03
hold cells                         291             306             3,424             3,367
cells synthesised                  10,419          10,419          33,140 own        33,172 own
cells placed                       11,391          11,644          51,165 own        52,414 own
spare cells                        \-              160             \-                1,160, 50 used
cell area (um2)                    1,781.8         1,803.6         8,745.8           8,919.6
event interval, latency (cycles)   \-              \-              144, 167 and 167  144, 167 and 167
merge iteration (cycles)           7               7               \-                \-
mutants caught                     28 of 30, 19    28 of 30, 20    29 of 30, 18      29 of 30, 19
                                   of 20           of 20           of 20             of 20
=================================  ==============  ==============  ================  ================

The 1.2 columns are release-1.2's recorded runs and the 1.3 columns release-1.3's. The
base top's own sign-off reads the same slack, clock and drop as the change's, and 103.12
mW at TT: the change's sign-off runs the flags' bench, whose workload drives overflowing
events at known rates (37 bursts with bit 52 and 18 with bit 53), so its activity differs
slightly. The change's own register ends have +361.5 ps
of setup at SS and +22.7 ps of hold at FF in the stage's timing, and its worst paths are
the base's. Power counts each register file twice, as in release 1.2.

SLVT share of the base top
--------------------------

The base top's floorplan check reads 8.2% SLVT cells (4,307 of 52,414) against 1.6% (836
of 51,165) in release-1.2's top, although both come from the same RTL and flow settings,
the spare groups aside. We counted SLVT cells (masters ending in ``_SL``) and all cells in
each stage's saved database of both builds, as the floorplan check counts them. Clock,
hold and spare cells count, and the tiles, memories, fill and taps do not. The base's
counts are the working build's, and run release-1.3b's build gives the same at every
stage.

======================================  ===========================  ===========================
stage                                   release-1.2's top            base top, run release-1.3
                                        (SLVT, cells, share)         (SLVT, cells, share)
======================================  ===========================  ===========================
synthesis                               630, 33,140, 1.9%            514, 33,142, 1.6%
floorplan                               1,420, 34,116, 4.2%          1,081, 34,124, 3.2%
global placement                        1,262, 42,158, 3.0%          468, 43,362, 1.1%
placement with its repair               1,263, 42,299, 3.0%          470, 43,494, 1.1%
clock tree with the repair hook         518, 46,111, 1.1%            640, 47,290, 1.4%
global route, after the design repair   1,747, 50,301, 3.5%          1,633, 52,079, 3.1%
global route, after the timing repair   836, 51,165, 1.6%            4,307, 52,412, 8.2%
detailed route and final                836, 51,165, 1.6%            4,307, 52,412, 8.2%
timing ECO stage                        836, 51,165, 1.6%            4,307, 52,414, 8.2%
======================================  ===========================  ===========================

The two builds part at the flow's repair after global routing, as top-g2 and top-g3 did
(run record "1.2 GHz grade", section Attempt g3). Up to the clock tree both stay between
1% and 4%, and the base is even a little lower at synthesis, where its top is timed
against the spare tile's views. The global route stage first repairs slew, capacitance and
long wires and then repairs setup and hold, with the same commands and margins in both
builds (setup 0 ps, hold 10 ps). ``flow/top/config_spare.mk`` changes only the placement
hook. The row after the design repair is not a saved stage. We routed each saved clock
tree database again in memory and ran that repair on it, which gave the log's counts of
long wires, resized cells and buffers exactly. So the design repair leaves both builds
near 3%, and the timing repair makes the difference. In release-1.2's top it swapped 863
SLVT cells back to LVT and 116 the other way. In the base it swapped 2,584 LVT and 302 RVT
cells to SLVT and only 127 back.

It does so because the base reaches it with far worse setup at SS. The figures below are
from the global route stage's log of each build.

=============================================  =================  =================
global route stage                             release-1.2's top  base top
=============================================  =================  =================
long wires found by the design repair          1,369              1,740
buffers inserted by the design repair          4,190              4,789
setup ends failing at the timing repair        417                1,100
worst setup slack then (ps)                    -86.4              -118.3
total negative slack then (ps)                 -7,757             -25,163
cells resized in its first sizing pass         2,667              4,255
cells resized in all (of them Vt swaps)        5,663 (1,896)      4,477 (2,037)
worst setup slack after the repair (ps)        +18.8              +32.9
hold buffers inserted                          1,373              1,174
=============================================  =================  =================

The spare groups hold 1,160 fixed cells along the spine, in the channels and along the
south strip, and the logic is placed round them. Detailed placement ends with 1.6% more
half-perimeter wire (358,263 against 352,563 um), global routing with 4.5% more (583,922
against 558,516 um), and the design repair then finds 371 more long wires. The groups' 116
flops also hang on the scan enable tree, which the flow's constraints time as a scan input
with a tenth of the period outside. On our in-memory copy right after the design repair,
881 setup ends failed in the base against 377 in release-1.2's top. Of these, 795 and 301
were scan enable pins, and 550 and 262 were ends in the register ring. The ring's logic
lies in the south strip and channels, beside the groups that carry ``ring_clk`` flops.
After global routing 675 of the base's SLVT cells are buffers of the scan enable tree (82
in release-1.2's top). Timing the worst path through each SLVT cell puts 2,816 of the
base's 4,307 on paths that end in the feeder's regions (``u_feed.region_g``), against 443
of 836.

Nothing else adds to the share. None of the 1,160 spare cells is SLVT, and no clock tree
cell is SLVT in either build. Every hold buffer was inserted as LVT, and 70 of the base's
were swapped to SLVT later in the global route stage's repairs. The timing ECO stage's two
hold buffers are LVT. The share stays well inside the floorplan check's 28%, and no flow
setting was changed for it.

We read both builds' logs of the clock tree and global route stages and every stage's
saved database. We did not run the flow with a change, for example the base without its
spare groups or with the scan enable left untimed, so the split between longer wires and
the scan enable tree is not measured. Our in-memory copy leaves out the detailed placement
and incremental routing that come before the timing repair, so its failing ends fall short
of the log's 417 and 1,100. The paths through the SLVT cells were timed on a fresh global
route of the saved database, which reads -26.6 ps of worst setup in release-1.2's top
against the flow's +18.8 ps, so that split is approximate. The SLVT cells' own leakage was
not separated from the base's power at TT.

Release bars
------------

At commit ``9443528``, which holds the recorded figures, ``signoff run signoff/NAME.toml
--release -j 8`` ran on the same build, one after another and each with an ``--out`` of
its own (07:45 to 08:44)::

    SIGNOFF PASS jet_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jet_builder_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS jet_builder_metal: 31 passed; not applicable: antenna, rebuilt, faults

with record 17 of 17 at the tile and 22 of 22 at the base's top, and the change's figures
within 2% of its recorded row. ``make handoff GRADE=1g2 SPARE=1`` (07:45 to 07:48) wrote
release 1.3's views and spare lists into ``build/1g2/spare/handoff``, and every check of
them passed: the tile's and the top's LEF, views and GDS, and the constraints read back,
which give +26.8 ps of setup and +12.8 ps of hold at the tile and +55.7 ps and +8.4 ps at
the top on the hand-off netlists. The manifest names release 1.3 and run top-metal2.

Releases 1.0 to 1.2 on the same checkouts
-----------------------------------------

The clean build made release 1.1's tile and top through its final layout on the way, for
the grade's pins, and their DEFs equal release-1.1's. Once the base was signed off, the
same work tree at ``9443528`` also built release 1.2 again (``make GRADE=1g2`` from
``tile-grt`` to ``top-eco``, 08:02 to 08:08): the tile's synthesis and final DEF and the
top's synthesis, final DEF and timing ECO stage's DEF equal the working build's, which
are release-1.2's, byte for byte. Release 1.2's release bars were started on that build
after release 1.3's, and the first, the tile's, failed in bench, mutants, gatesim, power,
ir, drc, goals and record when the machine's disk filled under the DRC draws below (the
failures name no design fault). Started again once space was freed, the tile's gave ``SIGNOFF PASS jet_tile_1g2: 28
passed`` (record 17 of 17, 09:12 to 09:26), on the tile bench that release 1.3 extends.
The top's then gave ``SIGNOFF PASS jet_builder_1g2: 30 passed`` (record 22 of 22, 09:27 to
09:55) on the extended top bench and the event number's patched copy. Releases 1.1 and 1.0
were not signed off again in run release-1.3.

Run release-1.3b's work tree then made release 1.1 and release 1.0 by their own targets
with the release bars, one after the other, on the benches that release 1.3 extends:
``make signoff SIGNOFF_ARGS=--release TOP_SIGNOFF_THREADS=8`` (12:01 to 12:55, status 0)
and ``make signoff-1.0 SIGNOFF_ARGS=--release TOP_SIGNOFF_THREADS=8`` (12:55 to 13:46,
status 0)::

    SIGNOFF PASS jet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jet_builder_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS jet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jet_builder: 31 passed; not applicable: antenna, rebuilt, faults

with record 17 of 17 at the tile and 22 of 22 at each top. The project's checks passed in
both: the tile's floorplan (SLVT 2.3% of 11,927 cells), the event number ECO top's (SLVT
1.9% of 51,083 cells) and release 1.0's top's (1.9% of 50,948), scan shift (3 chains,
longest 908 flops; 17 chains, longest 2,100), the four-state reset on the RTL, synthesis
and layouts of each, and flat timing (worst setup +27.3 ps and hold +9.6 ps at 943 ps, on
the ECO's top and on release 1.0's). The tile's final DEF, the top's final and timing ECO
stage's DEFs and the event number ECO's DEF equal the working build's, which are
release-1.1's, byte for byte. So every release from 1.0 to 1.3 builds and signs off by its
own target on today's benches.

DRC windows
-----------

Sign-off's DRC deck draws 116 of the top's 578 windows of 10 um, and ``--seed`` draws
others. The change's routed wires run along the spine from the feeder to the east end, so
``scripts/drc_windows.py`` finds 108 windows that the change touches, every one for its
wires. Twenty draws that passed hold all 108::

    drc_windows: 355 of 578 windows drawn in all
    drc_windows: the ECO touches 108 windows (0 with new cells), 108 of them drawn
    DRC WINDOWS PASS: every window that the ECO touches was drawn

``runs/metal_drc_windows.txt`` is the script's whole output with ``--list``, which names
for each draw the change's windows that it holds. The draws are sign-off's own in run
release-1.3b (read from that run's clips; run release-1.3's, counted in the earlier
session, went with that build, and holds none of the 19 windows below either), and the
seeds 2 to 7, 17 and 18 (run release-1.3's session) and 20, 21, 30, 44, 49, 54, 68, 69,
73, 76 and 77 (run release-1.3b's session), each drawn by ``signoff run
signoff/jet_builder_metal.toml --only drc --seed N`` on the working build, whose DEF of top-metal2 equals both clean builds'
byte for byte. Every one gave ``PASS drc, 3 of 3 items``:

====  ============  =====  ========  =============================================
seed  session       cores  drc time  windows of the 19 that the earlier nine left
====  ============  =====  ========  =============================================
20    release-1.3b  3      1958 s    c11r9 c11r11 c17r12 c31r12
21    release-1.3b  3      1997 s    c11r9 c17r12 c26r10 c28r12
30    release-1.3b  3      1818 s    c28r12 c33r12
44    release-1.3b  3      1564 s    c8r14 c17r12
49    release-1.3b  3      1848 s    c20r12 c24r8 c25r10
54    release-1.3b  3      1721 s    c17r12 c30r12
68    release-1.3b  2      2345 s    c27r12
69    release-1.3b  3      1771 s    c10r12 c17r12
73    release-1.3b  3      1661 s    c25r10 c33r11
76    release-1.3b  2      2355 s    c11r10 c11r12
77    release-1.3b  3      1663 s    c17r12 c18r12 c29r12
====  ============  =====  ========  =============================================

Windows are named by column and row, counted from 0 at the die's lower left corner.
Sign-off's own draw took 1867 s of run release-1.3b's sign-off on 8 cores, and the
earlier session's draws are in the last table below. The session's draws ran on the
working build beside runs release-1.3b and releases 1.1's and 1.0's sign-off, so their
times are longer than on an idle machine.

The draw is not even over the die. In sign-off's own draw and the eight seeds of the
earlier session, which were not chosen, a
window holding 300 or more of the top's own cells was drawn in half of the draws (202
such windows), one with fewer in 7.5% (150), and one with none of the top's cells, over a
tile or a memory, in 1.9% (226). The 19 windows that the earlier nine draws had left lie
mostly where the spine's wires pass under the north tiles' edge (row 12) and in the
channel of column 11, where a window holds few or none of the top's cells. Drawing seeds
at random until each came up would have taken on the order of a hundred draws of 20 to
30 minutes.

So the seeds were screened first. For seeds 20 to 81, a draw was started on one core and
stopped once its clips were written, about three minutes in, and the script listed the
windows of those clips; 48 of the 62 held at least one of the 19, and together they held
all 19. A screen checks nothing and counts for nothing. The fewest screened seeds that
held the windows left were then drawn to the end: 20 and 21 (already started) and the
nine above. Each full draw's 116 windows equal its screen's, for all eleven, so the
windows that a seed draws do not depend on the number of cores. Four starts were stopped
and count for nothing: seeds 8 and 19 (started at 10:17, stopped at 10:31 when their
clips held none of the 19 windows), seed 28 (stopped at 12:03 when a set of seeds without
it was chosen) and a first start of seed 44 (stopped a minute in, to share the queue
between two lanes, and started again). The script now writes each draw's windows to
``drawn_windows.txt`` beside its clips, so that a counted draw's 1.3 GB of clips can be
deleted, and reads the list when the clips are gone.

The earlier session's draws, all passing:

====  =======  ========  ==================================
seed  started  ended     result
====  =======  ========  ==================================
\-    07:03    07:36     release-1.3's sign-off, PASS drc
2     06:28    06:49     PASS drc, 3 of 3 items
3     06:49    07:17     PASS drc, 3 of 3 items
4     07:17    07:38     PASS drc, 3 of 3 items
5     07:38    07:58     PASS drc, 3 of 3 items
17    07:55    08:15     PASS drc, 3 of 3 items
6     07:58    08:18     PASS drc, 3 of 3 items
18    08:15    08:37     PASS drc, 3 of 3 items
7     08:18    08:40     PASS drc, 3 of 3 items
====  =======  ========  ==================================

In that session, seeds 8 and 19, started at 08:40 and 08:37, stopped when the disk filled,
checked nothing and count for nothing. The nine draws held 89 of the 108 windows.
