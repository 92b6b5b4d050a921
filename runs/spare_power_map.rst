Power map of the release 1.3 base
=================================

Release 1.3's base keeps release 1.2's keep-out for the process and thermal monitor
(x 47.31 to 72.96 um, y 70.11 to 95.76 um), which came from release 1.2's own power map
(run record "Power map of the 1.2 GHz grade"). The base is placed again around its fixed
spare groups, so we repeated that map on the base to see whether the hottest clear window
of the spine has moved (Tolentino-JET design review, section "Release 1.3: spare cells
and truncation flags", row SP-7). In two of three placements without the keep-out the
hottest clear window is x 47.5 to 72.5 um, which the keep-out covers. In the third it
lies 5 um east, and the keep-out's window holds 3.0% less. The keep-out stays where it is.

Method
------

Run ``spare_nokeep`` is the base's top built without the keep-out on the base's routed
tile (``build/1g2/spare/tile``), from the flow at commit ``3ba1af0``, with one make call
a stage:

.. code-block:: sh

    JET_KEEPOUT=off make GRADE=1g2 SPARE=1 GRADE_BUILD=build/spare_nokeep TILE_BUILD=build/1g2/spare/tile top-place

followed by ``top-cts``, ``top-grt`` and ``top-route`` with the same variables. A dry run
(``make -n``) showed that every output goes to ``build/spare_nokeep`` and that nothing
under ``build/1g2`` is rebuilt. Runs ``spare_nokeep_s2`` and ``spare_nokeep_s3`` repeat
it with ``GLOBAL_PLACEMENT_ARGS="-random_seed N"`` for seeds 2 and 3, because in the
first map the three clear windows east of the peak lie within 7% of it.

In each run the macro step prints "Keep-out: off" where the base prints "Keep-out: 47.31
70.11 to 72.96 95.76 um", the spare step prints "Spare cells: 1160 in 58 groups", and
detailed routing ends with "Number of violations = 0". The synthesized netlist is the
base's, byte for byte. The outline, the 18 macro places and the 446 pins equal those of
the base's routed layout, the spares sit alike in all three runs, and the clock trunk's
buffers stand by its row at y 97.76 um as in the base.

Without the keep-out, the spare group whose point (x 65.5 um on the spine's centre line)
falls on it stays at x 65.45 to 71.39 um. The base moves it to x 73.44 um. It draws
0.003 mW, and all 1,160 top spares draw 0.150 mW, so the groups leave the map as it was.

The power of each instance comes from sign-off's power check on the workload at TT, run on
a copy of ``signoff/jet_builder_spare.toml`` in each run folder (not committed) whose
files name only that run's netlist and routed DEF, and which has no ``[frozen]`` table:

.. code-block:: sh

    signoff run build/spare_nokeep/jet_builder_spare.toml --only power -j 4 --out build/spare_nokeep/signoff_power

The check passed in all three runs, with clk at 0.834 ns in the testbench against the
mode's 0.833 ns, and gave 102.79, 102.36 and 102.33 mW, each tile counted at the
1.535 mW of the base tile's own run. ``scripts/hot_window.py`` then summed the standard
cells' power over 25 um windows with the same arguments as release 1.2's map, once as
below and once more with ``--y-step 2.5``:

.. code-block:: sh

    python3 scripts/hot_window.py --power build/spare_nokeep/signoff_power/power/instances.tsv \
        --def build/spare_nokeep/top/jet_builder_5_route.def --spine 47.93 117.59 --trunk 97.76

It found 52,277, 51,091 and 50,743 placed standard cells with power, and left out the 10
register files.

Map
---

Windows centred on the spine's height (y 70.26 to 95.26 um), every 2.5 um round the peak.
Every window is clear of the trunk, and bank 4 ends at x 46.12 um.

==========  ============  ==========  ==========  ==================
window x    spare_nokeep  seed 2      seed 3      clear of the banks
(um)        (mW)          (mW)        (mW)
==========  ============  ==========  ==========  ==================
40.0        0.849         0.813       0.735       no
42.5        0.884         0.824       0.755       no
45.0        0.929         0.814       0.772       no
47.5        0.940         0.822       0.802       yes
50.0        0.927         0.825       0.763       yes
52.5        0.896         0.847       0.762       yes
55.0        0.878         0.827       0.757       yes
57.5        0.781         0.834       0.705       yes
60.0        0.689         0.757       0.649       yes
62.5        0.643         0.653       0.613       yes
65.0        0.590         0.567       0.571       yes
67.5        0.560         0.498       0.559       yes
70.0        0.525         0.531       0.586       yes
72.5        0.535         0.548       0.570       yes
75.0        0.497         0.521       0.618       yes
77.5        0.423         0.499       0.632       yes
80.0        0.382         0.441       0.615       no
==========  ============  ==========  ==========  ==================

No clear window elsewhere west of the die's centre comes near. The next ones, at x 130
to 140 um, hold 0.44 mW at most.

In run spare_nokeep the peak window holds the clock tree's buffers (0.154 mW), the core
side of the configuration handshake (0.150 mW) and the feeder's filter stage (about
0.26 mW), with about 0.19 mW in repair buffers on the wires from the write queues of
regions 0 and 4. The repair buffers carry no module name, so we charged each one to the
register that drives its net, and the last two figures are approximate.

Result
------

The keep-out's window on the map is the one at x 47.5 um. It lies inside the keep-out,
with its east edge 0.46 um short of the keep-out's, within the router's 0.57 um grid as
the floorplan check allows.

=================  ============  ============  ===========  =====================
run                hottest x     hottest       keep-out's   keep-out's window
                   (um)          (mW)          window (mW)  below the hottest
=================  ============  ============  ===========  =====================
spare_nokeep       47.5          0.940         0.940        0
spare_nokeep_s2    52.5          0.847         0.822        0.025 mW (3.0%)
spare_nokeep_s3    47.5          0.802         0.802        0
1g2_nokeep         47.5          0.889         0.889        0
1g2_nokeep_s2      47.5          0.982         0.982        0
1g2_nokeep_s3      47.5          0.910         0.910        0
=================  ============  ============  ===========  =====================

The last three rows are release 1.2's map. In run spare_nokeep_s2 the heat has spread
east, and the windows from x 47.5 to 57.5 um lie within 3% of each other. Its hottest
window, x 52.5 to 77.5 um, reaches 4.5 um past the keep-out's east edge, more than a gcell,
so in that placement alone the peak has moved. Averaged over the three placements, the
window at x 47.5 um is still the hottest (0.855 mW, against 0.838 mW at x 50 um and
0.835 mW at x 52.5 um). Summed over the keep-out's own area, which is 25.65 um square, the
three runs give 0.974, 0.861 and 0.827 mW.

With ``--y-step 2.5`` the best windows are x 47.5 um at y 62.93 to 87.93 um (0.996 mW,
6.0% above the centred one), x 52.5 um at y 70.43 um (0.865 mW, 2.1% above) and x 47.5 um
at y 65.43 um (0.827 mW, 3.1% above). In the first run of release 1.2's map the gain was
1.1%. Note that the keep-out is centred on the spine's height, as the floorplan check
requires, so the windows off the centre line do not move it.

Not run
-------

No flow setting was changed. No timing, drop or floorplan check was run on the three
layouts without the keep-out, and no window map was made of the base's own layout with
the keep-out. The power leaves out glitch power, and the register files count only with
their Liberty's power and the specification's share, so the totals are estimates.

Run folders: ``build/spare_nokeep``, ``build/spare_nokeep_s2`` and
``build/spare_nokeep_s3``, each with its sign-off copy, ``signoff_power`` and the window
maps (``map.txt``, ``map_y.txt``).
