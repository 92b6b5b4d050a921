Jet builder top: placement to routed layout
===========================================

The top was taken from its placement through scan stitching, the clock tree, global and
detailed routing, fill, the final report and the GDS merge. It was first routed against
the placed tile's views, and routed again from synthesis once the routed tile and its
views existed (``build/tile/views``: abstract 72.738 x 42.930 um, Liberty at SS, TT and
FF with the tile's own clock tree, 156 to 188 ps of insertion at SS). The final GDS holds
the routed tile's GDS and the kit's cells. The register files have a typical view alone,
so their paths are estimates, and no layout, so they are empty cells in the GDS.

Results by stage
----------------

Setup at the slow corner and hold at the fast corner, in the functional constraints, from
the flow's own timing report (``make top-timing``). Cells leave out taps, fill and macros.

Final run, against the routed tile's views:

============  ========  ===  =========  ========  =========================  =======  ======  ========
stage         WNS (ps)  TNS  hold (ps)  hold TNS  global route overflow      markers  cells   area um2
============  ========  ===  =========  ========  =========================  =======  ======  ========
3_place       +73.3     0    -15.7      -698.7    \-                         \-       43,491  7,999
4_cts         +42.2     0    +10.0      0         \-                         \-       55,289  9,073
5_1_grt       +49.4     0    +10.0      0         2 edges, 1 track each (a)  \-       61,115  9,511
6_final       +64.7     0    +8.0       0         \-                         0 (b)    61,115  9,511
============  ========  ===  =========  ========  =========================  =======  ======  ========

First run, against the placed tile's views:

============  ========  ===  =========  ========  =========================  =======  ======  ========
stage         WNS (ps)  TNS  hold (ps)  hold TNS  global route overflow      markers  cells   area um2
============  ========  ===  =========  ========  =========================  =======  ======  ========
3_place       +107.3    0    -13.6      -417.4    \-                         \-       43,111  7,983
4_cts         +38.7     0    +9.8       0         \-                         \-       53,589  8,951
5_1_grt       +94.4     0    +10.0      0         7 edges, 1 track each (a)  \-       58,141  9,309
6_final       +103.2    0    +8.5       0         \-                         0 (b)    58,141  9,309
============  ========  ===  =========  ========  =========================  =======  ======  ========

\(a) over the router's reserve of 15 to 25% of the tracks, none over the tracks that exist.
\(b) the router left 5 spacing markers among cells and supplies on M5 uncounted; sign-off's
routing check found none.

Placement is timed with ideal clocks, so its hold figure comes before any hold repair.
The final figures use the extracted parasitics at each corner. In the final run hold
repair added 10,381 buffers after the tree and 3,130 at global route, nearly all on the
scan chains' short flop-to-flop links, which meet hold at the fast corner only with a
buffer.

Scan chains
-----------

The scan flops come in after the floorplan. After the first global placement the top's
13,437 flops are cut into 17 segments by place: the 12,513 ``clk`` flops go into four
columns of equal count, each split by height into the north and south tile's share and
each share into a west and an east segment, 782 or 783 flops each. Each segment runs from
``scan_in[2k+c]`` in bands of eight rows towards its tile's pins and ends in
``u_tileK.scan_in[c]``. The 924 ``ring_clk`` flops form one segment ahead of
``u_tile0.scan_in[2]``. No segment ends on a synchroniser's first stage. The floorplan
check traces all 17 chains through their tiles to the scan outputs on the routed layout,
each on one clock, and failed on a layout with one scan input moved
(``runs/jet_builder_checks.txt``). ``scan_en`` reaches every scan enable through a
buffer tree (1,828 buffers in the final layout).

This was the order of top-r2. From top-r3 on, each top segment follows its tile's chain and
is stitched again along the clock tree after the tree is built (``top_scan_hold.rst``).

Clock tree
----------

The core clock enters on the west edge and runs on a trunk of BUFx16f cells 15 um north
of the spine's centre line (y 97.8 um, 2 um clear of the keep-out): a root by the pin,
a repeater, the middle of the spine, forks at the two outer channel centres and a tap
over each tile column. The tree builder then builds from the clock's source below the
fixed trunk, since only then does it balance the registers behind the 276 clock gates
against the rest. The tiles' and register files' clock pins are off the net during the
tree. Each then gets its own buffer beside a tree net, chosen so that the pin, plus the
tile's clock tree delay from its slow view (161.8 ps on clk, 55.6 ps on ring_clk at a
20 ps transition), meets the mean register arrival.

