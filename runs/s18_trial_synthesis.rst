Derivative trial synthesis
==========================

The first synthesis of the 18-slot derivative at 943 ps set its sizes before the first
layout. Both levels were synthesized from the assembled sources (``make s18-src``) with the
project's synthesis scripts, at SS with LVT and SLVT, the scan flops swapped in after the
floorplan as in release 1.x. Release 1.x's sources were synthesized again with the same
scripts for comparison, and their netlists equal the released ones byte for byte.

Cell counts
-----------

=========================  ============  ==========  ==========================================
level                      release 1.x   planned     derivative
=========================  ============  ==========  ==========================================
``jet_tile``               10,573        about       11,205 cells, 2,140 flops, 1,651.0 um2;
                                         12,000      11,904 placed, 12,813 routed
``jet_builder`` own logic  33,024        about       34,425 cells, 13,736 flops (commit
                                         35,000      ``06f1996``); 36,281 with the plan's
                                                     write queue columns of 8
=========================  ============  ==========  ==========================================

The tile grows by 632 cells. Of its 177 more flops, 82 are the two extra candidate slots,
70 the two extra distance units and 24 the ninth node of the tree's first level. The top
grows by 1,401 cells and 299 flops, mostly the back end's per-slot state: 192 valid-map
bits, 8 bits of one-hot read slot, 24 bits of per-slot event numbers and 11 of the second
event timer. The write queues keep 28 entries, as at S = 16, because seven rows of four
hold the worst stream of 27 words (design review R3-4). The plan's columns of 8 would have
added 1,858 cells more (1,152 entry flops, 32 clock gates and the drain multiplexers). No logic was
added or cut to reach an estimate, and the specification's sizes now carry these counts.

The tile's select tree
----------------------

The shared select tree pads its leaves to a power of two. At 18 slots that is 32 leaves,
and the seven padded first-level nodes became 168 flops loaded with constants and 171 tie
cells after placement. Stage 4 also took three tree levels there. The derivative's tree
pairs neighbouring nodes and lets the odd node go up alone (18, 9, 5, 3, 2, 1), with the
split and the early reads that the specification describes (section The 18-slot
derivative, Sizes).

==========================  ==========  =================  ====================
worst slack by loop stage   release     shared tree at 18  derivative's tree
(ps, placed, ideal clocks)  1.x
==========================  ==========  =================  ====================
1 differences               +150.9      +128.9             +145.8
2 distance                  +76.0       +54.8              +91.0
3 key, tree level 1         +78.9       +77.3              +127.8
4 tree middle levels        +99.5       +52.5              +83.6
5 last levels, weight       +89.1       +104.9             +98.1
6 step, pT sum              +100.8      +93.6              +91.2
7 axis, close               +118.1      +138.1             +112.9
cells (synthesized)         10,573      12,256             11,205
SLVT share (synthesized)    5.8%        6.1%               3.2%
==========================  ==========  =================  ====================

Each column was placed by the flow's own floorplan and placement with scan flops, spare
groups and repair_design, in func mode at SS with placement parasitics. The synthesized
slack at 943 ps says little about margin here, because synthesis trades spare time for
area until its own layout estimate just meets the clock, so every stage sits within about
25 ps of zero. The derivative's tile meets 943 ps in LVT alone by that estimate, and its
synthesis reaches 771 ps before any stage fails.

The top
-------

The top's worst paths are release 1.x's own kinds: the sorted list's key compare behind
the jet data register (+3.1 ps by the layout estimate, against +2.9 ps in release 1.x)
and the bank write address, which is fan-out that repair buffers. A first version of the
per-slot valid maps chose the read slot's map with a binary read slot decoded into a net
of 105 loads, which put a new path into the jet memory's read enable at -14 ps. The read
slot is now one-hot in each memory's reader.

Placed and routed tile
----------------------

The tile was placed on the outline derived from these counts (run record "Derivative first
full pass").

========================  ===============  ============  ===============================
stage                     setup (SS)       hold (FF)     cells
========================  ===============  ============  ===============================
placement                 +82.4 ps         not timed     11,904, 59.3% utilization
clock tree                +23.8 ps         +13.5 ps      12,672 (661 hold buffers)
global route              +16.5 ps         +14.0 ps      12,813, overflow 0
detailed route            +21.2 ps         +13.4 ps      12,813, 1,974.6 um2
========================  ===============  ============  ===============================

Not run here: an equivalence proof of the trial netlists (the flow's tile netlist is
proved equal to the RTL in the flow), and any hold figure before the clock tree.
