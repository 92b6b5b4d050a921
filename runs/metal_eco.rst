Truncation flags ECO
====================

Run top-metal1 put release 1.3's truncation flags onto the routed top of the release 1.3
base as a metal-only change (``make metal-layout`` on the base in ``build/1g2/spare``, the
flags' synthesis in ``build/flags``), and passed the layout and timing checks of its
sign-off (``make metal-signoff-part``). Run top-metal2 is the same stage after the flags'
synthesis moved to the base's own tile views, which the base's top synthesis uses too, in
place of release 1.2's. Its whole sign-off in run release-1.3 gave SIGNOFF PASS (run record
"Release 1.3"), and the project's checks passed on it.

The stage maps the cone of the change onto the spare kinds, chooses a spare for every cell
by place, routes the changed nets on M2 and M3 in a scratch copy in which every other net is
held as special wiring, and splices their wires into the base's DEF. The specification
(section "Truncation flags ECO") gives the plan and the ceilings.

=================================  ==================  ==================
figure                             base (top-s4)       top-metal1
=================================  ==================  ==================
setup, func, SS / FF (flow)        +48.20 / +224.03    +48.20 / +224.01
setup, shift, SS / FF (flow)       +461.00 / +651.08   +461.00 / +651.08
hold, func and shift, SS / FF      +26.81 / +10.29     +26.80 / +10.26
setup / hold, sign-off             +61.8 / +9.7 ps     +61.8 / +9.7 ps
new ends, worst setup (SS)         \-                  +189.6 ps (bit 53)
new ends, worst hold (FF)          \-                  +14.5 ps (bit 52)
clock slew, worst (sign-off)       36.6 ps             36.6 ps
cells added / removed              \-                  0 / 0
cells moved / resized              \-                  0 / 0
nets rerouted (sign-off)           \-                  81
masks changed                      \-                  M1, V1, M2, V2, M3
=================================  ==================  ==================

The flow figures are the base's timing ECO stage and the metal stage's own extraction of the
final layout, in ps. The worst paths of both are the base's: the change's register ends have
+361.5 ps of setup at SS and +22.7 ps of hold at FF, and the two ports +189.6 ps and +14.5 ps.
Sign-off's figures are the base's whole sign-off (run record "Spare base of release 1.3") and the
change's partial one in ``build/metal/signoff_part``.

Spares used
-----------

=============  =====  ==================================================================
kind           count  groups
=============  =====  ==================================================================
``BUFx4``      14     17, 18, 19, 21, 30, 31 (2), 32, 33, 35, 37, 40, 41, 44
``NAND2x1``    7      4, 17 (2), 18 (2), 25, 30
``NOR2x1``     5      17, 18 (2), 23, 25
``INVx2``      5      17, 25 (2), 44, 45
``OAI21x1``    3      17, 18, 30
``OAI22x1``    1      17
``AO22x1``     2      44, 45
``SDFHx1``     8      5, 21, 30, 35, 42, 44, 45, 49
=============  =====  ==================================================================

The change takes 45 spares from 20 of the 58 groups. The routed nets are 1,536 um long,
871 um on M2 and 665 um on M3, with 896 vias. The scratch session held 53,302 nets as special
wiring and routed the 61 nets of the change in 3.3 s.

Faults on the way
-----------------

The router moves the wires of nets beside those it routes, so the ECO flow of release 1.1
would have changed every mask. The scratch session was first tried on a copy of the spare
tile's routed layout with three spares wired to two tapped registers, and its splice had no
wiring fault and no rule violation. The router cannot join a new pin to an existing wire, so
a tapped net gets a branch from its old pin nearest to the new loads, beside the old via.
Where the held wires shut that pin in (``No access point for _46219_/A3``), the next nearest
pin is taken, and a spare whose own pin is shut in (``spare_16_nand2x1_4/B``,
``spare_16_nand2x1_5/B``) is left out of the next choice.

With every spare kind allowed, the mapping took 10 ``AND2x2`` and 2 ``OR2x2`` of its 22
gates. A group holds each of them once, so the AND trees would have spread over 10 groups.
Barring the two kinds gave 23 gates, mostly of kinds that each group holds twice.

The first frozen check failed on a tie's wire to a spare input that ran on M4::

    fail layer/V3: 1 changes: spare_4_tie_low (VIA34 gone from 115.353 59.052)
    fail layer/M4: 1 changes: spare_4_tie_low (VIA34 gone from 115.353 59.052)

