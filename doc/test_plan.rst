==========================
Tolentino-JET test plan
==========================

Tolentino-JET is tested by two self-checking testbenches written from the
interface (Tolentino-JET interface). The tile bench drives one ``jet_tile``
through its list, take and ring ports and compares every jet with the
reference model. The top bench drives ``jet_builder`` through its lanes, the
vertex port and the ring, and compares every jet burst, ring answer and status
read with the model and with its own record of the ring's sets. Sign-off runs
both benches in the simulator on the RTL and on the netlists, and they also run
in the four-state simulator. A run is named by its plusargs, for example
``test=resets,seed=3`` of the top bench.

Both benches judge every reset that they apply, in every run. The outputs must
be idle from the edge that the interface gives, and the sets, the ring
registers and the counters must read as the interface says afterwards. The top
bench also checks that lane words and packets captured before the first
accepted edge are ignored. Every run of both benches starts with both resets at
their minimum length.

Reset tests
===========

All resets below are at their minimum length unless the table says otherwise.
That is the longer of 16 ``clk`` and 3 ``ring_clk`` cycles for ``rst_n`` at the
top, 16 ``clk`` cycles for ``rst_n`` at the tile, and 4 ``ring_clk`` cycles for
``ring_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - case
     - top bench
     - tile bench
   * - core reset alone in mid-traffic
     - ``test=resets``: in the middle of an event with ring reads passing,
       and during a jet burst, which stops by edge 4
     - ``test=reset_core``: at 39 points of the event window, ring traffic
       running
   * - ring reset alone in mid-traffic
     - ``test=resets``: while packets come back. ``test=ring_reset``: in
       every cycle from an event's first word to its load, with a take
       waiting for that event
     - ``test=reset_ring``: 16 resets in random ring traffic, half of them
       with packets still entering
   * - an access in the first cycle after each reset
     - every run: an event on the first accepted edge after ``rst_n`` rises,
       with words one edge earlier that must be ignored, and a read on the
       first accepted ring edge with a write one edge earlier that must be
       lost. ``test=resets`` repeats both after each reset in mid-traffic.
     - ``test=reset_core``: an event, a take or an apply in the first cycle
       after the reset. ``test=reset_ring``: a read, write or commit on the
       first ring cycle after it.
   * - both resets together
     - every run at its start. ``test=resets``: in mid-traffic during a jet
       burst with packets coming back.
     - ``test=reset_both``: at 12 points of the event window, with a read on
       the first ring cycle and an event on the first core cycle after it
   * - minimum lengths
     - all of the above. ``test=resets`` also has longer core resets.
     - all of the above
   * - from a random start
     - ``test=resets``: the simulator's random start state under both
       resets, then the reset cases above
     - ``test=random_start``: random inputs and a random start state before
       both resets, then traffic and each reset again
   * - core reset in each cycle of the configuration handshake
     - ``test=handshake_core``: 74 falls, one in each ``clk`` cycle from just
       before the request rises to just after the acknowledge falls
     - covered at the top (the tile has no handshake of its own)
   * - ring reset in each cycle of the configuration handshake
     - ``test=handshake_ring``: 74 falls, as for the core reset
     - covered at the top

In the two handshake runs each reset falls while a commit's handshake is under
way, and the event after it is chosen so that its jets differ between the two
outcomes that the interface allows (Tolentino-JET interface, section Resets
during a take). The bench asserts the one outcome the interface gives for that
edge, and either outcome only within one ``clk`` cycle of the boundary. After
a core reset it also asserts that the next commit is accepted, and after a
ring reset that no commit is outstanding. In the run
``test=handshake_core,seed=10`` the sets applied after 22 resets and not after
50, and 2 fell on the boundary. In ``test=handshake_ring,seed=11`` the take was
made before 68 resets and not before 4, and 2 fell on the boundary. The two
runs take 1.8 s and 2.0 s in sign-off's bench check, which brings the top
bench's eleven runs to 12.8 s.

What the reset tests leave out
==============================

* Both resets together are not swept across the handshake. They are applied
  only at the start of each run and once in mid-traffic.
* The random start is the simulator's random initial state (and the netlist
  runs' random starts in sign-off). The handshake sweeps start from a state
  after reset.
* The bench drives both reset pins half a ``clk`` cycle ahead of a ``clk``
  edge, so ``ring_rst_n`` never changes close to a ``ring_clk`` edge, and no
  synchroniser is metastable in simulation. The one-cycle band at each
  boundary stands in for that.
* At the tile, resets are tested against the take strobes that the top
  would send, not against a handshake, which the tile does not have.

Mutants that no test catches
============================

Sign-off's mutant check left these survivors in top-r2 and tile-r2, and again
in a run of the bench, coverage and mutant checks alone on each level with the
handshake runs in the top bench (28 of 30 caught over all modules at both
levels, 18 of 20 in control logic at the top and 20 of 20 at the tile). Each
changes nothing that any port shows under inputs that the interface allows, so
no bench test can catch it. Both levels meet the mutant bars with them.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - level
     - number
     - mutant
     - why no port shows it
   * - top
     - 10
     - ``u_tile3`` slot 12's clock gate gets an inverted clock
     - The slot's registers load half a cycle early with the same data. They
       are written only in the load window and read only from the first
       iteration on, and the next ``list_start`` never comes before 7S + 32
       cycles, so no read sees the early value.
   * - top
     - 15
     - ``u_tile1``'s ``jet_index`` bit 0 stuck at 0
     - The jet memory's reader is open while the jets arrive and takes each
       word one cycle after its write, so at most one word of a row waits at a
       time. Two jets of a tile sharing an address therefore never meet. The
       reads close only after the last jet of an event and open again before
       the next event's first jet can arrive.
   * - top
     - 99
     - bit 2 of ``u_tile2``'s load counter increment inverted
     - From 1, the counter then runs 1, 6, 3, 0, 5, 2, 7, 12, 9, 14, 11, 8,
       13, 10, 15 and reaches 15 after 14 increments, as the true count does,
       and it is read only by that compare.
   * - top
     - 100
     - core reset synchroniser's release delay stuck at 1
     - The take logic leaves reset one ``clk`` cycle earlier. Its first take
       still reaches the feeder and the tiles after they have left reset, and
       before the first accepted lane word. The only effect is the
       acknowledge one ``clk`` cycle earlier, which the interface does not fix
       to the cycle.
   * - tile
     - 2
     - ``unit_g[13]`` difference clock gate's test enable stuck at 1
     - The difference registers then load in every cycle. Between a broadcast
       and the step that reads them neither the slot nor the axis changes, and
       a unit that is not free, or has no open jet, is never read. It costs
       power only.
   * - tile
     - 22
     - ``unit_g[4]`` difference clock gate's enable stuck at 1
     - As for mutant 2.

An assertion on the gated clock would catch the tile's two mutants, but the
bench would then reach inside the design, which sign-off does not allow and
which the netlist runs could not compile.
