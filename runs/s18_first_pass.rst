Derivative first full pass
==========================

The first full pass of the 18-slot derivative took both levels from the frozen RTL (commit
``06f1996``) through scan, clock trees, routing, GDS and sign-off at 943 ps, in
``build/s18`` (``make SLOTS=18``). The tile is run tile-d1 and the top run top-d3, after two
top attempts that are described below. Every figure here is from those runs.

Outline
-------

The outline follows from the trial synthesis (run record "Derivative trial synthesis") as
the specification derives it (section The 18-slot derivative, Floorplan).

==============================  ===================================================
item                            first pass
==============================  ===================================================
tile cell area A                1,826.9 um2 (netlist with scan flops 1,807.0, spares 19.9)
tile core, start                73.116 x 43.200 um (3,158.6 um2), 57.8%
tile outline                    75.276 x 45.360 um (3,414.5 um2)
die                             341.118 x 170.910 um (58,300.5 um2), 2.00 to 1
channels, margins               9.97 to 10.02 um, 5 um
spine                           y = 50.36 to 120.29 um (69.93 um)
clock trunk                     y = 100.33 um
keep-out window                 x = 82.5 to 107.5 um, y = 72.83 to 97.83 um
banks, north and south, x       23.976 and 38.664, 109.080 and 124.200, 194.184 and
                                209.304, 279.720 and 294.840 um, 1.08 um from the
                                spine's edges
==============================  ===================================================

The keep-out's window is the hottest clear 25 um window west of centre on the derivative's own
power map (``make s18-keepout-map``): the top built without the keep-out and routed, since
sign-off's power analysis extracts routed nets, and the sustained workload's power on it
(96.8 mW). The windows at the west edge carry up to 1.69 mW, but they overlap column 0's
banks. The hottest clear window, 0.793 mW, is in the channel between columns 0 and 1, so no
bank moves for it (``runs/s18_keepout_map.txt``).

Attempts
--------

Run top-d1 was the top without the keep-out, for the power map. Its global route left 69
tracks of overflow, and detailed routing stopped at 1,300 violations after five rounds,
almost all on M4 within 0.1 um of the west edges of four banks and of one jet memory. The
shorts were signal nets against VSS and VDD. The memories' signal pins are 24 nm squares on
M4 at the west edge, with M4 supply stripes from 48 nm inside, and the router reached the
pins of those five memories through vias whose M4 cover ran into the stripes. The other five
memories had no violation. They differed only in their x offset from the M5 tracks, which was
6, 12 or 30 nm for the clean ones and 24, 36, 42 or 44 nm for the others.

We tried the spine first, in four variants of top-d1 on the same netlist:

==========================  =================  ===================  =======================
variant                     global route       detailed route       note
==========================  =================  ===================  =======================
spine 70 um (top-d1)        69 tracks over     1,300 left           banks at the sites
spine 76 um                 45                 1,368 left           banks at the sites
spine 82 um                 18                 1,362 left           banks at the sites
spine 82 um, gap 5.4 um     2                  1,310 left           banks at the sites
spine 70 um, snapped        95                 0                    banks 12 nm past a track
spine 76 um, gap 4.05, sn.  1                  36 left              tile pins off the grid
==========================  =================  ===================  =======================

A taller spine and a wider gap to the tile rows cleared the global router's overflow but not
the detailed router's violations, which stayed at the same banks. Placing every memory on a
0.432 um grid in x, on the sites and 12 nm past an M5 track, routed with no violation on the
derived spine. On the taller spine the tiles' pins fell off the top's track grid instead. The
flow now places the memories on that grid (commit ``e6cfb8f``), and the spine stays as
derived.

Run top-d2 was top-d1 again with the snapped memories, routed clean, and gave the power map.
Run top-d3 is the top with the keep-out at the map's window.

Figures by stage
----------------

================  =====================  ======================  ===========================
stage             tile-d1 (SS / FF)      top-d3 (SS / FF)        note
================  =====================  ======================  ===========================
placement         +82.4 ps setup         +119.1 ps setup         tile 59.3% placed
clock tree        +23.8 / +13.5 ps       not reported            tile 661 hold buffers
global route      +16.5 / +14.0 ps       +42.9 / +10.1 ps        tile 0, top 92 tracks over
detailed route    0 violations           0 violations            top 4 rounds
final             +21.2 / +13.4 ps       +81.5 / +9.2 ps         the flows' own timing
sign-off          +29.1 / +12.8 ps       +93.9 / +7.9 ps         extracted, 5% OCV
================  =====================  ======================  ===========================

The top's global route kept 92 tracks over the router's adjusted capacity on 87 gcell edges,
every one with free tracks, mostly beside column 1's north bank and the keep-out. Detailed
routing took it with no violation, as it had taken top-d2's 95, so it was started without a
further global-route pass.

