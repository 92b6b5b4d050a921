Keep-out placement from the power map
=====================================

The keep-out for the chip's process and thermal monitor goes where the builder runs
hottest. It now sits at the east end of column 0, x 57.7 to 82.7 um, centred on the
spine's height, which is the hottest 25 um window of the spine west of the die's centre
that is clear of the register files and of the clock trunk's row. Run top-r2 had it in
column 1, at x 119.7 to 145.35 um on the router's grid.

The map that put it in column 1 had two faults. It was taken from a layout that already
had the keep-out, so the windows over it read cold, and it was searched over column 1
alone. Its sums also took in the register files, which draw 5.83 mW each: the two
6.2 mW windows at the west end of column 1 held bank 1, not a trunk buffer.

Method
------

Every run here starts from one synthesis of the RTL at commit 89f0298, against the routed
tile's views. The map comes from run ``build/nokeep``, built through detailed routing
with ``JET_KEEPOUT=off``. With that variable set, the outline script marks the keep-out
off, and the macro script then cuts no rows and adds no blockage or obstructions, and
puts every column's banks at the usual offsets (0.25 and 0.45 of the tile width). A
placed layout was not enough: the power check extracts parasitics from the DEF, and on
the placed DEF it stopped with "extraction found no routed net". The map therefore uses
the same run's routed DEF.

The power of each instance is the sign-off power check's, on the sustained workload at
TT, run on a copy of the top's configuration whose files name ``build/nokeep``'s netlist
and routed DEF (``signoff run --only power``, 91.4 mW in all, against 91.7 mW for run
top-r2). ``scripts/hot_window.py`` sums the standard cells' power by their placed origin
over 25 um windows and leaves out the tiles and the register files. The windows are
centred on the spine's height (y 70.26 to 95.26 um) and stepped by 2.5 um from x = 0 to
the die's centre at 165.5 um. A window is clear of the banks when it shares no x
position with a register file widened by 1 um, and clear of the trunk when it stays 1 um
below or above the trunk's row at y 97.76 um:

.. code-block:: sh

    python3 scripts/hot_window.py --power build/nokeep/signoff_power/power/instances.tsv \
        --def build/nokeep/jet_builder_5_route.def --spine 47.93 117.59 --trunk 97.76

With ``--y-step 2.5`` the windows are also stepped over the spine's height. The best
then reaches 0.982 mW at y 70.43 um, within 1% of the centred window, and no window fits
above the trunk, so the keep-out stays centred.

Map
---

Windows every 5 um, and every 2.5 um round the peak:

==========  ==========  ==================
window x    power (mW)  clear of the banks
==========  ==========  ==================
0.0         1.648       no
5.0         1.474       no
10.0        1.291       no
15.0        1.098       no
20.0        0.773       no
25.0        0.498       no
30.0        0.389       no
35.0        0.437       no
40.0        0.457       no
45.0        0.634       no
47.5        0.742       yes
50.0        0.816       yes
52.5        0.869       yes
55.0        0.890       yes
57.5        0.976       yes
60.0        0.948       yes
62.5        0.952       yes
65.0        0.924       yes
67.5        0.863       yes
70.0        0.791       yes
72.5        0.684       yes
75.0        0.612       yes
77.5        0.580       yes
80.0        0.569       no
85.0        0.472       no
90.0        0.407       no
95.0        0.370       no
100.0       0.354       no
105.0       0.319       no
110.0       0.291       no
115.0       0.297       no
120.0       0.338       no
125.0       0.367       no
130.0       0.379       yes
135.0       0.363       yes
140.0       0.375       yes
==========  ==========  ==================

The west end of the spine is hotter still (1.65 mW at x 0 to 25 um), but every window
there reaches column 0's north bank at x 23.2 um. The hottest clear window is x 57.5 to
82.5 um with 0.976 mW, mostly the feeder's filter and broadcast bus stages (0.35 mW) and
the core side of the configuration handshake (0.09 mW). The next clear windows, in the
east of column 1, hold 0.38 mW at most. Windows from x 57.5 to 65 um lie within 6% of
each other, so the choice does not hang on the step.

Chosen place
------------

The keep-out is placed with its east edge in the middle of the channel east of column 0,
0.24 um east of the map's best window, which keeps its place tied to the tiles (at a 0.5
um step the windows there hold 0.974 to 0.978 mW). On the global router's grid it covers
x 57.57 to 83.22 um and y 70.11 to 95.76 um. Column 0's banks keep their usual offsets,
and the south bank (bank 4) ends 11.5 um west of it. Column 1's banks go back to the
usual offsets, because the keep-out has left their column. The macro script now stops
with an error where a bank would share an x position with the keep-out.

