Release 1.2
===========

Release 1.2 is the 1.2 GHz grade (833 ps) of both levels, built again from release 1.1's
RTL as a drop-in for release 1.1, with the monitor's keep-out where the grade's own power
map puts it (run records "1.2 GHz grade" and "Power map of the 1.2 GHz grade"). Run
release-1.2 built it from a clean checkout, signed off both levels, ran the project's
checks and wrote the hand-off views.

The checkout was commit ``c0aefb5`` with an empty ``build/``, and one call of ``make
signoff-1.2 SIGNOFF_ARGS=--record TOP_SIGNOFF_THREADS=8`` took it from synthesis through
release 1.1's tile and top layouts (whose DEFs give the grade its pins), the grade's tile,
its sign-off, the grade's top and timing ECO stage, the top's sign-off and the project's
checks. Every DEF it wrote equals the working build's byte for byte (runs tile-g2 and
top-g3), and the 1.06 GHz tile and top DEFs equal release-1.1's. Its recorded figures were
committed as ``1e408d1``, and the release bars were then applied to the same build at
both levels with ``signoff run signoff/NAME.toml --release``, each with an ``--out`` of its
own.

Times
-----

=========================================  ========  ========  =======
step                                       start     end       minutes
=========================================  ========  ========  =======
release 1.1's tile for its pins, grade's   23:46     23:49     3
tile flow to its views
tile sign-off, recorded                    23:49     00:03     15
release 1.1's top for its pins, grade's    00:03     00:09     5
top flow, timing ECO stage and GDS
top sign-off, recorded                     00:09     00:37     28
floorplan, scan, reset and flat timing     00:37     00:45     8
checks of both levels
=========================================  ========  ========  =======

All times are UTC, from 24 to 25 December 2026. The flows ran on 4 threads, the tile's
sign-off on 4 and the top's on 8, while one DRC draw of 4 threads ran beside them on the
working build. ``make signoff-1.2`` took 58.6 minutes. The time depends on the machine and
its load: the review of release 1.1 saw 143 minutes for ``make signoff`` on another
machine, where the mutants alone took 92.

Verdicts
--------

=================================  ===========================================================
run                                verdict
=================================  ===========================================================
tile, recorded                     SIGNOFF PASS jet_tile_1g2: 27 passed; not applicable:
                                   frozen, macros, antenna, rebuilt, levels, faults, record
top, recorded                      SIGNOFF PASS jet_builder_1g2: 29 passed; not applicable:
                                   frozen, antenna, rebuilt, faults, record
tile floorplan check (routed)      all passed, SLVT 15.6% of 11,391 cells, utilisation 61.9%
top floorplan check (ECO stage)    TOP FLOORPLAN CHECK PASSED, SLVT 1.6% of 51,165 cells,
                                   keep-out x 47.31 to 72.96 um
scan shift                         SCAN PASS, tile 3 chains (longest 908 flops), top 17 chains
                                   (longest 2,100)
four-state reset                   XCHECK PASS, the tile's RTL, synthesised and final netlists,
                                   and the top's patched RTL, its synthesis and final netlist
flat timing                        FLAT TIMING PASS: worst flat setup 27.0 ps, hold 10.2 ps over
                                   2 modes and 2 corners at a clk period of 833 ps
=================================  ===========================================================

Frozen is not applicable at the top because the timing ECO stage found nothing to repair
and wrote the final layout unchanged, so the grade's configuration has no ``[frozen]``
table. Antenna is not applicable because the kit has no antenna rules.

Figures
-------

=================================  ==============  ==============  ================  ================
figure                             ``jet_tile``    ``jet_tile``    ``jet_builder``   ``jet_builder``
                                   1.1             1.2             1.1               1.2
