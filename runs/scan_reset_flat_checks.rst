Scan shift, four-state reset and flat timing
============================================

These are the project's own checks beside sign-off, run on the routed netlists of both
levels (``jet_tile_6_final`` and ``jet_builder_6_final``), and earlier on the placed ones.
Each ends with one verdict line and exits non-zero when it fails.

=========================  ================================================  ==========
check                      command                                           result
=========================  ================================================  ==========
scan shift, tile           ``make scan-tile``                                PASS
scan shift, top            ``make scan-top``                                 PASS
reset from unknown, tile   ``make xcheck-tile`` (RTL, synthesis, layout)     PASS
reset from unknown, top    ``make xcheck-top`` (RTL, synthesis, layout)      PASS
flat timing                ``make flat-timing``                              FAIL, hold
=========================  ================================================  ==========

Scan shift
----------

The chains are traced in the netlist from each ``scan_in`` through SI and QN, buffers and
inverters to ``scan_out``, and each flop's clock is traced back to its port through the
tree and the clock gates. At the top each tile instance stands for its own traced chains.
The simulator then shifts a random pattern through every chain at once from an unknown
start, with ``scan_en`` high and both clocks at 10 ns. A chain passes when its output stays
unknown until exactly its traced length and then gives the pattern, inverted once a flop.

=======  ======  ========  ==========================================================
chain    flops   inverted  segments
=======  ======  ========  ==========================================================
tile 0   908     no        ``clk``
tile 1   908     no        ``clk``
tile 2   147     yes       ``ring_clk``
top 0    1690    no        782 top flops, ``u_tile0`` chain 0 (chains 1 to 15 alike)
top 6    1691    yes       783 top flops, ``u_tile3`` chain 0
top 16   2100    no        924 top ring flops, then chain 2 of ``u_tile0`` to ``u_tile7``
=======  ======  ========  ==========================================================

Every scan flop is on a chain, every chain is on one clock, and the top's chains follow
the interface's order. Scratch copies with one fault each (``SCAN_FAULT=...``) all failed:

======  ===================================================  =====================================
fault   what was changed                                     seen as
======  ===================================================  =====================================
cut     SI of flop 455 of tile chain 0 left open             trace: chain cut after 454 flops
cut     SI of flop 463 of the top's ring segment left open   trace: chain 16 cut, 22 problems
swap    SI nets of two flops of tile chain 0 exchanged       trace: 303 flops on no chain
enable  SE of one flop of tile chain 0 tied low              shift: 96 of 96 bits wrong
enable  SE of one flop of the top's ring segment tied low    shift: output known after 1880 edges
clock   CLK of one flop of tile chain 0 on ``ring_clk``      trace: chain mixes clocks
======  ===================================================  =====================================

Reset from an unknown start
---------------------------

Both resets fall at time 0 with every register unknown, clocks at their function periods
and inputs idle. The top's ``rst_n`` stays low 60 ns (3 ``ring_clk`` cycles) and
``ring_rst_n`` 80 ns. The tile's synchronous resets stay low 16 ``clk`` and 4 ``ring_clk``
cycles. Every one-bit output must then be known and low from the cycle that the interface
gives (``jet_tvalid`` and ``ring_o_valid`` after edge 4, the tile's ``jet_valid`` after
edge 2) through 400 ``clk`` cycles after the release.

::

  XCHECK PASS jet_builder layout_6_final: jet_tvalid and jet_tlast known low in 576 clk cycles
    from the cycle after edge 4, ring_o_valid in 23 ring_clk cycles after edge 4
  XCHECK PASS jet_tile layout_6_final: jet_valid and jet_overflow known low in 578 clk cycles
    from the cycle after edge 2, ring_o_valid in 23 ring_clk cycles after edge 4

``ring_o_data`` stays unknown after reset at both levels, because it loads only with a
packet, and the interface gives it meaning only while ``ring_o_valid`` is high.
``jet_tdata`` is known at the top.

Two resets were taken out of scratch copies of the RTL (``XCHECK_FAULT=...``). Without the
reset of the top's burst sequencer (``merging``) the RTL run fails with ``jet_tlast``
unknown from edge 72. Without the reset of the tile's iteration stages the RTL run still
passes, because an ``if`` on an unknown condition takes its ``else`` branch and shifts the
unknown out, but the synthesised copy fails with ``jet_valid`` unknown from edge 23. We
therefore keep the netlist views in the check and do not read an RTL pass alone as proof.

Flat timing
-----------

sta links every tile instance to the tile's netlist and reads each level's parasitics,
the tile's under each instance path. Both levels are also timed alone, the top with the
tile's Liberty views. With neither level signed off yet, openroad extracted each routed
DEF itself with the platform's rules, one set for both corners. Clocks are propagated.
Figures are worst slack in ps, for all paths and for the paths into and out of the tiles.

=====  ======  =====  ======  =====  ==========  =========
mode   corner  view   setup   hold   into hold   out hold
=====  ======  =====  ======  =====  ==========  =========
func   SS      tile     27.3   25.4        25.6       74.0
func   SS      top     113.0   23.0        23.0       78.3
func   SS      flat     27.3   23.4        24.4       76.5
func   FF      tile    266.7   10.8        10.8       34.9
func   FF      top     353.6   -8.4        -8.4       34.1
func   FF      flat    349.8   -7.8        -7.8       33.3
shift  FF      flat    825.2   -7.8        -7.8       33.3
=====  ======  =====  ======  =====  ==========  =========

Hold fails at FF on two paths into the tiles, in both modes. The worst is
``u_config.u_handshake_core.tile_cfg_take[5]`` to ``u_tile5/cfg_take_q``: the launching
flop's clock arrives at 197 ps and the tile's at 289 ps, because the top's tree was
balanced to the placed tile's views, which have no tree inside. The top timed alone
against the routed tile's views reads nearly the same miss (-8.4 ps), so the top needs
its hold repaired against the routed tile before flat timing can pass.

On placed netlists with estimated parasitics and ideal clocks the check ran too and met
(worst flat setup 79.0 ps, hold 14.5 ps), but it fails whenever a level is only placed.
A scratch run with the tile's wire capacitance raised eightfold failed with a flat setup
slack of -637.8 ps. Note that reading the instances' SPEF once before and once after the
top's constraints doubled their wire capacitance in sta (a tile net went from 3.52 to
7.04 fF), so the script reads every SPEF once, after the constraints.

Not covered
-----------

The scan shift runs with both clocks in phase, so it shows nothing about hold between
chains of different clocks. The reset run takes one ``ring_clk`` phase and both resets
together, not each reset alone. Flat timing uses openroad's extraction, not sign-off's
own, until a full sign-off run of both levels leaves its parasitics in ``build/signoff``.

Flat timing on the final layouts
--------------------------------

After the top was routed again against the routed tile's views, ``make flat-timing`` on
``jet_tile_6_final`` and ``jet_builder_6_final`` passed: worst flat setup +27.3 ps and hold
+7.7 ps over both modes at SS and FF, the tile's parasitics from its sign-off run and the
top's from extraction. The earlier hold miss into ``u_tile5/cfg_take`` is gone.

Flat timing has since been changed to read only each level's whole sign-off output, its
netlist and SPEF, and fails without them (``final_checks.rst``).
