Release 1.0
===========

Release 1.0 is both levels rebuilt from a clean checkout, signed off, checked and written
out as hand-off views. The checkout was commit ``fe47130`` with an empty ``build/``, and
one call of ``make signoff SIGNOFF_ARGS=--record`` took it from synthesis through both
layouts, the top's ECO stage, the whole sign-off of each level and the project's checks.
Its recorded figures were committed as ``0990332``, and the release bars were then applied
to the same build with ``signoff run signoff/NAME.toml --release`` at each level. The tile
came out byte for byte as tile-r2 (run tile-r3), and every DEF of the top (run top-r3)
equals that of the integrated run made just before in the working build.

Times
-----

=======================================  ========  ========  =======
step                                     start     end       minutes
=======================================  ========  ========  =======
tile flow to its views                   04:55     04:56     1
tile whole sign-off, recorded            04:56     05:09     13
top flow, ECO stage and GDS              05:09     05:12     3
top whole sign-off, recorded             05:12     05:49     37
floorplan, scan, reset and flat checks   05:49     05:58     9
``make handoff``                         06:02     06:04     2
tile sign-off with the release bars      06:02     06:12     10
top sign-off with the release bars       06:15     06:54     39
=======================================  ========  ========  =======

All times are UTC on 2026-12-24, on 4 threads for the flows and the tile's recorded
sign-off and 6 for the other sign-off runs. The floorplan checks joined ``make checks`` after this run, so they were run
on its build alone (``make floorplan-tile floorplan-top``).

Verdicts
--------

=================================  ===========================================================
run                                verdict
=================================  ===========================================================
tile, recorded                     SIGNOFF PASS jet_tile: 27 passed; not applicable: frozen,
                                   macros, antenna, rebuilt, levels, faults, record
top, recorded                      SIGNOFF PASS jet_builder: 30 passed; not applicable:
                                   antenna, rebuilt, faults, record
tile, release bars                 SIGNOFF PASS jet_tile: 28 passed (record 17 of 17); not
                                   applicable: frozen, macros, antenna, rebuilt, levels, faults
top, release bars                  SIGNOFF PASS jet_builder: 31 passed (record 22 of 22); not
                                   applicable: antenna, rebuilt, faults
tile floorplan check (routed)      all passed, utilisation 62.7% of the core
top floorplan check (ECO stage)    TOP FLOORPLAN CHECK PASSED, 17 scan chains of 17
scan shift                         SCAN PASS, tile 3 chains (908 flops), top 17 chains
                                   (2,100 flops)
four-state reset                   XCHECK PASS, RTL, synthesised and final netlists of both
flat timing                        FLAT TIMING PASS: worst flat setup 27.3 ps, hold 9.6 ps over
                                   2 modes and 2 corners
hand-off views                     every view check passes (GDS, LEF, views, SDC read-back)
=================================  ===========================================================

Antenna is not applicable because the kit has no antenna rules. The DRC deck runs on the
windows that sign-off samples, 116 of 578 at the top and 36 of 40 at the tile.

Figures
-------

=================================  ==============  ==============
figure                             ``jet_tile``    ``jet_builder``
=================================  ==============  ==============
setup slack at SS, func (ps)       +27.3           +112.5
hold slack at FF (ps)              +10.0           +9.3
setup slack at SS, shift (ps)      +776.7          +686.7
mean clock arrival, SS (ps)        159.0           371.7
clock skew (ps)                    15.5            33.1
static IR drop                     0.22%           0.89% VDD, 0.97% VSS
power at TT (mW)                   1.30            92.22
cells synthesised                  10,573          33,024 own
cells placed                       11,927          50,948 own
cell area (um2)                    1,803           8,751.7
routed utilisation                 63.1%           67.6%
die area (um2)                     3,122.6         54,867.5
wire length (um)                   59,259          447,498
event interval, latency (cycles)   \-              144, 167 and 167
merge iteration (cycles)           7               \-
mutants caught                     28 of 30, 20    29 of 30, 19
                                   of 20           of 20
=================================  ==============  ==============

The top's ECO stage read the flow's own extraction, since no sign-off of the new layout
existed yet, and found two mode and corner pairs under the 10 ps hold margin at FF (7.35
ps). It added four ``BUFx2`` and rerouted eight nets, and the frozen check passed on all
seven items that it holds (ports, logic, clock tree, placement, pins, pin order, outline).
The top's power counts each memory twice, once from its placeholder Liberty and once from
the limits' macro figure, so the drop is pessimistic (run record "Jet builder top: power and
static IR drop").

Hand-off views
--------------

``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and FF, netlists with and without
physical cells, SPEF and SDC of both levels into ``build/handoff``, with a manifest. Every
SPEF is sign-off's own extraction of the signed-off layout, and the manifest now fails when
a sign-off run of another layout would supply it. The written SDC, read back on the netlist
alone, gives the same slack at every port as the session that wrote it:

::

   SDC PASS jet_tile_func.sdc: setup 25.6070 ps, hold 10.2405 ps, and the slack at all 174 ports, as evaluated
   SDC PASS jet_builder_func.sdc: setup 104.5385 ps, hold 9.2320 ps, and the slack at all 446 ports, as evaluated
   SDC PASS jet_builder_shift.sdc: setup 686.7198 ps, hold 9.2320 ps, and the slack at all 446 ports, as evaluated

The hand-off sessions read 4 to 8 ps less setup than sign-off, because they do not remove
clock reconvergence pessimism.

What stays open
---------------

Nothing that sign-off judges is open. These stay listed, with their reasons:

- ``jet_builder_memory_power`` (``signoff/pending``): the limits add the specification's
  1.2 and 1.6 mW to each memory's placeholder Liberty power of about 5.8 mW, so power and
  drop count the memories twice.
- Mutant survivors 10 and 99 at the top and 2 and 22 at the tile change nothing that a port
  shows (test plan, section Mutant survivors).
- One compare point of the top's rtl check (``u_feed.region_overflow_inc[3]``) rests on
  20,000 random cycles rather than a proof, as sign-off notes.
- The DRC deck ran on the windows that sign-off draws, not on the whole die.
- The memories' views are typical only, and the tile's Liberty views are written on the
  flow's extraction (20.2 ps of setup slack there against 25.6 ps on sign-off's).
