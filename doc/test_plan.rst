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
       before the request rises to just after the acknowledge falls, and
       the ring edge at which a commit held through the reset ends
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
ring reset that no commit is outstanding.

The release of a core reset is checked to the cycle. Every run asserts the
first accepted lane edge. In ``test=handshake_core``, after each reset that
leaves the commit outstanding, the bench finds the first ``ring_clk`` edge S
after ``clk`` edge 5 of the rise and sends a commit at every ring edge from
S + 2 to S + 9. It asserts that the one at S + 5 is the first accepted, as the
interface gives. Because the ring clock is about 21.2 ``clk`` cycles long, the
22 such resets of the run put edge 5 of the rise at every ``clk`` phase of the
ring clock, so a release one ``clk`` cycle early or late moves S in at least
one of them. In the run
``test=handshake_core,seed=10`` the sets applied after 22 resets and not after
50, and 2 fell on the boundary. In ``test=handshake_ring,seed=11`` the take was
made before 68 resets and not before 4, and 2 fell on the boundary. In the
core run all 22 resets that held the commit gave the first accepted commit at
S + 5. Sign-off's bench check timed the top bench's eleven runs at 18.4 s
on a shared machine, with 2.5 s to 3.7 s for each handshake run.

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

Event number tests
==================

From release 1.1 the top bench counts every event that its own framing
reference sees end, accepted or early, from 0 after each core reset, and the
model puts that number into every beat of the event's burst. Every burst of
every run is therefore checked on bits 63:44, padding beats included, so the
older runs check the numbers of their own traffic as well (back-to-back events
at the interval in ``test=workload``, early events in ``test=random``, resets
in ``test=resets``). When a core reset cuts a burst, the beats already sent
and those that still come out before the lane is idle must carry the cut
event's number.

``test=numbers,seed=12`` adds the cases below. After each group the run drains
the lane and asserts, for every event it planned, the number that the event
took, whether it was early, and whether its burst came out. It takes about
0.5 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - stimulus
   * - gap of one
     - An early event of 12 cycles ending 100 cycles after an accepted end.
   * - gaps beside accepted ends
     - One-cycle early events 1, 2, 6, 7, 12, 50 and 143 cycles after an
       accepted end (at its load, and during the burst of the event before),
       then a one-cycle accepted event 144 cycles after it and an early event
       one cycle after that.
   * - wrap past 255
     - Runs of up to 120 one-cycle early events between accepted events, so
       that the accepted events take 0x5a, 0xa5, 0xfd to 0x01 in a row, 0xfc
       and 0x02, without a reset. The bursts of 0xa5 and 0x00 are padding
       alone.
   * - ring reset in a burst
     - The reset falls 159 cycles after the event's end, 8 beats in.
   * - take in a burst
     - The commit is sent first and the event placed so that the request
       comes back 155 cycles after its end. The run asserts that it came back
       within the burst.
   * - core reset in a burst
     - Falls 147, 149, 156 and 163 cycles after an accepted end, so the burst
       sends no beat, 1, 8 or 15 beats. The first cut event is 255, after a
       complete burst of 254, and the next event must take 0.
   * - core reset at an event's end
     - Falls 2 and 1 edges before the edge that captures the last word, at
       it, one edge after it and 6 after it (at the load), once for an
       accepted end and once for an early end 20 cycles after an accepted
       one. The event on the first accepted edge after the reset must take 0.

In the run of seed 12, 66 events were accepted and 746 were early, 11 were lost
to resets, and 55 bursts with 541 padding beats were judged, together with 24
beats of cut bursts. Two runs of sign-off's bench check on the patched RTL
timed the twelve runs at 15.2 s and 18.2 s on a shared machine.

The number check was seen to fail on six faults made by hand in copies of the
numbering unit and the lane register, each run with ``test=numbers``,
``test=workload`` or ``test=resets``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - first failure
   * - four stages of early delay in place of five
     - ``test=numbers``: event 11 carries 10. ``test=workload`` has no early
       event and passes.
   * - burst number loaded in every cycle
     - ``test=workload`` and ``test=numbers``: beat 2 of event 1 carries the
       next number, because the next load comes during the burst.
   * - load number loaded in every cycle
     - ``test=numbers`` and ``test=resets``: the first burst carries 1.
   * - next number not reset
     - ``test=resets``: the first burst after the random start carries 0x43.
       ``test=numbers``: the event after a core reset carries 4.
   * - early delay not reset
     - ``test=numbers``: the event after a core reset that follows an early
       end carries 1. ``test=resets`` fails from its random start.
   * - lane number loaded without the burst mux
     - Both runs: the lane is not all-zero after a burst.

Mutant survivors
================

