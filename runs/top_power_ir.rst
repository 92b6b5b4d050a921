Jet builder top: power and static IR drop
=========================================

The top's supplies come in at the chip's bumps on M9 and reach the cells through an M8 and
M9 mesh, M7 straps in the spine, M6 and M5 straps and the M1 and M2 rails. The register
files take their supply on M4 pins that run across the whole macro every 1.536 um, and
the tiles on their M7 pins. Sign-off's ``ir`` check on run top-r2 failed at 3.45% on VDD
and 5.59% on VSS, against a limit of 2% then and 2.5% now, both worst at region bank 7's
register file (``build/top_r2/signoff_ir``). Run top-ir1 was built with a new grid and
fed at bump pads, and passes at 1.17% and 0.97%.

Power
-----

Sign-off's power run on top-r2 (``build/top_r2/signoff/power``, the sustained workload
``test=workload,seed=1`` at TT) gives 91.68 mW. It was split by group and by place with
``scripts/power_breakdown.py``, which reads the run's ``instances.tsv``, the final netlist
and DEF, and adds the macro power that sign-off adds. The clock network is every buffer,
inverter and clock gate that ``clk`` and ``ring_clk`` reach, the scan-enable buffers are
the buffers that ``scan_en`` reaches, and the timing repair's buffers count as
combinational logic::

    python3 scripts/power_breakdown.py --power build/top_r2/signoff/power/instances.tsv \
        --netlist build/top_r2/jet_builder_6_final.v --def build/top_r2/jet_builder_6_final.def \
        --macro fakeregfile_64x64=1.2 --macro fakeregfile_128x64=1.6 --macro jet_tile=1.3012 \
        --spine 47.93 117.59 --columns 82.704 165.408 248.112

=====================  =========  ==========  =====
group                  instances  power (mW)  share
=====================  =========  ==========  =====
clock network          1,743      2.873       3.1%
registers              13,437     3.355       3.7%
combinational logic    30,596     3.280       3.6%
hold buffers           13,511     0.659       0.7%
scan-enable buffers    1,828      0.009       0.0%
register files         10         71.093      77.5%
tiles                  8          10.410      11.4%
total                             91.68
=====================  =========  ==========  =====

The clock, register and macro sums equal sign-off's own ``clock_power_mw`` (2.873),
``sequential_power_mw`` (3.355) and ``macro_power_mw`` (81.503), and the last three
standard-cell groups add up to its ``combinational_power_mw`` (3.948).

By place (mW), with the columns split at the channel centres (x 82.7, 165.4 and
248.1 um):

===========  ========  ========  ========  ========
place        column 0  column 1  column 2  column 3
===========  ========  ========  ========  ========
north tiles  1.302     1.303     1.303     1.301
spine        19.291    16.175    15.838    29.927
south tiles  1.309     1.322     1.306     1.301
===========  ========  ========  ========  ========

The figure is what sign-off is asked to judge, but it is not a real estimate of the
design's power. Of the 71.09 mW in the register files, 58.29 mW comes from the kit's
placeholder Liberty of ``fakeregfile_64x64`` and ``fakeregfile_128x64``, which charges
1.345 pJ on every edge of both ``rclk`` and ``wclk`` whatever the enables do (5.70 mW of
internal power and 0.13 mW of leakage at 1.06 GHz). The specification's 1.2 and 1.6 mW a
memory (12.8 mW) come on top, because sign-off adds ``power.macro_mw`` to the Liberty
figure. With the specification's figures alone the top would draw about 33.4 mW. The
grid below carries the full 91.7 mW.

Only the register files (7.03 mW a bank, 7.43 mW a jet buffer memory) and the tiles
(1.30 mW each) draw more than 1 mW. No standard cell draws more than 0.04 mW, the largest
being the register files' clock drivers and the trunk's taps.

