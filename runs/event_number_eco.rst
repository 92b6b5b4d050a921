Event number ECO
================

Run top-number1 brought release 1.1's event number into release 1.0's final top
(``make eco-layout`` on the working build, then ``make eco-signoff``). The patched
netlist's 37 new registers and their fan-in cones, 132 cells, were placed beside their
loads with every release cell locked, and only the nets whose pins changed were routed
again.

Three faults of the first attempts shaped the stage. New registers were first named
without the escaped brackets that the release's names carry, so sign-off's extraction
left 84 nets partly unannotated and hold read -33.7 ps on them. Putting every new
register on the nearest reference's clock leaf gave one leaf 16 new sinks and a clock
slew of 77.4 ps, so new sinks now spread over their branch's leaves, three a leaf at
most. The last scan link and a release scan link ended under the hold margin after
routing (-0.4 ps at FF), so the stage now runs a hold repair round on the routed layout.

Sign-off of jet_builder_eco on top-number1 (``build/eco/signoff``)::

    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        12 of 12 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jet_builder_eco: run once with --record, and commit it
    SIGNOFF FAIL jet_builder_eco (not signed off): 30 passed; failed: record

=========================  ===================  ===================
figure                     release 1.0 (top-r3) ECO (top-number1)
=========================  ===================  ===================
setup, func, SS / FF       +112.5 / +351.4 ps   +112.0 / +348.7 ps
setup, shift, SS / FF      +686.7 / +809.6 ps   +686.7 / +809.6 ps
hold, func and shift, SS   +25.1 ps             +25.1 ps
hold, func and shift, FF   +9.3 ps              +9.3 ps
clock slew, worst          29.5 ps              59.7 ps (limit 60)
port skew, clk, FF         13.0 ps              12.6 ps
cells placed (own)         50,948               51,087
cells added / removed      -                    147 / 8
cells moved / resized      -                    0 / 0
nets rerouted              -                    221
power (TT, workload)       92.22 mW             92.30 mW
IR drop VDD / VSS          0.89% / 0.97%        0.89% / 0.97%
=========================  ===================  ===================

The worst clock slew sits at ``u_merge.u_number.next_number[4]``, which was placed about
30 um from the leaf buffer of its branch. Taking the nearest leaf of the whole ungated
tree, not only the references' branch, should bring it back near 30 ps; it was not run.

The project's floorplan, scan shift (17 chains; chain 14 now holds 1,727 flops and comes
out inverted) and four-state reset checks pass on the ECO's layout (``make eco-checks``).
Flat timing was not run on this sign-off. Sign-off's DRC deck drew 116 windows in each
of five runs (the whole sign-off and ``--seed`` 2 to 5), 231 of the 578 in all. The ECO
touches 49 windows, and ``scripts/drc_windows.py`` found 44 of them drawn. Columns 19,
23, 28, 30 and 32 (rows 8 to 11), which hold rerouted wires only, were not drawn.

The clean-checkout run of ``make signoff`` with ``--record``, ``signoff run --release`` on
this configuration and the hand-off views from this database were not run.
