Event number ECO
================

The ECO stage brings release 1.1's event number into release 1.0's final top (``make
eco-layout``, then ``make eco-signoff``). The patched netlist's 37 new registers and their
fan-in cones, 132 cells, are placed beside their loads with every release cell locked, and
only the nets whose pins changed are routed again. Three runs made it:

============  =================  ==========================================================
run           build              what it was
============  =================  ==========================================================
top-number1   working build      the first ECO that sign-off passed but for ``record``; new
                                 registers clocked from their references' branch only
top-number2   working build      the same with each new register on the nearest free clock
                                 leaf whose arrival lies within its references' leaves
release-1.1   clean checkout     ``make signoff`` from an empty ``build/``, which rebuilt
                                 top-number2 with the same DEF byte for byte and GDS of
                                 the same geometry, then the ECO's sign-off with
                                 ``--record``
============  =================  ==========================================================

Four faults of the attempts shaped the stage. New registers were first named without the
escaped brackets that the release's names carry, so sign-off's extraction left 84 nets
partly unannotated and hold read -33.7 ps on them. Putting every new register on the
nearest reference's clock leaf gave one leaf 16 new sinks and a clock slew of 77.4 ps, so
new sinks spread over several leaves, three a leaf at most. The last scan link and a
release scan link ended under the hold margin after routing (-0.4 ps at FF), so the stage
runs a hold repair round on the routed layout. In top-number1 the leaves were those of the
references' own branch and their siblings, and with three sinks a leaf the counter's
registers went to leaves up to 72 um from their buffers, which gave a clock slew of
59.7 ps against the limit of 60 ps (29.5 ps in release 1.0). The top's 287 free leaves
arrive over more than 100 ps across the die (302 to 428 ps at SS on placement
parasitics), so top-number2 takes any free leaf whose arrival lies within the range of the
references' own leaves (393 to 425 ps for the number unit). The new registers then sit
at most 21.2 um from their leaf buffers on 12 leaves, and the worst clock slew is 38.9 ps.

Sign-off of jet_builder_eco on top-number2 in release-1.1 (``build/eco/signoff``, run
with ``--record``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  frozen       8 of 8 items passed, 176 s
    PASS  crossings    6 of 6 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  parasitics   3 of 3 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  corners      11 of 11 items passed, 250 s
    PASS  slack        36 of 36 items passed, 251 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 493 s
    PASS  rtl          7 of 7 items passed, 612 s
    PASS  bench        16 of 16 items passed, 807 s
    PASS  coverage     3 of 3 items passed, 840 s
    PASS  exceptions   3 of 3 items passed, 879 s
    PASS  clocks       16 of 16 items passed, 879 s
    PASS  constrained  19 of 19 items passed, 879 s
    PASS  sdc          21 of 21 items passed, 880 s
    PASS  power        4 of 4 items passed, 925 s
    PASS  routing      5 of 5 items passed, 1052 s
    PASS  ir           2 of 2 items passed, 1107 s
    PASS  macros       15 of 15 items passed, 1158 s
    PASS  gatesim      24 of 24 items passed, 1161 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  mutants      2 of 2 items passed, 1881 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jet_builder_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

========================  ====================  ==================  ==================
figure                    release 1.0 (top-r3)  top-number1         top-number2
========================  ====================  ==================  ==================
setup, func, SS / FF      +112.5 / +351.4 ps    +112.0 / +348.7 ps  +112.4 / +348.5 ps
setup, shift, SS / FF     +686.7 / +809.6 ps    +686.7 / +809.6 ps  +686.7 / +809.6 ps
hold, func and shift, SS  +25.1 ps              +25.1 ps            +25.1 ps
hold, func and shift, FF  +9.3 ps               +9.3 ps             +9.3 ps
clock slew, worst         29.5 ps               59.7 ps             38.9 ps (limit 60)
port skew, clk, FF        13.0 ps               12.6 ps             12.6 ps
cells placed (own)        50,948                51,087              51,083
cells added / removed     \-                    147 / 8             143 / 8
cells moved / resized     \-                    0 / 0               0 / 0
nets rerouted             \-                    221                 216
power (TT, workload)      92.22 mW              92.30 mW            92.29 mW
IR drop VDD / VSS         0.89% / 0.97%         0.89% / 0.97%       0.89% / 0.97%
========================  ====================  ==================  ==================

Figures of top-number2 are release-1.1's whole sign-off; those of top-number1 its own
whole sign-off on the working build, and those of top-r3 release-1.0's. Of the 143 cells
added, 132 are the cone and 11 repair buffers (ten ``BUFx2`` and one ``BUFx4``); the 8
removed are the tie cells of bits 51:44.

The project's checks pass on the ECO's layout in release-1.1 (``make eco-checks``): the
top floorplan check, scan shift (17 chains; chain 14 now holds 1,727 flops and comes out
inverted), four-state reset on the patched RTL, its synthesis and the ECO's netlist, and
flat timing across the hierarchy on the ECO's sign-off netlist and extraction (FLAT TIMING
PASS: worst flat setup 27.3 ps, hold 9.6 ps over 2 modes and 2 corners, as in release
1.0).

DRC windows
-----------

Sign-off's DRC deck draws 116 of the top's 578 windows of 10 um. On top-number2 it ran in
the whole sign-off and with ``--seed`` 2 to 10 (``signoff run signoff/jet_builder_eco.toml
--only drc --seed N`` on the working build, whose DEF equals release-1.1's byte for byte
and whose GDS has the same geometry), each without a violation. ``scripts/drc_windows.py``
finds the windows that hold a new cell or a
rerouted wire of ``build/eco/eco_changes.txt`` in the routed DEF and the windows that each
draw holds::

    drc_windows: build/eco/signoff/drc (release-1.1): 116 windows
    drc_windows: build/eco/drc_seed2/drc: 116 windows
    drc_windows: build/eco/drc_seed3/drc: 116 windows
    drc_windows: build/eco/drc_seed4/drc: 116 windows
    drc_windows: build/eco/drc_seed5/drc: 116 windows
    drc_windows: build/eco/drc_seed6/drc: 116 windows
    drc_windows: build/eco/drc_seed7/drc: 116 windows
    drc_windows: build/eco/drc_seed8/drc: 116 windows
    drc_windows: build/eco/drc_seed9/drc: 116 windows
    drc_windows: build/eco/drc_seed10/drc: 116 windows
    drc_windows: 273 of 578 windows drawn in all
    drc_windows: the ECO touches 43 windows (19 with new cells), 40 of them drawn
      not drawn: column 28 row 9 (wire)
      not drawn: column 30 row 8 (wire)
      not drawn: column 32 row 9 (wire)
    DRC WINDOWS FAIL: 3 windows that the ECO touches were not drawn

Ten draws held 273 of the 578 windows. They overlap far more than independent draws of a
fifth would (seeds 6 to 10 added 42 windows to the first five draws' 231), so further
seeds add little. Of the 43 windows that the ECO touches (49 in top-number1, whose new
registers' clock wires ran further), 40 were drawn and passed. Columns 28, 30 and 32
(rows 9, 8 and 9), which hold rerouted wires only and no new cell, were drawn by none of
the ten and stay unchecked by the deck. The script exits with DRC WINDOWS FAIL while any
such window is left; it was seen to fail on release 1.0's draw alone (27 of 49 windows not
drawn for top-number1).
