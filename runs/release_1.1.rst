Release 1.1
===========

Release 1.1 is release 1.0 with the event number on bits 51:44 of the jet lane, put in as
a functional ECO on release 1.0's routed top (run record "Event number ECO"). Run
release-1.1 rebuilt both levels and the ECO from a clean checkout, signed off the tile and
the ECO's top, ran the project's checks on them and wrote the hand-off views.

The checkout was commit ``529fc5b`` with an empty ``build/``, and one call of ``make
signoff SIGNOFF_ARGS=--record`` took it from synthesis through both layouts, release 1.0's
timing ECO stage, the event number ECO, the whole sign-off of the tile and of the ECO's
top, and the project's checks. Every DEF it wrote (the tile's placed and final DEF, the
top's from placement to its timing ECO, and the event number ECO's) equals the working
build's byte for byte, and the ECO's GDS has the same geometry (KLayout's layout compare),
so the layouts are tile-r2, top-r3 and top-number2.

That call left ``--record`` out of the ECO top's sign-off, because the ECO's make include
set an empty default for its arguments ahead of the Makefile's. The run's only failure was
therefore ``record`` (SIGNOFF FAIL jet_builder_eco: 30 passed; failed: record). With the
include fixed (commit ``bbb0480``), ``make eco-signoff ECO_SIGNOFF_ARGS=--record`` ran the
ECO top's whole sign-off again on the same build and gave SIGNOFF PASS, with the same
figures. Its recorded figures were committed as ``10b4574``, and the release bars were
then applied to the same build at each level with ``signoff run signoff/NAME.toml
--release``, each with an ``--out`` of its own. Release 1.0's own top (top-r3, which the
same build holds under ``build/top``) passed its release bars there too, at commit
``6743cb8``, against the figures recorded in release 1.0.

Times
-----

=========================================  ========  ========  =======
step                                       start     end       minutes
=========================================  ========  ========  =======
tile flow to its views                     15:16     15:18     1
tile whole sign-off, recorded              15:18     15:32     14
top flow, timing ECO stage and GDS         15:32     15:36     4
event number ECO: copy, synthesis, cone,   15:36     15:37     2
layout and GDS
ECO top whole sign-off (without record)    15:37     16:07     30
tile floorplan, scan and reset checks      16:07     16:07     1
ECO top floorplan, scan, reset and flat    16:07     16:15     9
checks
ECO top whole sign-off, recorded           16:16     16:47     32
tile sign-off with the release bars        16:47     17:05     18
ECO top sign-off with the release bars     16:47     17:18     31
``make handoff``                           17:09     17:11     2
release 1.0's top, release bars            18:10     18:48     38
=========================================  ========  ========  =======

All times are UTC on 2026-12-24. The flows ran on 4 threads, the tile's recorded sign-off
on 4, the ECO top's sign-off runs on 8, the tile's release run on 3 and release 1.0's top
on 6. ``make signoff`` took 58.8 minutes. DRC draws with further seeds ran beside these on the working build
(see DRC windows in the run record "Event number ECO").

Verdicts
--------

=================================  ===========================================================
run                                verdict
=================================  ===========================================================
tile, recorded                     SIGNOFF PASS jet_tile: 27 passed; not applicable: frozen,
                                   macros, antenna, rebuilt, levels, faults, record
ECO top, recorded                  SIGNOFF PASS jet_builder_eco: 30 passed; not applicable:
                                   antenna, rebuilt, faults, record
tile, release bars                 SIGNOFF PASS jet_tile: 28 passed (record 17 of 17); not
                                   applicable: frozen, macros, antenna, rebuilt, levels, faults
ECO top, release bars              SIGNOFF PASS jet_builder_eco: 31 passed (record 22 of 22);
                                   not applicable: antenna, rebuilt, faults
release 1.0's top, release bars    SIGNOFF PASS jet_builder: 31 passed (record 22 of 22); not
                                   applicable: antenna, rebuilt, faults
tile floorplan check (routed)      all passed, utilisation 62.7% of the core
top floorplan check (ECO layout)   TOP FLOORPLAN CHECK PASSED, SLVT 1.9% of 51,083 cells
scan shift                         SCAN PASS, tile 3 chains (longest 908 flops), top 17 chains
                                   (longest 2,100; chain 14 now 1,727 and inverted)
four-state reset                   XCHECK PASS, the tile's RTL, synthesised and final netlists,
                                   and the top's patched RTL, its synthesis and the ECO's netlist
