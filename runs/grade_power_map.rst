Power map of the 1.2 GHz grade
==============================

The 1.2 GHz grade (833 ps) keeps release 1.1's outline, macro places and pins, and with
them the keep-out for the chip's process and thermal monitor at x 57.57 to 83.22 um,
y 70.11 to 95.76 um, where release 1.0's power map put it (run record "Keep-out placement
from the power map"). We made the grade's own map the same way, from three placements without the keep-out.
Each puts the hottest clear window at x 47.5 to 72.5 um, 10 um west of release 1.0's,
with 11% to 15% more power than the keep-out's window. The grade's keep-out therefore
moves there (``JET_KEEPOUT_X`` in ``flow/top/config_1g2.mk``), and covers x 47.31 to
72.96 um, y 70.11 to 95.76 um on the global router's grid.

Method
------

Run ``1g2_nokeep`` is the grade's top built without the keep-out, from the event number's
patched sources at commit ``acff261`` on the grade's routed tile (``build/1g2/tile``),
with one make call a stage:

.. code-block:: sh

    JET_KEEPOUT=off make GRADE=1g2 GRADE_BUILD=build/1g2_nokeep TILE_BUILD=build/1g2/tile top-place

followed by ``top-cts``, ``top-grt`` and ``top-route`` with the same variables. Runs
``1g2_nokeep_s2`` and ``1g2_nokeep_s3`` repeat it with the placer's seed set to 2 and 3
(``GLOBAL_PLACEMENT_ARGS="-random_seed N"``), since one placement alone could move the
peak. The macro
step's log prints "Keep-out: off", where the grade's own run prints "Keep-out: 57.57 70.11
to 83.22 95.76 um". Detailed routing ended with no violations. The outline (330.966 by
165.78 um), the 18 macro places and the 446 pins equal those of release 1.1's ECO layout,
and the clock trunk's row is at y 97.76 um as in the grade's own layout, so the spine
still runs from y 47.93 to 117.59 um.

The power of each instance comes from sign-off's power check on the workload at TT, run on
a copy of the grade's top configuration (``build/1g2_nokeep/jet_builder_1g2.toml``, not
committed) whose files name only this run's netlist and routed DEF, and which has no
``[frozen]`` table:

.. code-block:: sh

    signoff run build/1g2_nokeep/jet_builder_1g2.toml --only power -j 4 --out build/1g2_nokeep/signoff_power

The check passed, with clk at 0.834 ns in the testbench against the mode's 0.833 ns.
``scripts/hot_window.py`` then summed the standard cells' power over 25 um windows with
release 1.0's arguments, once with the default 2.5 um step and once more with
``--y-step 2.5``:

.. code-block:: sh

    python3 scripts/hot_window.py --power build/1g2_nokeep/signoff_power/power/instances.tsv \
        --def build/1g2_nokeep/top/jet_builder_5_route.def --spine 47.93 117.59 --trunk 97.76

The script places 50,367 standard cells with power. The 10 entries it reports as not in
the DEF are the register files, which it leaves out.

Map
---

Windows are centred on the spine's height (y 70.26 to 95.26 um), and every one is clear of
the trunk. They are listed every 5 um, and every 2.5 um round the peak, beside release
1.0's map (run ``nokeep``, run record "Keep-out placement from the power map", section
Map):

==========  ==========  ==========  ==========  ==========  ==================
window x    1g2_nokeep  seed 2      seed 3      nokeep      clear of the banks
(um)        (mW)        (mW)        (mW)        (mW)
==========  ==========  ==========  ==========  ==========  ==================
0.0         1.746       1.842       1.847       1.648       no
5.0         1.722       1.969       1.942       1.474       no
10.0        1.484       1.958       2.041       1.291       no
15.0        1.196       1.654       1.885       1.098       no
20.0        0.869       1.452       1.589       0.773       no
25.0        0.706       1.215       1.332       0.498       no
30.0        0.610       0.964       1.134       0.389       no
35.0        0.698       0.858       0.889       0.437       no
40.0        0.798       0.910       0.905       0.457       no
45.0        0.865       0.976       0.880       0.634       no
47.5        0.889       0.982       0.910       0.742       yes
50.0        0.825       0.918       0.852       0.816       yes
52.5        0.799       0.878       0.823       0.869       yes
55.0        0.803       0.897       0.829       0.890       yes
57.5        0.758       0.859       0.807       0.976       yes
60.0        0.714       0.776       0.751       0.948       yes
65.0        0.660       0.621       0.534       0.924       yes
70.0        0.672       0.544       0.567       0.791       yes
75.0        0.720       0.565       0.575       0.612       yes
80.0        0.711       0.445       0.478       0.569       no
85.0        0.657       0.350       0.364       0.472       no
90.0        0.623       0.373       0.378       0.407       no
95.0        0.654       0.438       0.322       0.370       no
100.0       0.555       0.354       0.312       0.354       no
105.0       0.492       0.385       0.360       0.319       no
110.0       0.487       0.424       0.443       0.291       no
115.0       0.470       0.474       0.463       0.297       no
120.0       0.395       0.363       0.478       0.338       no
125.0       0.386       0.383       0.405       0.367       no
130.0       0.370       0.405       0.372       0.379       yes
135.0       0.385       0.426       0.367       0.363       yes
140.0       0.479       0.401       0.410       0.375       yes
==========  ==========  ==========  ==========  ==========  ==================

