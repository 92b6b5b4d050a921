Runs
====

Each row is a run that decided something. Setup is at SS, hold at FF, in the functional
constraints; placed rows use ideal clocks and placement parasitics. Area is the standard
cells' area, macros aside. The records beside this file give the paths, the report lines
and what followed.

===========  ===========  =============  ========  =====  =========  =========  =====  ==========  ===========================
run          level        stage reached  WNS (ps)  TNS    hold (ps)  overflow   DRC    area um2    record
===========  ===========  =============  ========  =====  =========  =========  =====  ==========  ===========================
trial-synth  both         synthesis      \-        \-     \-         \-         \-     1,517 tile  ``trial_synthesis.rst``
top-p1       jet_builder  placement      -69.5     -69.5  +11.1      \-         \-     7,983       ``trial_synthesis.rst``
top-p1, SDC  jet_builder  placement      +34.6     0      +11.1      \-         \-     7,983       ``trial_synthesis.rst``
tile-p1      jet_tile     placement      +78.8     0      +7.9       \-         \-     1,707       ``jet_tile_signoff.txt``
tile-r1      jet_tile     sign-off       \-        0      +6.4       0          0      1,803       ``jet_tile_signoff.txt``
tile-r2      jet_tile     sign-off PASS  +27.3     0      +10.0      0          0      1,803       ``jet_tile_signoff.txt``
top-r1       jet_builder  routed         +113.0    0      +2.8       0          0      9,309       ``jet_builder.rst``
top-r2       jet_builder  sign-off FAIL  +79.8     0      +8.0       2 edges    0      9,511       ``jet_builder_signoff.txt``
top-ir1      jet_builder  routed         +115.9    0      +4.8       10 edges   0      \-          ``top_power_ir.rst``
top-ko3      jet_builder  routed         +118.2    0      +7.4       3 edges    0      \-          ``keepout_power_map.rst``
top-scan6    jet_builder  routed         +119.9    0      +8.0       \-         0      8,760.0     ``top_scan_hold.rst``
tile-r3      jet_tile     sign-off PASS  +27.3     0      +10.0      0          0      1,803       ``release_1.0.rst``
top-r3       jet_builder  sign-off PASS  +112.5    0      +9.3       8 edges    0      8,751.7     ``release_1.0.rst``
top-number1  jet_builder  sign-off FAIL  +112.0    0      +9.3       \-         0      8,773.1     ``event_number_eco.rst``
top-number2  jet_builder  sign-off PASS  +112.4    0      +9.3       \-         0      8,772.8     ``release_1.1.rst``
tile-g1      jet_tile     routed         +21.2     0      +11.2      7 edges    0      1,814.6     ``grade_1g2.rst``
top-g1       jet_builder  route FAIL     \-        \-     \-         61 edges   238    \-          ``grade_1g2.rst``
tile-g2      jet_tile     sign-off FAIL  +27.0     0      +13.5      15 edges   0      1,781.8     ``grade_1g2.rst``
top-g2       jet_builder  sign-off FAIL  +83.6     0      +10.0      13 edges   0      8,761.1     ``grade_1g2.rst``
top-g3       jet_builder  routed         +29.2     0      +10.3      111 edges  0      8,745.8     ``grade_power_map.rst``
tile-g2      jet_tile     sign-off PASS  +27.0     0      +13.5      15 edges   0      1,781.8     ``release_1.2.rst``
top-g3       jet_builder  sign-off PASS  +44.6     0      +10.2      111 edges  0      8,745.8     ``release_1.2.rst``
tile-s1      jet_tile     sign-off FAIL  +31.5     0      +12.3      1 edge     0      1,793.8     ``spare_base.rst``
top-s1       jet_builder  routed         +25.3     0      +10.8      44 edges   0      \-          ``spare_base.rst``
top-s2       jet_builder  routed         +42.8     0      +10.1      21 edges   0      \-          ``spare_base.rst``
tile-s2      jet_tile     sign-off FAIL  +27.2     0      +12.8      1 edge     0      1,803.6     ``spare_base.rst``
top-s3       jet_builder  routed         +74.7     0      +10.1      32 edges   0      \-          ``spare_base.rst``
top-s4       jet_builder  sign-off FAIL  +61.8     0      +9.7       25 edges   0      8,919.6     ``spare_base.rst``
top-metal1   jet_builder  partial PASS   +61.8     0      +9.7       \-         0      8,919.6     ``metal_eco.rst``
tile-s2      jet_tile     sign-off PASS  +27.2     0      +12.8      1 edge     0      1,803.6     ``release_1.3.rst``
top-s4       jet_builder  sign-off PASS  +61.8     0      +9.7       25 edges   0      8,919.6     ``release_1.3.rst``
top-metal2   jet_builder  sign-off PASS  +61.8     0      +9.7       \-         0      8,919.6     ``release_1.3.rst``
trial-s18    both         synthesis      \-        \-     \-         \-         \-     1,651 tile  ``s18_trial_synthesis.rst``
tile-d1      jet_tile     sign-off FAIL  +29.1     0      +12.8      0          0      1,974.6     ``s18_first_pass.rst``
top-d1       jet_builder  route FAIL     \-        \-     \-         69 tracks  1300   \-          ``s18_first_pass.rst``
top-d2       jet_builder  routed         \-        \-     \-         95 tracks  0      \-          ``s18_first_pass.rst``
top-d3       jet_builder  sign-off FAIL  +93.9     0      +7.9       92 tracks  0      9,251.2     ``s18_first_pass.rst``
top-c1       jet_builder  routed         +105.8    0      +9.4       0 tracks   0      \-          ``s18_closure.rst``
top-c2       jet_builder  routed         +114.9    0      +17.1      0 tracks   0      \-          ``s18_closure.rst``
top-c3       jet_builder  sign-off PASS  +110.3    0      +13.3      0 tracks   0      9,215.6     ``s18_closure.rst``
tile-d1      jet_tile     sign-off PASS  +29.1     0      +12.8      0          0      1,974.6     ``s18_closure.rst``
===========  ===========  =============  ========  =====  =========  =========  =====  ==========  ===========================

