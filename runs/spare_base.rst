Spare base of release 1.3
=========================

Release 1.3's base is the 1.2 GHz grade with spare cell groups at both levels
(specification, section Spare cells), built by ``make GRADE=1g2 SPARE=1`` in
``build/1g2/spare``. The flow is release 1.2's but for one hook: right after the first
placement step, ``flow/tile/spares.tcl`` and ``flow/top/spares.tcl`` place the groups with
the fixed status, tie their inputs low and mark the gates don't-touch, and then the scan
chains are stitched as before, so the spare flops join them. Synthesis is untouched: the
tile's netlist equals release 1.2's byte for byte, and the top's has 33,142 cells against
33,140 (the event number's patched copy, synthesised again).

Attempts
--------

Every attempt went from the hook to GDS and the timing ECO stage in a few minutes, so the
plan was tried at full size before its review.

==========  ======  =========================================================  ============
run         groups  what changed                                               setup, flow
==========  ======  =========================================================  ============
tile-s1     8       first plan, both flops of a group on ``clk``               +23.5 ps
top-s1      39      first plan along the spine, 12 columns from x = 28 um      +25.3 ps
top-s2      51      13 columns from x = 15.5 um, groups in the channels and    +42.8 ps
                    along the south strip, groups moved by the least x and y
tile-s2     8       one flop of each group on ``ring_clk`` (review SP-2)       +22.2 ps
top-s3      57      south groups' flops on ``ring_clk``, six more at the east  +74.7 ps
                    end (review SP-2 and SP-3)
top-s4      58      one more group east of the north jet memory, beside the    +48.2 ps
                    jet lane's pins
==========  ======  =========================================================  ============

Setup is the flow's own at SS before the timing ECO stage. It moves by tens of picoseconds
between placements of the same netlist, as it did in release 1.2 (+29.2 ps in top-g3 and
+76.8 ps in top-g2), so the groups cost no timing that these runs can show.

top-s1 left the spine's west end, the channels and the south strip without groups: the
spare list put logic cells up to 59 um from a group. Its group at x = 115.5 um, y = 106.6 um
also landed on the wrong side of bank 1, because the search tried row segments in turn and
a start west of a segment was moved to the segment's start. The search now ranks every
start within 20 um by its x and y moves together, and a start never moves to a segment's
start. In top-s2 the three-row groups in the 5.9 um rows of the channels fit, and 99% of the
top's logic cells lay within 18 um of a group.

The design review then found that no spare flop could serve the ring, and that the east
end had too few groups for the merge and the jet lane (design review, rows SP-1 to SP-7).
tile-s2 and top-s3 take the fixes, and top-s4 adds the group beside the jet lane's pins,
where 54 cells had been more than 20 um from a group. The power map of the base (run
record "Power map of the release 1.3 base") keeps the keep-out where it is.

The final attempts by stage, from the flow's logs (setup and hold in ps at SS and FF, the
flow's estimates):

=====================================  ===========================  ===========================
stage                                  tile-s2                      top-s4
=====================================  ===========================  ===========================
global placement, worst setup          +23.9                        +51.5
clock tree and repair, setup / hold    +23.8 / +14.0                +3.0 / +10.1
global route, overflow                 1 track on 1 edge            26 tracks on 25 edges, all
                                                                    with free tracks
detailed route, violations             0                            0
final report or timing ECO stage,      +22.2 / +13.0                +48.2 / +10.3 (2 hold
setup / hold                                                        buffers added)
sign-off, setup / hold                 +27.2 / +12.8                +61.8 / +9.7
=====================================  ===========================  ===========================

The clock tree stage's figures include the repair's margins (5 and 14 ps at the tile, 0 and
10 ps at the top). At sign-off the top's worst setup path runs from the lane registers into
the filter stage (``u_feed.u_lanes.fields_q[84]`` to ``u_feed.u_filter_stage.q[156]``,
+61.8 ps), and its worst hold path along the north jet collection chain
(``u_merge.u_north_collect.g_node[0].u_node.chain_data[27]`` to ``[34]``, +9.7 ps), both
logic of release 1.2 that the spares do not touch.

Spares as built
---------------

``scripts/spare_list.py`` reads a layout's DEF, fails unless every group holds the plan's
mix, fixed, and measures how far the placed logic cells are from the groups' centres
(seen failing on a copy of top-s2's DEF with one spare resized).

=====================================  =================  ==================
figure (tile-s2, top-s4)               ``jet_tile``       ``jet_builder``
=====================================  =================  ==================
groups, cells                          8, 160             58, 1,160
spare flops on ``clk``, ``ring_clk``   8, 8               98, 18
logic cells to the nearest group       median 7.3 um,     median 8.7 um,
                                       99% within 12.7    99% within 17.0
farthest logic cell                    14.5 um            56.0 um
logic cells beyond 25 um               0                  9
groups within 50 um, 99% of cells      at least 6         at least 4
=====================================  =================  ==================

The nine cells beyond 25 um at the top are repair buffers on long wires in the die's margins,
north of the north tiles, east of ``u_tile3`` and round ``u_tile4``.

Sign-off
--------

Both levels' whole sign-off ran on tile-s2 and top-s4 in the working build, without
``--record``:

    SIGNOFF FAIL jet_tile_spare (not signed off): 27 passed; failed: record
    SIGNOFF FAIL jet_builder_spare (not signed off): 29 passed; failed: levels, record

Record fails because ``runs/signoff.csv`` had no rows for the two configurations yet, and
levels at the top because the tile's run was not a PASS. Every other check passed, among
them frozen at the top (the timing ECO stage added two hold buffers), equiv and rtl with
the spares in, gatesim, slack in both modes at SS and FF, clocks, electrical (the ties'
fan-out), ir, drc and mutants.

=================================  ==============  ==============  ================  ================
figure                             ``jet_tile``    ``jet_tile``    ``jet_builder``   ``jet_builder``
                                   1.2             base            1.2               base
=================================  ==============  ==============  ================  ================
setup slack at SS, func (ps)       +27.0           +27.2           +44.6             +61.8
hold slack at FF (ps)              +13.5           +12.8           +10.2             +9.7
setup slack at SS, shift (ps)      +667.4          +664.6          +492.2            +469.4
mean clock arrival, SS (ps)        155.9           152.2           359.3             374.8
clock skew (ps)                    8.8             11.1            35.7              33.1
worst clock slew (ps)              19.9            31.4            34.9              36.6
static IR drop                     0.36%           0.33%           1.07%             1.07%
power at TT (mW)                   1.59            1.54            102.84            103.12
hold cells                         291             306             3,424             3,367
cells placed                       11,391          11,644          51,165 own        52,414 own
cell area (um2)                    1,781.8         1,803.6         8,745.8           8,919.6
utilisation                        61.9%           63.1%           \-                \-
=================================  ==============  ==============  ================  ================

The 1.2 columns are run release-1.2's, the base's are the working build's sign-off of
tile-s2 and top-s4. The groups add 1.2% and 2.0% of cell area. The tile's power falls a
little with its new placement, and the top's rises by 0.28 mW, of which the spares' own
leakage and the longer clock tree take most. Hold at FF stays above the 8 ps uncertainty
at both levels with about as many hold cells as release 1.2.