The release 1.x timing ECO stage (``make top-eco``) was run on top-d3 and is not part of the
pass. It added 193 buffers and resized 76 cells to take the top's hold at FF from 9.2 ps to
10.1 ps, the project's own margin, and cost 93 ps of setup (+81.5 to -11.4 ps at SS). The
sign-off configuration therefore reads the final layout, and ``make signoff-2.0`` runs no ECO
stage. The top's hold of +7.9 ps at FF in sign-off is under that margin, which the flat timing
below reads.

The worst setup path of the tile is in the select tree's middle stage
(``u_tree.pair_g[*].key_q`` into ``u_tree.group_g[*].join_g``), and the top's the sorted
lists' key compare behind the jet data registers
(``u_merge.u_south_buffer.jet_data`` to ``u_merge.u_south_list.g_entry[*].stored``), release
1.x's own worst kind.

Sign-off
--------

=============================  ==================  ==================  ====================
figure                         limit               ``jet_tile_s18``    ``jet_builder_s18``
=============================  ==================  ==================  ====================
setup at SS, hold at FF        met                 +29.1, +12.8 ps     +93.9, +7.9 ps
shift mode setup at SS         met                 +753.1 ps           +698.8 ps
cells synthesized              24,000, 70,000      11,205              34,425
cells placed (routed)          \-                  12,813              55,562
utilization, routed            \-                  63.0%               69.2%
SLVT share                     at most 28%         1.4%                2.5%
static IR drop                 0.5%, 2.5%          0.22%               1.11%
power at TT                    \-                  1.42 mW             97.29 mW
merge iteration, slots         7, exactly 18       7, 18               \-, 18
interval, latency              159 and 7S + 32,    \-                  158, 183 and 183
                               7S + 94 identical
DRC, router violations         0                   0, 0                0, 0
mutants, control mutants       the bars            96.7%, 100%         96.7%, 95%
=============================  ==================  ==================  ====================

The first whole sign-off of each level passed every check but ``record``, which needs a
recorded row, and the top's ``levels``, which failed because the tile's report said FAIL for
that reason. Both levels were then signed off again with ``--record`` on the same layouts,
with the sources of commit ``66db471`` (the RTL of ``06f1996``, and the tile bench's pT 0
cases): SIGNOFF PASS for ``jet_tile_s18`` with 27 checks and for ``jet_builder_s18`` with
29, with the figures above (``runs/jet_tile_s18_signoff.txt``,
``runs/jet_builder_s18_signoff.txt``, rows in ``runs/signoff.csv``). The memories have
typical views only, so the top's figures on paths through them are estimates.

Flat timing across the hierarchy (``make SLOTS=18 flat-timing``, ``runs/s18_flat_timing.txt``)
fails on one hold path at FF in both modes, by 0.4 ps: ``ring_i_data[24]`` into
``u_config.u_ring.pin_data[24]`` on ``ring_clk``, through the input buffer and two hold
buffers. The top's own view reads +9.9 ps on the same path. The two differ only in the
clock latency at which the port's input is launched, 140.1 ps in the top's view and 129.8 ps
in the flat one. Why the flat view launches it earlier was not traced. Setup holds flat at +29.1 ps, the tile's own figure. This is a
miss of the first pass, and it stands in ``signoff/pending``.

The project's checks on the final layouts: the tile's and the top's floorplan checks pass
(tile 62.5% routed, SLVT 1.4% and 2.5%, die 2.00 to 1, channels at most 10.02 um, keep-out,
pin sides), the scan shift passes at both levels (3 and 17 chains, the longest 1,001 and
2,182 flops) and the four-state reset passes on RTL, synthesis and layout at both levels.
The top's floorplan check first failed three rows, because it held a bank to 0.1 um of its
share of the tile width, which the memories' grid cannot meet. It now allows 0.27 um.

The layouts are ``runs/jet_tile_s18.png`` and ``runs/jet_builder_s18.png``.

Release 1.x after the derivative's changes
------------------------------------------

The derivative changed shared files only in the top's constraints (the register files'
derate names every kind loaded) and in the make files. The tile and top of release 1.1 were
rebuilt from those sources in a scratch folder through the final layout: both synthesized
netlists and both final DEFs equal the working build's, and so release 1.1's, byte for byte.
The tops of releases 1.2 and 1.3 were synthesized again and their netlists are unchanged;
their layouts were not rebuilt.

From a clean checkout
---------------------

Run s18-clean was one call of ``make signoff-2.0 TOP_SIGNOFF_THREADS=8`` on a clean
checkout of commit ``a58d7ac`` with an empty ``build/``, which ran for 53 minutes. Its
synthesized netlists, the tile's views and both final DEFs equal tile-d1's and top-d3's byte
for byte. Sign-off, now comparing with the recorded rows, gave SIGNOFF PASS for
``jet_tile_s18`` with 28 checks and for ``jet_builder_s18`` with 30. The floorplan, scan shift
and four-state reset checks passed at both levels. Flat timing failed as above, by 0.4 ps of
hold, so the target ended with status 2, as it must while that miss stands.