The 6.2 mW of the keep-out power map's windows at x 87.3 and 89.8 um (y 70.4 to 95.4 um)
is almost all one register file, ``u_feed.region_g[1].u_bank.u_ram`` (5.83 mW without the
specification's share). The map counts an instance at its origin, and this bank's lower
left corner (91.74, 88.51) lies inside both windows although its body runs up to
y 116.5 um. The windows hold 0.4 mW of standard cells otherwise.

Each tile counts with the 1.30 mW of its own sign-off run. Its testbench keeps the tile at
least as busy as the top's sustained run does, as the activity at the tile's pins in
both runs shows (``build/signoff/jet_tile/activity`` and ``u_tile0`` in
``build/top_r2/signoff/activity``):

=======================================  ==========  ==============
at the tile's pins                       tile bench  top, ``u_tile0``
=======================================  ==========  ==============
lists in the run                         300         111
clock cycles a list                      146.2       164.0
valid candidates a list                  10.0        4.4
``list_data`` toggles a bit and cycle    0.48        0.009
``jet_valid`` high                       1.29%       0.78%
=======================================  ==========  ==============

A list every 146 cycles keeps the tile busy 130 of every 146 cycles, against 130 of 144 in
the top's steady state, and the bench's lists carry more than twice the candidates. So the
tile's own figure is kept, and the configuration gives no macro power for ``jet_tile``.

Cause
-----

Every bank and jet buffer memory draws about 10 mA. On the old grid that current went up
three M5 straps of 0.12 um a net into the spine's M6 straps, and sideways to the spine's
M7 straps. Their pitch (10.8 um) exceeds a bank's width (8.36 um), so a bank has at most
one M7 strap a net over it, and bank 7 has none. From M7 it went through M8 straps at a
12.5 um pitch and along thin M9 (0.4 ohm a square) to a feed point up to 30 um away. All
ten worst points were register files.

VSS read 10 to 15 mV worse than VDD everywhere, even over the tiles far from any bank (11
to 18 mV there against 2 to 4 mV on VDD). Each VDD feed point sat over a VDD M8 strap
(centres at y 31.68, 81.68 and 131.68 um), but each VSS point lay 1.8 um clear of the
nearest VSS M8 strap (y 29.08 and 41.58 um in the first row), so the whole VSS current
of 131 mA entered thin M9 first. Moving the 21 VSS points 3.42 um south onto the VSS M8
straps of the same layout removes the difference (table below).

Grid and feed points
--------------------

The register files now get their own stack of straps over the macro, so that the current
rises straight to the mesh above it:

=====  ==========================  ==================================
layer  before                      now
=====  ==========================  ==================================
M5     0.12 um, pitch 2.7 um       0.312 um, pitch 1.35 um (6 a net)
M6     spine's 0.288 um, 5.4 um    0.544 um, pitch 2.7 um (10 or 11)
M7     spine's, outside the bank   0.544 um, pitch 2.7 um (3 a net)
M8     1.6 um, pitch 12.5 um       1.6 um, pitch 6.25 um (die)
M9     1.6 um, pitch 12.5 um       1.6 um, pitch 6.25 um (die)
=====  ==========================  ==================================

The ram grid connects M4 to M5, M5 to M6, M6 to M7 (cut pitch 0.34 by 0.08 um, as the V6
spacing rule needs) and M7 to M8. The mesh keeps every strap of the 12.5 um mesh, and its
M8 and M9 cuts keep their 0.114 um pitch. The grid names no coordinate of the keep-out.
Wherever the floorplan puts the keep-out, its M1 to M7 obstructions cut the spine's M5, M6
and M7 straps 2 to 3.5 um short of its edges, and its rails end with the rows that the
floorplan cuts under it. In top-ir1 the VDD M6 straps stop at x 116.3 um and resume at
147.3 um around the keep-out at 119.7 to 145.4 um. The M8 and M9 mesh runs over it
unbroken.

The feed points now model the bumps as pads. Each rail has a 16 um pad every 50 um along
the rows at y 32.5, 82.5 and 132.5 um, and VDD and VSS pads alternate every 25 um, so
pads of the two nets no longer overlap. In the outer rows VDD pads are centred at
x 19.18 + 50k and VSS pads at 41.58 + 50k, and in the middle row VSS at 16.58 + 50k and
VDD at 44.18 + 50k. A pad feeds every M9 strap of its
net that it covers, three of them, at five points 3.2 um apart along each. That gives
20 VDD and 19 VSS pads, with 300 and 285 points.

Results
-------

Top-ir1 was built in ``build/ir1`` from synthesis through the final stage with this grid
(``make top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds
TOP_BUILD=build/ir1 TOP_THREADS=4``), and each sign-off run below is
``signoff run COPY.toml --only power,ir -j 4 --out build/ir1/NAME`` on a run-time copy of
the configuration whose ``[files]`` name that layout. The power of top-ir1 is 92.01 mW.

==============================  ========  ==============  ==============  ==============
sign-off run                    layout    feed points     VDD             VSS
==============================  ========  ==============  ==============  ==============
``top_r2/signoff_ir``           top-r2    21 a net        3.45%, 24.1 mV  5.59%, 39.1 mV
``ir1/signoff_r2_vss_m8``       top-r2    VSS on M8 (a)   3.45%, 24.1 mV  3.42%, 24.0 mV
``ir1/signoff_points``          top-ir1   21 a net        1.41%, 9.86 mV  1.87%, 13.1 mV
``ir1/signoff_pads``            top-ir1   39 pads         1.17%, 8.19 mV  0.97%, 6.80 mV
==============================  ========  ==============  ==============  ==============

\(a) the 21 VSS points of top-r2 moved 3.42 um south, onto the VSS M8 straps.

Five worst places before (top-r2, ``signoff_ir``):

===  ======================================  ============  =====  =====
net  instance                                at (um)       mV     drop
===  ======================================  ============  =====  =====
VDD  ``u_feed.region_g[7].u_bank.u_ram``     290.1, 63.0   24.13  3.45%
VDD  ``u_merge.u_south_buffer.u_ram.u_ram``  302.1, 66.0   20.96  2.99%
VDD  ``u_feed.region_g[1].u_bank.u_ram``     95.9, 102.4   20.68  2.95%
VDD  ``u_feed.region_g[4].u_bank.u_ram``     41.9, 63.0    20.06  2.87%
VDD  ``u_feed.region_g[2].u_bank.u_ram``     192.8, 102.4  19.60  2.80%
VSS  ``u_feed.region_g[7].u_bank.u_ram``     290.1, 63.0   39.12  5.59%
VSS  ``u_merge.u_south_buffer.u_ram.u_ram``  302.1, 65.6   35.05  5.01%
VSS  ``u_feed.region_g[4].u_bank.u_ram``     41.9, 63.0    33.33  4.76%
VSS  ``u_feed.region_g[5].u_bank.u_ram``     107.9, 63.0   31.83  4.55%
VSS  ``u_feed.region_g[3].u_bank.u_ram``     275.6, 102.4  31.58  4.51%
===  ======================================  ============  =====  =====

Five worst places after (top-ir1, ``signoff_pads``), each at least 10 um from the others:

===  ==================================================  ===========  ====  =====
net  instance                                            at (um)      mV    drop
===  ==================================================  ===========  ====  =====
VDD  ``u_feed.u_filter_stage.q[138]$_DFF_P_``            20.2, 101.8  8.19  1.17%
VDD  ``u_feed_region_g_7_u_bank_u_ram_clk_driver13276``  267.8, 94.2  5.69  0.81%
VDD  ``u_merge.u_north_buffer.u_ram.u_ram``              318.1, 99.9  5.61  0.80%
VDD  ``_47663_``                                         9.8, 92.1    5.60  0.80%
VDD  ``clkbuf_leaf_38_clk_tap_0_net``                    9.2, 104.0   5.30  0.76%
VSS  ``u_feed.region_g[7].u_bank.u_ram``                 290.1, 63.0  6.80  0.97%
VSS  ``load_slew24649``                                  20.1, 102.1  6.49  0.93%
VSS  ``u_feed.region_g[4].u_bank.u_ram``                 41.9, 63.0   5.77  0.82%
VSS  ``u_merge.u_south_buffer.u_ram.u_ram``              302.1, 65.6  5.46  0.78%
VSS  ``u_feed.region_g[6].u_bank.u_ram``                 207.4, 63.0  5.24  0.75%
===  ==================================================  ===========  ====  =====

The worst VDD place has moved to the spine's west end beside bank 0, where the nearest VDD
pad centres stand about 31 um away. The tile's own drop (0.22% in its sign-off run, limit
0.5%) is unchanged, because the tile was not rebuilt.