flat timing                        FLAT TIMING PASS: worst flat setup 27.3 ps, hold 9.6 ps over
                                   2 modes and 2 corners
hand-off views                     every view check passes (GDS, LEF, views, SDC read-back)
=================================  ===========================================================

Flat timing read the ECO top's sign-off folder of the first call, whose verdict was FAIL on
``record`` alone; its netlist and extraction are those of the recorded run. The whole
sign-off of each level is in ``release_1.1_signoff.txt`` as printed. Antenna is not
applicable because the kit has no antenna rules.

Figures
-------

=================================  ==============  ================  ================
figure                             ``jet_tile``    ``jet_builder``   ``jet_builder``
                                                   release 1.0       release 1.1
=================================  ==============  ================  ================
setup slack at SS, func (ps)       +27.3           +112.5            +112.4
hold slack at FF (ps)              +10.0           +9.3              +9.3
setup slack at SS, shift (ps)      +776.7          +686.7            +686.7
mean clock arrival, SS (ps)        159.0           371.7             371.8
clock skew (ps)                    15.5            33.1              32.5
worst clock slew (ps)              \-              29.5              38.9
static IR drop                     0.22%           0.89% VDD,        0.89% VDD,
                                                   0.97% VSS         0.97% VSS
power at TT (mW)                   1.30            92.22             92.29
cells synthesised                  10,573          33,024 own        33,168 own
cells placed                       11,927          50,948 own        51,083 own
cell area (um2)                    1,803           8,751.7           8,772.8
die area (um2)                     3,122.6         54,867.5          54,867.5
wire length (um)                   59,259          447,498           451,309
event interval, latency (cycles)   \-              144, 167 and 167  144, 167 and 167
merge iteration (cycles)           7               \-                \-
mutants caught                     28 of 30, 20    29 of 30, 19      29 of 30, 19
                                   of 20           of 20             of 20
=================================  ==============  ================  ================

The release 1.0 column is release-1.0's recorded sign-off of top-r3 (run record "Release
1.0"), and the others are release-1.1's recorded runs. The mutants of the ECO top are drawn
from the patched RTL. Power counts each memory twice, once from its placeholder Liberty and
once from the limits' macro figure; with the specification's memory figures alone the
block draws 34.0 mW (README, section Status).

Hand-off views
--------------

``make handoff`` at commit ``10b4574`` wrote the GDS, LEF, Liberty at SS, TT and FF,
netlists with and without physical cells, SPEF and SDC of both levels into
``build/handoff``, the top's from the event number ECO's final database, with a manifest
that names release 1.1, runs tile-r2 and top-number2, and sign-off's extraction of each
signed-off layout. The written SDC, read back on the netlist alone, gives the same slack at
every port as the session that wrote it::

   SDC PASS jet_tile_func.sdc: setup 25.6070 ps, hold 10.2405 ps, and the slack at all 174 ports, as evaluated
   SDC PASS jet_tile_shift.sdc: setup 776.6764 ps, hold 10.2405 ps, and the slack at all 174 ports, as evaluated
   SDC PASS jet_builder_func.sdc: setup 104.4361 ps, hold 9.2320 ps, and the slack at all 446 ports, as evaluated
   SDC PASS jet_builder_shift.sdc: setup 686.7198 ps, hold 9.2320 ps, and the slack at all 446 ports, as evaluated

In the top's Liberty views ``jet_tdata[51:44]`` now have ``rising_edge`` arcs from ``clk``
(at SS, 439 to 476 ps at the smallest slew and load, against 452 to 499 ps for bits 43:0),
and bits 63:52 stay constant outputs without an arc, as all of 63:44 were in release 1.0.
The views' clock tree paths and the ``clk`` minimum period (838.6 ps at SS, 943 ps less
the 104.4 ps of setup read while writing the constraints) match release 1.0's within
0.1 ps.

What stays open
---------------

Nothing that sign-off judges is open, and ``signoff/pending`` is empty. These stay listed,
with their reasons:

- Mutant survivors 10 and 99 at the ECO's top and 2 and 22 at the tile, the same as in
  release 1.0, change nothing that a port shows (test plan, section Mutant survivors).
- One compare point of the top's rtl check (``u_feed.region_overflow_inc[3]``) rests on
  20,000 random cycles rather than a proof, as sign-off notes.
- The DRC deck ran on the windows that sign-off draws, not on the whole die; the windows
  that the ECO touches and no draw held are listed in the run record "Event number ECO".
- The memories' views are typical only, and the tile's Liberty views are written on the
  flow's extraction.