In run 1g2_nokeep the hottest clear window is x 47.5 to 72.5 um with 0.889 mW, the first
window east of bank 4 (which ends at x 46.09 um). It holds the clock tree's buffers
(0.165 mW), the core side of the configuration handshake (0.125 mW), the feeder's two bus
stages (0.131 mW), region 0's write queue (0.061 mW) and the filter stage (0.061 mW). Release
1.0's best window, x 57.5 to 82.5 um with 0.976 mW in run nokeep, holds 0.758 mW here, and
the keep-out's own area, summed the same way, holds 0.773 mW, 13% below the peak. Run
nokeep had the two the other way round, with 0.742 mW at x 47.5 um. Most windows draw more at 833 ps, but the
heat that run nokeep had gathered at x 55 to 65 um is spread here from x 47.5 to 100 um,
so the peak is lower.

With ``--y-step 2.5`` the best window in run 1g2_nokeep is at the same x, y 67.93 to
92.93 um, with 0.899 mW, 1.1% above the centred one. No window fits above the trunk's row.

Total power
-----------

===================================  ==========  ======
figure                               1g2_nokeep  nokeep
===================================  ==========  ======
clock period (ps)                    833         943
total power (mW)                     89.84       91.4
tiles in that total (mW)             0           10.41
total without the tiles (mW)         89.84       81.0
register file, Liberty (mW each)     6.58        5.83
===================================  ==========  ======

At 1.06 GHz each tile counts with the 1.301 mW of its own sign-off run. The grade's tile
has no passing run yet (its last one, in ``build/signoff/jet_tile_1g2``, failed only its
record check), so sign-off counted the tiles of run 1g2_nokeep at their Liberty power,
which has none, and noted this. Without the tiles the top draws 11% more at 833 ps.
Scaling run nokeep's 81.0 mW by 943/833, all but the specification's fixed 12.8 mW for the
memories, gives 90.0 mW, close to what was measured. With the 1.589 mW of the grade's
tile run for each tile, the total would be about 102.6 mW (an estimate).

Conclusion
----------

The three placements agree. Each puts the hottest clear window at x 47.5 to 72.5 um, with
0.889, 0.982 and 0.910 mW, and release 1.1's keep-out window (x 57.5 um) at 0.758, 0.859
and 0.807 mW, 11% to 15% lower. At 833 ps the feeder's and the handshake's logic sits
further west than at 943 ps, so the grade's monitor goes there. With ``JET_KEEPOUT_X =
47.5`` the macro script puts the keep-out at x 47.31 to 72.96 um, y 70.11 to 95.76 um
on the router's grid, 1.2 um east of bank 4 (which ends at x 46.12 um), and the clock
trunk's west fork returns to the channel's centre at x 82.7 um, since the keep-out no
longer reaches it. The top's floorplan check holds the grade's keep-out to this window.

In the grade's layout with the keep-out there (run top-g3, run record "1.2 GHz grade"),
the global route's tightest area is (41.0, 49.0) to (43.3, 51.3) um by bank 4, at 112%
of what detailed routing can fill, and detailed routing closes with no violation.

Not run
-------

No timing, drop or floorplan check was run on the three runs without the keep-out, and no
window map was made of the grade's own layout with the keep-out. The power leaves out
glitch power, run 1g2_nokeep's leaves out the tiles as well, and the register files' power
is only their Liberty's plus the specification's share, so the totals are estimates.
