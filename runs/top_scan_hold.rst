Top scan order and hold repair (run top-scan-hold)
==================================================

Top-r2 stitched each of the top's 17 scan segments in ahead of a tile's chain, so the 17
``u_tileK/scan_in`` pins no longer sat on their scan ports as in the RTL, and sign-off's
``equiv`` and ``rtl`` checks stayed open. Its hold repair also added 13,511 buffers, about
one for each of the top's 13,437 scan flops, where the routed tile holds 800 for its 1,963.
This run moves the segments behind the tiles' chains and stitches them again along the
clock tree, before hold repair.

Every run below starts from one synthesis and one placement, made with the new first
stitch (``build/scan1``, copied into each folder). ``build/scan2`` takes that placement
through the tree and global routing with the post-tree hook of top-r2 and is the
"before". ``build/scan6`` is the committed flow and the "after". Both were routed in
detail, as were ``build/scan7``, ``build/scan8`` and ``build/scan9``, which let hold repair
use the kit's hold buffers.

Scan order
----------

The first stitch still cuts the segments by place after the first global placement, but
each now starts at its tile's ``scan_out`` and ends at the scan port: ``scan_in[2k+c]`` to
``u_tileK`` chain c, then 782 top flops (783 on chain 6), then ``scan_out[2k+c]``. The ring
chain runs from ``scan_in[16]`` through ``u_tile0`` to ``u_tile7`` and then the top's 924
ring flops. The scan port moves onto the last flop's output net, and the net that the tile
drives is renamed ``scan_tile_out_N``. The last flop is chosen as before, never a
synchroniser's first stage, and it stays last through the second stitch. The scan shift
check on the routed netlist of ``build/scan6`` gives:

::

   SCAN PASS jet_builder: 17 chains traced and shifted, longest 2100 flops
   0    1690       0  clk x1690    u_tile0:scan_in[0]:908 flops:782
   16   2100       0  ring_clk x2100 u_tile0:scan_in[2]:147 u_tile1:scan_in[2]:147 ... (9 segments)

``signoff run --only equiv,rtl`` on the routed DEF of ``build/scan6`` passes every item
that it compares. What fails are the three rows of ``signoff/pending`` written for the old
order, which now have nothing under them:

::

   FAIL  equiv        6 of 7 items passed, 46 s
           fail pending/macros: nothing fails under the pending row jet_builder:equiv:macros: remove the row
   FAIL  rtl          7 of 9 items passed, 248 s
           fail pending/macros: nothing fails under the pending row jet_builder:rtl:macros: remove the row
           fail pending/registers: nothing fails under the pending row jet_builder:rtl:registers: remove the row
           note: not a full proof: 1 of 42566 compare points rest on 20000 random cycles (u_feed.region_overflow_inc[3])

The scan check was also run on the global-route netlist of top-r2, where it fails all 17
chains on the order (``chain 0 passes flops u_tile0:scan_in[0], not u_tile0:scan_in[0]
flops``).

Why hold repair took a buffer a flop
------------------------------------

In the placed order a scan link joins two flops that lie near each other but rarely share
a leaf of the clock tree: in ``build/scan2`` 9,746 of the 13,420 links go into a flop on
another leaf, often under another clock gate. The hold check at FF then counts the real
skew between the two branches and the 5% early and late derates on everything below their
common point. The clock-to-QN delay of SDFHx1 at FF is about 32 ps against a 6 ps hold
time, 8 ps of uncertainty and the 10 ps margin. A link within one leaf keeps about 18 ps,
and a link between two leaves loses most of that to the derates and the skew. Two links at
FF, without hold cells:

::

   same leaf (top-r2, clkbuf_leaf_2__14833_):
                  8.0  248.5   clock uncertainty
                -34.7  213.8   clock reconvergence pessimism
                  6.0  219.8   library hold time
                        17.8   slack (MET)

   two leaves under clk_tap_0, under two clock gates (build/scan2, hold cell taken out):
         15.1    1.3  208.1 ^ ...row_g[3].column_g[0].value_inverted[3]$_DFF_P_/CLK
         16.0    0.7  242.2 ^ ...row_g[0].column_g[1].value_inverted[0]$_DFF_P_/CLK
                  8.0  250.2   clock uncertainty
                -22.3  227.9   clock reconvergence pessimism
                  5.9  233.8   library hold time
                         6.3   slack (MET)

The first meets the 10 ps margin, and the second needs a buffer. Of the 7,207 scan links
in ``build/scan2`` that got hold cells after the tree straight from one flop to the next,
7,197 join two leaves. The cells were BUFx2 and BUFx4, because the flow's list of cells
not to use holds every ``xp`` cell and so the kit's hold buffers (HB1xp67 to HB4xp67).
SDFH has a QN output alone, so each of them hangs on a functional net and switches with
it, although the flops behind most of them seldom change (see the power figures below).

Fix
---

The post-tree hook now traces each segment from its tile's scan output, builds the part of
the clock tree that clocks its flops, and stitches the segment again, depth first through
the tree, each branch taken nearest first, and within a leaf along a short path from where
the chain stands. Buffers that placement had put on the old links are removed once they
drive nothing. This happens before hold repair, which keeps its 10 ps margin and its
plain buffers. Links into a new leaf fall from 9,746 to 1,438.

Results
-------

From the flow's logs and timing report at global routing, with SS setup and FF hold in
the functional constraints. Hold cells are the instances that hold repair named, counted
in the global-route netlist. Sign-off figures are its ``slack`` check on the routed DEF,
and power is its ``power`` check there (for top-r2 its whole sign-off on the final DEF),
for the whole block and summed over its standard cells and its hold cells. Flat hold is
``make flat-timing`` on the routed DEFs (for top-r2 the final ones), worst over both modes
at FF.