The clock trunk's west fork stood at the channel's centre (x 82.7 um), 2 um above the
keep-out's north-east corner, and the repeater beside it. In the first routed layout
(run ``build/ko``) every gcell edge left over the router's reserve lay there, four edges
at x 81.5 to 82.7 um, y 95.8 to 100.3 um, and the tightest area was the same corner. The
trunk script now moves a fork buffer that would stand over the keep-out to 2 um east of
it, so the west fork is at x 85.3 um and the repeater at 87.3 um (run ``build/ko2``). The
taps stay at the column centres and the sinks keep their columns. The drop analysis of
run ko2's routed layout then found the nine trunk buffers on no supply net, because the
flow connects new cells to the supplies only at its final report. The trunk script now
connects them as soon as they are placed, and run ``build/ko3``, from the same placement,
is the layout that the figures below describe.

The power straps need no change. The grid script names no place for the keep-out, and
the M5 to M7 straps stop at its obstructions wherever they are. In run ko's routed layout,
whose floorplan runs ko2 and ko3 share, no M1 to M7 strap lies inside the new
keep-out, and the old place now carries M5, M6 and M7 straps like the rest of the spine.
The M8 and M9 mesh and the feed points do not depend on it.

Routing and timing
------------------

Timing is the flow's report after detailed routing (``make top-timing TOP_STAGE=5_route``),
setup at the slow corner and hold at the fast corner in the functional constraints.
Run top-r2 was built from an earlier RTL and synthesis, so it is a reference only, and its
overflow is read from its own global route log.

=====================================  =============  ==============  ==============  ==============
figure                                 nokeep         ko              ko3             top-r2
=====================================  =============  ==============  ==============  ==============
keep-out x (um)                        none           57.57 - 83.22   57.57 - 83.22   119.7 - 145.35
west fork x (um)                       82.7           82.7            85.3            82.7
global route overflow (edges)          3              4               3               9
overflow edges within 5 um of it       \-             4               0               3
tightest area (um)                     208.6, 50.2    82.1, 96.9      287.3, 49.0     104.9, 59.3
tightest area fill                     105%           110%            107%            107%
detailed route markers                 0              0               0               0
setup WNS, slow (ps)                   +119.0         +85.6           +81.3           +94.4
hold WNS, fast (ps)                    +10.0          +9.9            +9.7            +10.0
cells                                  58,131         59,121          58,788          61,115
=====================================  =============  ==============  ==============  ==============

Each overflow edge is one track over the router's reserve, and none is short of real
tracks. In run ko3 two of the three edges are at x 286 um, at the west (pin) edge of
bank 7, where the run without the keep-out has them too, and one is at the pin edge of
bank 1. Hold is repaired 10 ps beyond the constraints, so 9.7 ps is met.

On run ko3's routed layout, ``signoff run --only slack,electrical`` passed both checks
(``build/ko3/signoff_timing``), with 118.2 ps of setup slack and 7.4 ps of hold slack at
the 0.943 ns period. The register files' paths are estimates there, since their timing
views are typical only.

The power and drop checks on run ko3's routed layout (``signoff run --only power,ir``,
``build/ko3/signoff_ir``) gave 91.9 mW and a static drop of 3.45% on VDD and 5.60% on
VSS, over the 2.5% limit, both worst at bank 7 (290.1, 63.0 um) at the spine's east end.
Run top-r2 had 3.45% and 5.59% at the same bank, so the move leaves the drop as it was,
and that miss stays on the pending list.

Across the spine at the keep-out's centre (x 70.4 um), the routed layout of run ko3 has
these horizontal signal wires above and below it, counted from the DEF's wire segments,
in about 22 um of height on each side (M2 also carries the rails):

=====  =====  =====  ===============
layer  above  below  tracks each side
=====  =====  =====  ===============
M2     119    124    about 610
M4     233    189    about 455
M6     132    115    about 340
=====  =====  =====  ===============

The picture of run ko3 after detailed routing is ``runs/keepout_routed.png``, drawn by
``make top-picture TOP_STAGE=5_route``.

The floorplan check now holds the keep-out to its place (east edge within a gcell of the
channel's middle east of column 0, centred within a gcell), 1 um below the trunk's row,
and, once the tree exists, clear of the trunk's nine buffers. It passed on run ko's
placed layout and on run ko3's routed layout. It failed on run top-r2's placed layout
("keep-out east edge at 145.35 um, 62.59 um from the channel middle") and on run ko's
clock tree layout with ``clk_trunk_west`` moved into the keep-out ("1 within 1 um of the
keep-out clk_trunk_west", "1 instances inside the keep-out"), with exit 1 both times.

Not run
-------

No whole sign-off was run on the moved keep-out, and neither was the final stage, the
GDS or a window map of the moved layout. The map rests on one placement of the layout
without the keep-out, and the register files' power is only their Liberty's.

Run folders: ``build/nokeep`` (no keep-out, map and power run), ``build/moved`` (an
early try with the keep-out flush with column 0's east edge, x 52.44 to 78.09 um, which
overflowed at its north-east corner too), ``build/ko`` (the chosen place, trunk unchanged),
``build/ko2`` (the chosen place with the west fork moved) and ``build/ko3`` (as ko2, with
the trunk buffers on the supplies).