Routing
-------

The wider straps over the banks take 4.2% of the M5 tracks, 1.8% of M6 and 3.5% of M7
from global routing. The router still closed the layout:

=====================  ===============================  ===============================
global route           top-r2                           top-ir1
=====================  ===============================  ===============================
final overflow         9 edges, 1 track each (a)        10 edges, 1 track each (a)
usage M5 / M6 / M7     12.0% / 29.3% / 10.5%            13.4% / 27.8% / 12.9%
tightest area          107%, at (104.9, 59.3) um        108%, at (91.2, 84.4) um
detailed route         0 violations                     0 violations
=====================  ===============================  ===============================

\(a) over the router's reserve, with free tracks on every edge.

Sign-off's ``grid``, ``drc`` and ``routing`` checks pass on top-ir1 (``signoff run COPY.toml
--only drc,grid -j 4 --out build/ir1/signoff_drc`` after ``make top-gds``, and ``--only
routing`` into ``build/ir1/signoff_routing``). The routing check found no rule violation,
open or short. The deck ran on 116 of the die's 578 windows, some of them over register
files, and every marker it left lies in a rule that stock blocks break too. The via rules
among those (V4 to V7) gained about 41,000 markers with the extra cuts (94,325 against
53,043 in top-r2).

The flow's timing report of top-ir1's final stage reads +115.9 ps of setup at SS and
+4.8 ps of hold at FF (top-r2: +64.7 and +8.0 ps).

Open points
-----------

- The register files' power is mostly the kit's placeholder Liberty, with the
  specification's figure added on top. The drop passes with it, but the power figure
  overstates the design by about 58 mW.
- The sign-off row ``jet_builder:ir`` in ``signoff/pending`` no longer covers a failure,
  and sign-off now fails the check for that reason alone until the row is removed.
- In top-ir1 hold repair after the tree stopped at its buffer limit (10,417 buffers),
  and FF hold reads 4.8 ps. Whether the grid plays a part is not known.