=================================  ===========  ==============  =============  ============  ============
figure                             top-r2       before (scan2)  after (scan6)  scan7         scan9
=================================  ===========  ==============  =============  ============  ============
hold ends after the tree           7,892        8,219           1,209          1,201         1,620
hold cells after the tree          10,381       10,021          3,004          1,740         2,170
hold cells at global routing       3,130        3,218           1,662          1,715         1,639
hold cells in the layout           13,511       13,239          4,666          3,455         3,809
their area (um2)                   1,100.9      1,085.4         388.0          272.4         290.7
buffers for wires at global route  2,696        2,441           3,357          3,487         3,354
global route wire length (um)      546,982      533,777         563,579        558,996       559,609
cells                              61,115       58,457          51,035         49,919        50,140
cell area (um2)                    9,511        9,377.3         8,760.0        8,642.3       8,643.9
setup at SS, global route (ps)     +49.4        +91.6           +90.2          +95.8         +46.4
hold at FF, func and shift (ps)    +10.0, \-    +10.0, +10.0    +10.2, +10.2   +10.1, +10.1  +10.4, +10.4
sign-off setup and hold (ps)       +79.8, +8.0  \-              +119.9, +8.0   \-            +84.3, +10.6
power, whole block (mW)            91.68        91.88           91.91          91.44         91.49
power, standard cells (mW)         \-           10.377          10.411         9.937         9.986
power, hold cells (mW)             \-           0.739           0.672          0.225         0.277
flat hold at FF (ps)               +7.7         \-              +3.3           -0.1          -1.5
=================================  ===========  ==============  =============  ============  ============

In ``build/scan6`` the hold cells are 3,010 BUFx2, 28 BUFx3 and 1,628 BUFx4, and after the
tree every scan link that took one joins two leaves. Count and area fall by about two
thirds, but the standard cells draw as much power as before. In the workload the 9,110
hold cells on scan links of ``build/scan2`` drew 0.053 mW in all, because the flops behind
them seldom change, while its 2,501 hold cells on data inputs drew 0.645 mW, and the
longer scan links now load the functional nets a little more. Sign-off setup is +119.9 ps
against the +79.8 ps of top-r2.

The kit's hold buffers (HB1xp67 to HB4xp67) give about twice a plain buffer's delay for
their area. Allowed in the post-tree repair (``build/scan7``), they took the data chains
down to fewer, lighter cells and cut 0.44 mW, but two of the candidate lanes' input paths,
repaired to the margin by the top's own estimate, missed flat hold at FF. These paths read
about 8 ps worse flat than at the top alone, likely because the flat view picks the
reference pin for the port budgets among the tiles' registers as well:

::

   Startpoint: lane_tdata[22] (input port clocked by clk)
   Endpoint: u_feed.u_lanes.fields_q[22]$_DFF_P_
        1    0.4    9.3   27.9  239.5 v hold10982/Y (HB3xp67_ASAP7_75t_L)
        1    0.6    9.0   18.5  257.9 v hold10983/Y (HB2xp67_ASAP7_75t_L)
                                 -0.1   slack (VIOLATED)

A 13 ps margin in that repair (``build/scan9``) still missed by 1.5 ps at
``u_feed.u_lanes.fields_q[21]`` and gave away 35 ps of sign-off setup against
``build/scan6``.
``build/scan8`` passed flat hold by 1.4 ps, but only with a repair option outside
OpenROAD's commands. The same lane paths are the worst flat hold of ``build/scan6`` too,
so the flow leaves the hold buffers out.

Orders tried on the same placement
----------------------------------

======  =====================================================  =====================  ===================  =================  =======================
folder  order after the tree                                   hold cells after tree  wire buffers at grt  hold cells at grt  wire length at grt (um)
======  =====================================================  =====================  ===================  =================  =======================
scan2   as placed                                              10,021                 2,441                3,218              533,777
scan1   leaves by mean clock arrival, latest first             2,914                  6,496                1,867              627,512
scan3   tree depth first, later branch first, leaf by arrival  2,690                  6,200                1,537              614,901
scan4   as scan3, leaf nearest first                           2,854                  4,103                1,669              575,798
scan5   tree depth first, nearest branch first                 3,027                  3,485                1,728              565,936
scan6   as scan5, leaf paths untangled                         3,004                  3,357                1,662              563,579
scan7   as scan6, hold buffers allowed                         1,740                  3,487                1,715              558,996
scan8   as scan7, padded ends aimed 3 ps past the margin       2,040                  3,449                1,724              559,294
scan9   as scan7, margin 13 ps after the tree                  2,170                  3,354                1,639              559,609
======  =====================================================  =====================  ===================  =================  =======================

Ordering by arrival alone saved the most hold cells but jumped across each segment, and
the long links then took buffers of their own at global routing. The nearest-first walk
keeps most of the saving with a wire length 5.6% over the placed order.

Not done or still open
----------------------

- A scan link runs 3.8 um on average against 2.2 um in the placed order, because the
  flops of a leaf spread over their segment. Global routing adds about 900 more buffers
  for wires than before, and these also hang on functional nets.
- The lanes' input paths keep 3.3 ps of flat hold at FF. They hold the hold buffers
  back, and with them the power that those would save.
- Only ``build/scan2``, ``build/scan6``, ``build/scan7``, ``build/scan8`` and ``build/scan9``
  were routed in detail. None went through the final stage, DRC, LVS, IR drop or a whole
  sign-off, and flat timing took the top's parasitics from openroad's extraction of the
  routed DEF.
- ``signoff/pending`` still holds the three rows of the old order, and the scan part of
  the top floorplan check still expects the old order.