=======================================  =====================  =================
figure (final run, slow corner)          clk                    ring_clk
=======================================  =====================  =================
insertion at registers, tree             357.3 to 374.0 ps      202.4 to 207.1 ps
skew at registers, tree                  16.6 ps                4.8 ps
tile clock pins after the tree           215.0 to 240.8 ps      146.6 to 220.1 ps
goal at the tile pins                    223.4 ps               161.4 ps
=======================================  =====================  =================

The first tries each missed, and their causes set the scripts. Trees built on the four
tap nets and every gated net each on their own left clk between 170 and 549 ps, and
hold repair stopped at its buffer limit at -12.6 ps. Tiles hung on the tree's leaves
slowed their leaf to 958 ps, because the placed tile's view carried all its clock load
(205 fF) on its pin. Buffers standing at the tile pins hung their long input wires on the
trunk and made the east columns' registers some 60 ps later than the west's. The clock
rule on half the tree's levels cost 67 tracks of overflow round the keep-out, against 25
with the rule on the root nets alone.

Routing
-------

Global routing overflowed first at the keep-out's corners, where the gcells that it
covers in part keep too few tracks for the wires that turn round it. With its edges on
the router's 0.57 um grid (the keep-out is now 25.65 um square) that cleared. The edges
left, next to the keep-out and at a south tile's pin edge, are each one track over the
reserve with free tracks, and detailed routing ended with no marker. The kit has no
antenna rules. Fill is the kit's filler and decap cells, since the platform has no metal
fill rules. The final report's own drop analysis (35.8% on VDD) uses the flow's bump
pattern, not the feed points, and is not a sign-off figure.

Sign-off
--------

``signoff run --only slack,electrical`` on the first routed layout failed only on pulse
width at the tiles' clock pins, which the placed tile's slow view put at 1.17 ns high and
1.30 ns low. Against the routed tile's views slack and electrical passed
(``runs/jet_builder_signoff_timing.txt``).

The whole run on the final layout (``runs/jet_builder_signoff.txt``) passed 25 checks,
drc, lvs, routing and levels among them, with 79.8 ps of setup at SS and 8.0 ps of hold at
FF. The clock figures are 362 ps of mean latency, 29 ps of skew, 8.8 ps of port skew and
25.7 ps of clock slew at TT. It failed on ir, since the feed points in the configuration
lay on the other supply's straps of the present mesh. With them moved onto the straps the
drop is 3.45% on VDD and 5.59% on VSS, against the top's 2%, worst at the region 7 bank,
whose supply pins reach the mesh only through the M5 straps over it. That miss is listed
in ``signoff/pending`` and is the next work on the grid. Three checks are open as well:

============  ==========================================================================
check         cause
============  ==========================================================================
equiv, rtl    the 17 tile scan inputs that the top's segments feed are compared with the
              RTL's straight wires from the scan ports, because the inserted-scan setting
              names ports only; with ``scan_en`` low a tile ignores them
rtl           12 registers fed by the tiles' outputs are undecided for the same reason
gatesim       from an all-ones or a random start the jet buffer memories see a read and a
              write of one address on one edge, in all 18 runs
============  ==========================================================================

Not done or not checked
-----------------------

- The register files are timed by typical views with a 10% derate, and have no layout.
- 7 and then 2 gcell edges stayed one track over the global router's reserve; detailed
  routing was clean.
- The tiles' ring clock pins land within -15 to +59 ps of their goal, since the ring
  clock's tree has few nets to feed them from; the ring paths have 20 ns.
