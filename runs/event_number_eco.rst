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

Sign-off's DRC deck draws 116 of the top's 578 windows of 10 um, and ``--seed`` draws
others. On top-number2 it ran in release-1.1's whole sign-off and then with seeds 2 to 14
(``signoff run signoff/jet_builder_eco.toml --only drc --seed N -j 4`` on the working
build, whose DEF equals release-1.1's byte for byte and whose GDS has the same geometry).
Every draw that ran to the end passed without a violation. The working build's
``build/eco/signoff`` holds top-number1's whole sign-off, whose draw holds the same 116
windows as release-1.1's, so the script reads it in place of release-1.1's.

The draws after the first ten ran one at a time on 4 threads, with other work on the
machine (times in UTC, on 24 and 25 December 2026):

====  =======  ===================================================  ========
seed  started  result                                               drc time
====  =======  ===================================================  ========
11    22:17    PASS drc, 3 of 3 items                               2016 s
12    22:51    PASS drc, 3 of 3 items                               1605 s
13    23:18    stopped at 23:23, after its clips were written       none
14    23:23    PASS drc, 3 of 3 items                               1587 s
====  =======  ===================================================  ========

Seed 13 was stopped because the script's first version read none of the three windows
then missing in its clips. That reading was wrong, since its clip ``window106.gds`` holds
column 28 row 9. The stopped draw checked nothing and counts for nothing, and its 116
windows are not in the figures below.

The first version of ``scripts/drc_windows.py`` placed a clip in the window under the
middle of its layers' boxes. Cells and wires that cross a window's edge are kept whole in
its clip, so a window over a memory, with few cells of its own, can hold more cell layers
of the next window than layers of its own wires, and the middle then lies in the next
window. That misread 22 of the 1,392 clips of the first twelve draws, among them column 28
row 9 in seeds 4, 5, 7 and 9 and column 32 row 9 in seed 7, all read as their neighbours.
The script now takes the window that every shape of the clip touches (within 1 um), and
it finds 116 different windows in every draw. Over all draws that ran to the end it
gives::

    drc_windows: build/eco/signoff/drc: 116 windows
    drc_windows: build/eco/drc_seed2/drc: 116 windows
    drc_windows: build/eco/drc_seed3/drc: 116 windows
    drc_windows: build/eco/drc_seed4/drc: 116 windows
    drc_windows: build/eco/drc_seed5/drc: 116 windows
    drc_windows: build/eco/drc_seed6/drc: 116 windows
    drc_windows: build/eco/drc_seed7/drc: 116 windows
    drc_windows: build/eco/drc_seed8/drc: 116 windows
    drc_windows: build/eco/drc_seed9/drc: 116 windows
    drc_windows: build/eco/drc_seed10/drc: 116 windows
    drc_windows: build/eco/drc_seed11/drc: 116 windows
    drc_windows: build/eco/drc_seed12/drc: 116 windows
    drc_windows: build/eco/drc_seed14/drc: 116 windows
    drc_windows: 301 of 578 windows drawn in all
    drc_windows: the ECO touches 43 windows (19 with new cells), 43 of them drawn
    DRC WINDOWS PASS: every window that the ECO touches was drawn

Every one of the 43 windows that hold a new cell or a wire of the ECO stage's 175 nets
was drawn by a draw that passed. Of the three that the first version had reported as
not drawn, column 28 row 9 was drawn by seeds 4, 5, 7 and 9, column 32 row 9 by seed 7,
and column 30 row 8 only by seed 14. Read again with the fixed script, the first ten
draws held 282 windows and 42 of the 43. The script exits with DRC WINDOWS FAIL while any
window that the ECO touches is left undrawn. Its first version was seen to fail on release
1.0's draw alone (27 of 49 windows not drawn for top-number1), and the fixed one on the
whole sign-off's draw alone (22 of the 43 not drawn).

Two counts of rerouted nets
---------------------------

The ECO stage and sign-off count rerouted nets in different ways. The stage lists the
nets whose wires it removed before routing: every net whose pins changed or that reaches
a new cell, and the nets of any cell that the router named when it stopped, which lose
their wires for another attempt. For top-number2 that is 175 nets (``nets rerouted 175``
in ``build/eco/eco.log`` and the ``rerouted`` lines of ``build/eco/eco_changes.txt``),
which are 135 new nets and 40 release nets with new pins. Of the 40, 12 clock nets and 5
scan-enable nets gained the new registers' pins, the 8 tie nets of bits 51:44 are now
driven by the new logic, 2 scan links were joined again, and 13 nets gained a load in the
new cone. Sign-off's frozen check compares the wires of every net in release 1.0's DEF
with those in the ECO's DEF, and counts 216 in release-1.1.

The other 41 are release nets whose pins are unchanged but whose wires the router moved
while it routed the stage's nets. They lie along the spine east of the centre, in rows 8
and 9, beside the new wires. They come from comparing the two DEFs that the frozen check
wrote in release-1.1, and they are all of the difference, since every net of the stage's
list is also in sign-off's count. The stage does not list them because it never removed
their wires.

=============================  ====  ==================================================
kind                           nets  examples
=============================  ====  ==================================================
clock leaves                   2     ``clknet_leaf_0__14852_``, ``clknet_leaf_1__14800_``
scan-enable nets               6     ``net7544``, ``net7638``, ``net7948``
nets that also feed a scan in  7     ``_04079_``, ``_10079_``, ``net14138``
other logic                    26    ``_16944_``, ``_28977_``, ``net5771``
tie nets                       0
=============================  ====  ==================================================

By the change to their wires, 3 of the 41 differ only in a patch or a pin access
(``_31662_`` gains an M2 patch, ``net3688`` loses an M3 patch, and the via to one pin of
``clknet_leaf_1__14800_`` moved), 15 have a jog moved on M2 and M3 (``_04546_``,
``net14138``, ``_16944_``), and 23 take a short detour through M4 or above (``_09996_``,
``_28977_``, ``net3650``). The moved wires lie in ten windows, and every one of them was
drawn by the whole sign-off or a further seed and passed.

The figures in this record that give a rerouted count are sign-off's (216 for top-number2
and 221 for top-number1 in the table above). The ECO stage's own count is 175 for
top-number2 and was 178 for top-number1, and the layout picture highlights the stage's 175.