The stage now leaves out every spare whose tie wiring reaches above M3 (89 of 1,044), and
chooses again if the spares of one group together would trim such a wire. Trimming a tie
once left a piece of M2 under the minimum area (``Min Area`` on ``spare_20_tie_low``), so a
trimmed tie gets a patch along its removed wire where that happens. The port stubs first
ended on a stand-in pin as large as the via's enclosure, and the router's wire ran past the
via (``DeadEnd jet_tdata[53] M3`` in ``check_wiring``). The stand-in pin is now a square of
the wire's width at the via.

Tie cells with an open output were counted as removed by sign-off's frozen check
(``cells_removed`` 2), so each tie of bits 52 and 53 keeps its output on a net of its own. A
spare flop that drove 60 um of new wire besides its scan link had a slew of 455.4 ps against
the limit of 320 ps at SS (four misses in each mode), so spare cells now drive at most 30 um
and spare buffers 60 um. The base's nine south groups have their flops on ``ring_clk``, so
only flops whose clock reaches ``clk`` through buffers alone take new registers.

Sign-off of top-metal1
----------------------

``signoff run signoff/jet_builder_metal.toml --only frozen,equiv,parasitics,slack,clocks,electrical``::

    PASS  frozen       21 of 21 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  electrical   13 of 13 items passed, 295 s
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 770 s
    SIGNOFF PARTIAL jet_builder_metal (not signed off): 6 passed

The project's checks on the change's layout (``make metal-checks``) gave::

    TOP FLOORPLAN CHECK PASSED
    SCAN PASS jet_builder: 17 chains traced and shifted, longest 2182 flops
    XCHECK PASS jet_builder: rtl synth layout_metal
    FLAT TIMING FAIL: 4 problems; worst flat setup None ps, hold None ps over 2 modes and 2 corners

Every spare flop that the change uses stays in its chain, and the 17 chains shift with no
wrong bit. In the four-state run no bit of ``jet_tdata`` is unknown at the end. Flat timing
could not run, because it reads the whole sign-off runs of the base's tile and of the
change, and neither exists yet.

That partial run left out the rest of the sign-off and flat timing, which top-metal2's
whole run covers below. The hold round with spare buffers, which no end has needed, was
tried once on a chosen end and put one spare buffer before it. The partial run timed the
tiles with release 1.2's tile views, which the configuration then named, while the base's
layout holds the spare tile, so the configuration now names the base's.

Run top-metal2
--------------

The flags' synthesis first read release 1.2's tile views, while the base's own top
synthesis reads the base's, so a clean build would have synthesised the flags against
views that it had not built. With the base's views the netlist changed in a few gates, and
the cone mapped anew onto 23 spare gates, with 19 spare buffers and 8 spare flops, 50
spares from 23 of the 58 groups:

=============  =====  ==================================================================
kind           count  groups
=============  =====  ==================================================================
``BUFx4``      19     16, 17, 18, 19, 21, 28 (2), 29 (2), 30, 31, 32, 33, 35, 36, 37, 38,
                      41, 44
``NAND2x1``    7      4, 17 (2), 18 (2), 25, 30
``NOR2x1``     6      4, 17 (2), 18, 23, 25
``INVx2``      5      16, 25, 38, 45 (2)
``AO22x1``     2      38, 45
``AOI21x1``    1      17
``OAI21x1``    1      18
``OAI22x1``    1      16
``SDFHx1``     8      5, 21, 30, 35, 38, 45, 47 (2)
=============  =====  ==================================================================

=================================  ==================  ==================
figure                             top-metal1          top-metal2
=================================  ==================  ==================
spares used (gates, buffers,       23, 14, 8           23, 19, 8
flops)
groups used                        20                  23
nets rerouted (sign-off)           81                  89
hold at FF, the stage's timing     +10.26 ps           +8.66 ps
setup / hold, sign-off             +61.8 / +9.7 ps     +61.8 / +9.7 ps
masks changed                      M1, V1, M2, V2, M3  M1, V1, M2, V2, M3
=================================  ==================  ==================

The stage's worst hold at FF in top-metal2 is the port ``jet_tdata[52]`` (+8.66 ps on the
stage's own extraction, against the hold uncertainty already taken), no end of the change
fell under the margin that calls for a hold round, and sign-off's worst hold is the base's
+9.7 ps. The whole sign-off of top-metal2 (run release-1.3, with ``--record``) passed
every check: frozen with 0 cells added, removed, moved or resized and 89 nets rerouted,
equiv and rtl against the flags' synthesis and RTL, gatesim, slack, clocks, electrical, ir,
drc on its default draw, lvs, bench (37 bursts with bit 52 and 18 with bit 53 in the
workload), coverage and mutants (29 of 30 and 19 of 20). The floorplan, scan shift (17
chains), four-state reset and flat timing checks (+27.2 ps setup, +9.7 ps hold) passed on
its layout.