=================================  ==============  ==============  ================  ================
period (ps)                        943             833             943               833
setup slack at SS, func (ps)       +27.3           +27.0           +112.4            +44.6
hold slack at FF (ps)              +10.0           +13.5           +9.3              +10.2
setup slack at SS, shift (ps)      +776.7          +667.4          +686.7            +492.2
mean clock arrival, SS (ps)        159.0           155.9           371.8             359.3
clock skew (ps)                    15.5            8.8             32.5              35.7
worst clock slew (ps)              \-              19.9            38.9              34.9
static IR drop                     0.22%           0.36%           0.97%             1.07%
power at TT (mW)                   1.30            1.59            92.29             102.84
SLVT share                         2.3%            15.6%           1.9%              1.6%
hold cells                         800             291             5,123             3,424
power of the hold cells (mW)       0.069           0.074           0.685             0.739
cells synthesised                  10,573          10,419          33,168 own        33,140 own
cells placed                       11,927          11,391          51,083 own        51,165 own
cell area (um2)                    1,803           1,781.8         8,772.8           8,745.8
die area (um2)                     3,122.6         3,122.6         54,867.5          54,867.5
wire length (um)                   59,259          56,638          451,309           442,654
event interval, latency (cycles)   \-              \-              144, 167 and 167  144, 167 and 167
merge iteration (cycles)           7               7               \-                \-
mutants caught                     28 of 30, 20    28 of 30, 19    29 of 30, 19      29 of 30, 18
                                   of 20           of 20           of 20             of 20
=================================  ==============  ==============  ================  ================

The 1.1 columns are release-1.1's recorded runs, and the 1.2 columns are release-1.2's.
Hold cells are the instances that hold repair named in each final netlist, and their
power is sign-off's on the sustained workload (``scripts/hold_cells.py``). Power counts
each register file twice, once from its placeholder Liberty and once from the limits'
macro figure, as in release 1.1 (README, section Status). The two drops add to 1.43% of
the 3% a rail. At 833 ps the latency of 167 cycles is 139.1 ns, against 157.5 ns at
943 ps.

Release bars
------------

At commit ``1e408d1``, which holds the recorded figures, ``signoff run
signoff/jet_tile_1g2.toml --release`` (4 threads, 00:47 to 01:01) and ``signoff run
signoff/jet_builder_1g2.toml --release`` (8 threads, 00:47 to 01:14) ran on the same
build, each with an ``--out`` of its own:

    SIGNOFF PASS jet_tile_1g2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jet_builder_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with record 17 of 17 at the tile and 22 of 22 at the top.

Hand-off views
--------------

``make handoff GRADE=1g2`` (00:48 to 00:50) wrote both levels' views into
``build/1g2/handoff``, and every check of them passed: the tile's and the top's LEF
against their netlists (174 and 446 signal pins), the top's keep-out open on M1 to M7 with
no shape of the block inside, the merged GDS with the routed tile in its eight places, and
the constraints of both modes read back on the netlists alone. Evaluated there, the
functional constraints read +26.0 ps of setup at the tile and +34.4 ps at the top, and
+13.5 ps and +10.2 ps of hold. The top's SS view gives ``clk`` a minimum period of
798.6 ps. The manifest names release 1.2 and the period of 833 ps, and was written again
at commit ``1ddd8c6`` once its top run was named top-g3.

Release 1.1 on the same build
-----------------------------

The same checkout, at commit ``1ddd8c6``, then built release 1.1's top through its timing
ECO stage and the event number ECO (``make top-gds top-eco eco-layout``, 01:28 to 01:30).
Its DEFs equal release-1.1's byte for byte, the ECO's included. The release bars of
release 1.1 on that build, with the constraints that now take the period from
``JET_PERIOD``, gave::

    SIGNOFF PASS jet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS jet_builder_eco: 31 passed; not applicable: antenna, rebuilt, faults

with record 17 of 17 and 22 of 22 (8 threads each, 01:35 to 01:44 and 01:44 to 02:14).
Release 1.0's own top was not signed off again.