tile-r1 routed with a 10 ps hold margin and signed off with 6.4 ps of hold at FF, which
leaves too little for flat timing across the hierarchy, where hold inside a block reads 4
to 6 ps worse; tile-r2 repaired with 14 ps. top-r1 was routed against the placed tile's
views, whose clock pins carry no tree, and failed pulse width at the tiles' clock pins and
flat hold into the tiles; top-r2 was routed again from synthesis against the routed tile's
views.

top-ir1, top-ko3 and top-scan6 each tried one change on its own (the power grid and feed
pads, the keep-out's move, the scan order and its second stitch); their slack is
sign-off's where the record gives it and the flow's otherwise. top-r3 holds all three with
the jet buffer's read guard and the ECO stage, and tile-r3 is tile-r2 rebuilt, byte for
byte, from a clean checkout. Their overflow is the global router's count after its last
repair, with free tracks on every edge.

The RTL froze at commit ``d0964f3``: every layout above from tile-r2 and top-r2 is built
from it. At the tile's 58% starting utilization the tile is 72.738 x 42.930 um, and the
top's die 330.966 x 165.780 um (54,868 um2) with 9.5 um channels. The one change since is
the jet buffer's read guard (commit ``89f0298``), which the gate-level simulation of top-r2
called for.

The project's own checks on the routed levels are in ``scan_reset_flat_checks.rst``, the
top floorplan check's output in ``jet_builder_checks.txt``, and ``signoff.csv`` holds the
figures that the sign-off's record check compares.

Release 1.0 (``release_1.0.rst``) rebuilt both levels from a clean checkout, signed them
off and wrote the hand-off views. ``release_1.0_signoff.txt`` holds both whole sign-off
runs as printed.

top-number1 and top-number2 are release 1.1's event number ECO on top-r3's final database
(run record "Event number ECO"). top-number1 failed only the record check, for want of
a recorded row, and had a clock slew of 59.7 ps against the limit of 60; top-number2
takes the new registers' clock leaves by their arrival and reads 38.9 ps. Their overflow
is not given, because the ECO routes only the touched nets incrementally. Release 1.1
(``release_1.1.rst``) rebuilt tile-r2, top-r3 and top-number2 from a clean checkout,
byte for byte in every DEF, signed off the tile and top-number2, and wrote the hand-off
views; ``release_1.1_signoff.txt`` holds both whole sign-off runs as printed.

tile-g1, top-g1, tile-g2, top-g2 and top-g3 are the 1.2 GHz grade at 833 ps (run record
"1.2 GHz grade"). tile-g1 is the flow's own report after routing, and top-g1 stopped in
detailed routing at the south jet buffer's pins. tile-g2 and top-g2 keep release 1.1's
tile core and both levels' pins, and their whole sign-off runs on the working build
failed only on the record that a new configuration lacks, and the top on the tile's
verdict. top-g3 is top-g2 with the keep-out where the grade's power map puts it, first
with the flow's report after routing. Release 1.2 (``release_1.2.rst``) rebuilt tile-g2 and
top-g3 from a clean checkout, byte for byte in every DEF, and signed both off.

tile-s1, tile-s2 and top-s1 to top-s4 are release 1.3's spare base (run record "Spare base
of release 1.3"), each the grade's flow with spare groups placed before the design. The
routed rows give the flow's setup before the timing ECO stage and its hold after it, and
tile-s1, tile-s2 and top-s4 the working build's whole sign-off, which failed only on the
record that a new configuration lacks, and the top on the tile's verdict. top-metal1 is the
truncation flags' metal-only change on top-s4 (run record "Truncation flags ECO"), with
sign-off's layout and timing checks alone, and top-metal2 the same stage on the flags'
synthesis against the base's own tile views. Release 1.3 (``release_1.3.rst``) rebuilt
tile-s2, top-s4 and top-metal2 from a clean checkout, byte for byte in every DEF, and
signed all three off; run release-1.3b did the same in one call of ``make signoff-1.3``
with the release bars.

trial-s18, tile-d1 and top-d1 to top-d3 are the 18-slot derivative (run records "Derivative
trial synthesis" and "Derivative first full pass"), built in ``build/s18``. top-d1 and top-d2
are the top without the keep-out, for its power map, before and after the memories were put
on their pin-access grid. The overflow of these rows is the global router's tracks over its
adjusted capacity, with free tracks on every edge. The sign-off rows are the first whole
sign-off of each level, which failed only on the record that a new configuration lacks and the
top on the tile's verdict, before both were signed off again with ``--record``.

top-c1 to top-c3 are the derivative's closure (run record "Derivative closure"), each laid out
from synthesis after five trial global routes, with the bank places and the keep-out's band
that took the overflow to zero. top-c1 repaired hold 15 ps beyond the constraints and top-c2
20 ps, and top-c3 is top-c1 with the ring inputs repaired against 25 ps. Their slack is
sign-off's (``--only slack,electrical``, and the whole run with ``--record`` for top-c3). The
last tile-d1 row is the same tile layout signed off again with ``--release`` on the limits
that hold its outline.
