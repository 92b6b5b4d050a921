Final layout checks and the top's ECO stage
===========================================

The routed tile (tile-r2) signs off, and the routed top (top-r2) meets every timing check
of sign-off, with 8.0 ps of hold at FF. That is under the 10 ps margin that the flow
repairs to, because flat timing reads hold across a block some 6 ps worse than either level
alone. Three pieces close the gap between the flow's last stage and sign-off: the tile's
floorplan check now runs on the routed DEF, flat timing reads sign-off's own parasitics of
both levels, and a scripted ECO stage on the top's final database repairs what is left.

Tile floorplan check on the routed DEF
--------------------------------------

The check stopped on ``jet_tile_6_final.def`` where it walked each signal net's wire
shapes, because the database's wire object has no list of shapes in this version. It now
reads the layer of every routed segment from the DEF's ``NETS`` section, as the top's check
does. Two checks were added on the way. Every row must span the core's width, since a short
row loses sites and taps. A routed tile is held to the lower bound of the placed
utilisation range alone (at least 56%), because the tree and the repairs add cells after
placement, while the 58% start is set by the floorplan script and checked at placement.

The check was run directly, so that nothing is written into the tile's build folder::

  TILE_DEF=build/tile/jet_tile_6_final.def TILE_CONFIG=flow/tile/config.mk \
      openroad -exit -no_splash scripts/check_tile_floorplan.tcl

==========================================  ======  ================================================================
DEF                                         result  lines
==========================================  ======  ================================================================
``jet_tile_6_final`` (tile-r2, routed)      PASS    25 of 25, ``0 of 226866 signal wire segments above M6``,
                                                    ``utilisation 62.7% of the core, routed``
``jet_tile_3_3_place_gp`` (CI's stage)      PASS    25 of 25, ``utilisation 59.2% of the core``
routed DEF, ``cfg_take`` moved north        FAIL    ``173 of 174 signal pins on the south edge at M6 or below``,
                                                    ``1 pins out of place {cfg_take at 28.416 42.846 on M5}``
routed DEF, ``ROW_2`` cut to 1,200 sites    FAIL    ``1 of 151 rows short of the core's width ROW_2``
==========================================  ======  ================================================================

On the routed DEF all three scan chains (908, 908 and 147 flops) are traced from port to
port, and ``scan_en`` reaches all 2,017 scan flops and clock gates through 115 buffers.

Flat timing on sign-off's parasitics
------------------------------------

``make flat-timing`` now reads only the outputs of each level's whole sign-off run: the
netlist ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef``, from
``build/signoff/jet_tile`` and ``build/top/signoff`` (``FLAT_TILE_SIGNOFF`` and
``FLAT_TOP_SIGNOFF`` name others). Nothing is extracted or estimated any more. sta links
every tile instance to the tile's netlist, reads the tile's SPEF under each instance path,
and times the flat view, the top alone on the tile's Liberty views and the tile alone, in
both modes at SS and FF (twelve sessions, three at a time). The check fails when a file is
missing, when a session ends without its result line or any of its figures, when one of the
six path sections (all, into the tiles and out of them, each for setup and hold) holds no
path, when a loaded net has no parasitics, or when a flat slack is negative.

Run on top-r2 and tile-r2 (``FLAT_TOP_SIGNOFF=build/top_r2/signoff``, 5 min 26 s), in ps:

=====  ======  =====  ======  =====  ==========  =========  =========  ========
mode   corner  view   setup   hold   into setup  into hold  out setup  out hold
=====  ======  =====  ======  =====  ==========  =========  =========  ========
func   SS      tile     27.3   25.4       149.9       25.6      254.6      74.0
func   SS      top      79.8   21.6       215.8      122.0      450.7      47.5
func   SS      flat     27.3    7.7       217.5      123.3      436.7      42.7
func   FF      tile    266.7   10.8       266.7       10.8      327.1      34.9
func   FF      top     359.3    8.0       515.5       51.5      634.7      18.9
func   FF      flat    357.4    8.0       516.6       51.9      633.9      16.6
shift  SS      flat    685.8   26.8      8913.4      123.3     4604.7      52.1
shift  FF      flat    824.8    9.5      9392.2       51.9     4783.7      24.6
=====  ======  =====  ======  =====  ==========  =========  =========  ========

::

  FLAT TIMING PASS: worst flat setup 27.3 ps, hold 7.7 ps over 2 modes and 2 corners

The top alone reads sign-off's own figures to a fraction of a picosecond (setup 79.8 ps at
SS, hold 8.0 ps at FF). Paths out of the tiles lose 0.6 to 4.8 ps of hold in the flat view
against either level alone, and the script lists each such case. The worst flat hold at SS
(7.7 ps) is no boundary path: it runs from ``scan_in[3]`` to a flop's SI. The port's
budget counts from the mean clock arrival at the registers, and in the flat view the tiles'
registers join that mean, so the port's input delay comes 14 ps earlier than with the top
alone (308.8 against 322.6 ps). Port budgets are therefore judged by sign-off at each
level, not here.