A first run of sign-off's mutant check left six survivors, four at the top
and two at the tile. Two of them now fail a top run. The other four change
nothing that a port shows under any input, for the reasons in the table. The
outcomes are from one run of the bench, coverage and mutant checks alone on
each level with the benches as they stand. The top caught 29 of 30 mutants
over all modules and 19 of 20 in control logic, and the tile 28 of 30 and 20
of 20, so both levels meet the mutant bars.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - level
     - number
     - mutant
     - outcome
   * - top
     - 15
     - ``u_tile1``'s ``jet_index`` bit 0 stuck at 0
     - Caught by ``test=corners,seed=2``. Jets 6 and 7 of tile 1 then share
       a jet memory word. When tile 1 alone closes two core jets in its last
       iteration, after six others, they are written on consecutive cycles,
       and the read of jet 6 meets the write of jet 7 to the same word. The
       memory wrapper drops such a read, so the burst repeats an older word
       in place of jet 6. The run's earlier case, in which every tile closes
       two jets in its last iteration, did not catch it.
   * - top
     - 100
     - core reset synchroniser's release delay stuck at 1
     - Caught by ``test=handshake_core,seed=10``. The take logic leaves reset
       one ``clk`` cycle early, so a commit held through the reset is taken
       and acknowledged one cycle early. In 3 of the run's 22 resets that
       held a commit, a ``ring_clk`` edge falls in that cycle, and the first
       accepted commit entered at S + 4 instead of S + 5.
   * - top
     - 99
     - bit 2 of ``u_tile2``'s load counter increment inverted
     - No port can show it. From 1 the counter then runs 1, 6, 3, 0, 5, 2,
       7, 12, 9, 14, 11, 8, 13, 10, 15, so it reaches 15 after 14 increments
       as the true count does, and meets no 15 on the way. It is read only by
       that compare, it restarts at 1 on every ``list_start``, and it is
       not counted while the window is closed, so the load window ends in
       the same cycle for every sequence of list starts and resets. Sign-off
       left it undecided at the top.
   * - top
     - 10
     - ``u_tile3`` slot 12's clock gate gets an inverted clock
     - No port can show it. The slot's pT, coordinates and leading bit load
       at the falling edge of the cycle in which beat 12 is on the list
       port, with the value that the rising edge would take. They are read
       only by the distance units, the select tree and the axis update,
       whose registers load in iteration stages, and the first iteration
       starts after beat 15. The bank reader writes the slots in beat
       order, and the next ``list_start`` comes 7S + 32 cycles or more
       later. All runs pass with it, among them events at the
       minimum interval, events and takes on the first accepted edge after
       a reset, takes applied at a load, and ring resets in every cycle from
       an event's first word to its load.
   * - tile
     - 2
     - ``unit_g[13]`` difference clock gate's test enable stuck at 1
     - No port can show it. The difference registers then load in every
       cycle. Between a broadcast and the square stage that reads them
       neither the slot nor the axis changes, and a unit that is not free,
       or has no open jet, is never read, so it costs power only.
   * - tile
     - 22
     - ``unit_g[4]`` difference clock gate's enable stuck at 1
     - As for mutant 2.

An assertion on a gated clock would catch the two tile mutants and mutant 10,
but the bench would then reach inside the design, which sign-off does not
allow and which the netlist runs could not compile.

On release 1.1's patched RTL, with the twelve runs above, the top's draw
caught 29 of 30 mutants over all modules and 19 of 20 in control logic, with
lines and branches covered at 100%. The two survivors are the release's top
mutants 10 and 99, under the same numbers and with the same changes, so the
reasons in the table still hold. One drawn mutant was in the numbering unit
(the increment of the next number inverted), and ``test=corners,seed=2``
catches it. One was proved equivalent: the lane registers' clock enable stuck
at 1, which loads them with zeros in idle cycles as well.


The 1.2 GHz grade runs both benches unchanged at 0.833 ns (``+period_ns=0.833``), on the
same RTL. In run release-1.2 the tile's draw caught 28 of 30 mutants over all modules and
19 of 20 in control logic, and the top's 29 of 30 and 18 of 20, over the bars. The tile's
survivors 2 and 22 and the top's 10 and 99 are those of the table above. Two survivors are new in the grade's
draws, and the benches are locked for the grade, so no test was added for them and both
stand as open items.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - level
     - number
     - mutant
     - outcome
   * - tile
     - 97
     - ``cfg_take_q`` stuck at 1 as the pending set's load condition
     - The pending set then follows the committed set in every cycle instead of loading
       it on ``cfg_take``. A port shows it only when an event's ``cfg_apply`` reaches the
       tile after a later commit has passed its ring node and before that commit's take,
       or after a core reset with no take since, when the default set would apply. It
       survived every run of the tile bench.
   * - top
     - 107
     - ``u_tile3.u_filter.kept[2]`` stuck at 0
     - Tile 3's count of kept jets then runs 0 to 3 and starts again, so it never fills,
       and its fifth and later core jets take the jet indexes of the first four. A port
       can show it only when tile 3 keeps more than four core jets in one event, and it
       survived every run of the top bench.