Two bad inputs failed. A tile sign-off folder without ``FF.spef`` ended at once with
``problem: missing .../parasitics/FF.spef`` and ``FLAT TIMING FAIL: 1 problems``. A copy
of a real flat log with its ``# into, hold`` section taken out was read by the script's log
reader as missing ``'into, hold' paths``, which the script counts as a problem. The first
version of that reader looked for a line starting with ``slack (``, found no section in
any of the twelve real logs and failed the whole run, so the reader was mended before the
run above.

The top's ECO stage
-------------------

``make top-eco`` runs ``flow/top/eco.tcl`` in the router's session on the final database
(``6_final.odb``) and writes an ECO variant of it (``results/.../eco``): database, DEF
without obstructions and SDC, with the GDS merged from that DEF. Sign-off's DEF and
netlist go beside the stage files as ``jet_builder_7_eco.def`` and ``.v``. Parasitics
come from sign-off's ``parasitics/SS.spef`` and ``FF.spef`` when the sign-off run in
``$(TOP_BUILD)/signoff`` read exactly this layout's ``jet_builder_6_final.def`` (its
SHA-256 stands among the run's inputs), and from the flow's own ``6_final.spef`` otherwise.
The log names the files taken. It reads the functional and the shift constraints in turn,
and in each it repairs slew and capacitance, setup, and hold to the flow's 10 ps margin at
both corners, with the flow's list of cells not to use. Every cell that keeps its place
and master is locked for the detailed placement. Every net whose pins changed or moved
loses its wires, and the incremental global route and the detailed route wire them again.
Fill and the supply connections follow. When nothing misses, the stage writes the same
database, DEF and netlist and says so in its log.

On a copy of top-r2's routed results in ``build/eco_r2`` (sign-off's parasitics matched),
the ECO session and the GDS merge took 35 s on three threads:

::

  before: 0 misses of the limits, 2 mode and corner pairs under the hold margin of 10 ps
  cells added 48, resized 1, moved 0, removed 0
       48 added BUFx2_ASAP7_75t_L
        1 resized BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
  nets rerouted 98

The router ended with no violation. Sign-off was then run on the ECO's DEF and GDS with a
run-time copy of the configuration, each run in its own folder under ``build/eco_r2``:
``--only slack,electrical`` (5 min 43 s), ``--only placement,routing`` (4 min 11 s),
``--only grid,clocks,equiv,lvs`` (24 min 13 s) and ``--only drc`` (34 min 51 s). The
top's floorplan check passed on the ECO's DEF (91 of 91 lines).

=========================  ===========  =========
sign-off figure            top-r2       after ECO
=========================  ===========  =========
setup, func, SS            79.76 ps     79.76 ps
hold, func and shift, SS   22.12 ps     22.72 ps
hold, func and shift, FF   7.96 ps      10.05 ps
slew and capacitance       0 over       0 over
placement, routing         pass         pass
grid, lvs                  pass         pass
drc                        pass         pass (b)
equiv                      open (a)     open (a)
clocks                     pass         pass
flat hold, worst           8.0 ps       10.1 ps
=========================  ===========  =========

(a) The same 17 ``u_tile*/scan_in`` pins differ from the synthesised netlist as in top-r2,
an open item of the scan stitching. Every register, output, clock and reset is proved equal.
(b) The deck ran on 116 of the die's 578 windows, as sign-off draws them.

Flat timing on that ``--only slack,electrical`` run's netlist and SPEF (its verdict is
PARTIAL, which the script reports and accepts) passed with a worst flat setup of 27.3 ps
and hold of 10.1 ps, at FF in the functional mode. The flat hold at SS from ``scan_in[3]``
rose from 7.7 to 15.7 ps, and the boundary figures did not move. The project's scan shift
(``make scan-top``) and four-state reset (``make xcheck-top``) checks, pointed at the
ECO's netlist with ``CHECK_TOP_NETLIST``, passed: 17 chains traced and shifted, and
``XCHECK PASS jet_builder: rtl synth layout_7_eco``.

The first try gave 3,549 new cells and 4,239 resized ones for 48 ends, most of them
swaps to delay cells that the flow bars. The session had not read the list of cells not to
use, and the hold repair also pads ends that already meet the margin. The script now sets
the flow's list, and ``tools/top.mk`` passes the repair's option that keeps it to the ends
under the margin. The ECO session's own timing reads setup 5 ps below sign-off's (74.5
against 79.8 ps) on the same SPEF, and its figures after the change come from its own
extraction, which has no via resistance, so they are only a guide. Note that the hold
repair stops a hair short of the margin (9.97 ps in its own timing, 10.05 in sign-off's),
so a second round on the ECO's output would find two mode and corner pairs under the
margin again and add a few more buffers.

With ``HOLD_SLACK_MARGIN=0`` on make's command line and no sign-off folder (so the flow's
extraction was read), the stage found nothing to repair and wrote a DEF identical byte for
byte to ``jet_builder_6_final.def``:

::

  parasitics slow: .../base/6_final.spef (the flow's own extraction)
  before: 0 misses of the limits, 0 mode and corner pairs under the hold margin of 0 ps
  nothing violates: the database, DEF and netlist are written unchanged

A copy with the database alone, neither sign-off's SPEF nor the flow's, stopped with
``no parasitics for corner slow`` and failed make. The tile's hold at FF is 10.03 ps in
sign-off, over the margin, so the tile has no ECO.

Not checked
-----------

The ECO's netlist was not run through sign-off's gatesim or bench, and its drc covered the
windows that sign-off draws, not the whole die. The retry after a DRT-1231 stop of the
router is written but was never needed, so it is untried. Flat timing has not been run on
a whole sign-off of an ECO'd top, since none exists yet.
