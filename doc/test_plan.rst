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
each level. The top caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, and the tile 28 of 30 and 20 of 20, so both levels meet the
mutant bars. A mutant keeps its number from one draw to the next, because
sign-off draws it from the text of its own expression.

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
     - No port can show it. The slot's pT, coordinates and leading bit then
       load at the falling edge in the middle of the cycle in which beat 12
       stands in the tile's list input registers, half a cycle before the
       rising edge that would load them. They take the same value, because
       those registers hold still for the whole cycle. The slot is read only
       by the distance units, the select tree and the axis update, whose
       registers load in iteration stages, and the first iteration starts in
       the cycle after beat 15 stands in the input registers. The bank
       reader writes the slots in beat order, and the next ``list_start``
       comes 7S + 32 cycles or more later. All runs pass with it, among them
       events at the minimum interval, events and takes on the first
       accepted edge after a reset, takes applied at a load, and ring resets
       in every cycle from an event's first word to its load.
   * - tile
     - 2
     - ``unit_g[13]`` difference clock gate's test enable stuck at 1
     - No port can show it. The difference registers then load in every
       cycle. Two stages read them: stage 2 squares them, and stage 5 holds
       the tree winner's differences for the axis step. Between stage 1 and
       either read the axis does not move (it moves in stage 7) and the slot
       does not change (slots load only in the load window), so both readers
       see the value that stage 1 loaded. A unit that is not free, or has no
       open jet, is never merged, and its differences feed no result, so the
       mutant costs power only.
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

The 1.2 GHz grade
-----------------

The 1.2 GHz grade runs both benches at 0.833 ns (``+period_ns=0.833``) on the
same RTL. In run release-1.2 the tile's draw caught 28 of 30 mutants over all
modules and 19 of 20 in control logic, and the top's 29 of 30 and 18 of 20. The
tile's survivors 2 and 22 and the top's 10 and 99 are those of the table above.
Two more survived. The draws at 0.943 ns had caught both in random traffic
(tile 97 in ``test=reset_ring,seed=6,tile=1`` and top 107 in
``test=random,seed=8``), which moves with the period. Both now have a directed
case in an existing run, so the benches still have twelve runs at most.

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
     - Caught by ``test=config,seed=3,tile=2``. The pending set then follows
       the committed set in every cycle instead of loading it on
       ``cfg_take``. The run now ends with two cases. In the first a take of
       R2 = 100 waits for its apply while a commit of R2 = 40000 passes the
       tile's node. The start beat's apply must load the first set, so the
       event's three candidates (50 and 64 LSB apart) close as three jets
       and not one. In the second the node holds that wide set when a core
       reset comes, and an idle apply 20 cycles after the reset, with no take
       since, must load the default set, which drops a jet outside the
       tile's core box. An apply in the first cycle after a reset, which
       ``test=reset_core`` makes, does not show the mutant, because the
       tile's registered reset still holds the pending set at the defaults
       in that cycle.
   * - top
     - 107
     - ``u_tile3.u_filter.kept[2]`` stuck at 0
     - Caught by ``test=corners,seed=2``. Tile 3's count of kept jets then
       runs 0 to 3 and starts again, so it never reaches eight. The fifth and
       later core jets repeat the jet indexes of the first four, but no top
       port shows that, because the jet buffer reads every word one cycle
       after its write and at most one word waits at a time. What a port does
       show is that a ninth core jet is not dropped. The corner run's event
       with nine core jets in tile 5 now has nine in tile 3 as well, with pT
       sums of 2000 down to 1200 above tile 5's 900 to 100. The burst must
       carry tile 3's first eight and then tile 5's, and the mutant sends tile
       3's ninth as beat 8. The jets dropped counter also reads one less.

The draws were then run again with these benches (commit 81b2e77). Each drew
the same mutants as before, and no new survivor appeared. The grade's top ran
on the event number patch's copy of the sources, like the grade's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - draw
     - all modules
     - control logic
     - survivors
   * - grade's tile (0.833 ns)
     - 28 of 30
     - 20 of 20
     - 2, 22
   * - grade's top, patched (0.833 ns)
     - 29 of 30
     - 19 of 20
     - 10, 99
   * - top (0.943 ns)
     - 29 of 30
     - 19 of 20
     - 10, 99
   * - tile (0.943 ns)
     - 28 of 30
     - 20 of 20
     - 2, 22

Lines and branches stayed at 100% at both levels. By the simulator's own
count the grade top's twelve runs took 18.3 s together, the top's eleven
17.4 s and the grade tile's twelve 1.8 s, on a shared machine.

Truncation flags tests
======================

From release 1.3 the model sets bits 52 and 53 of every beat from the event's region
overflows and dropped core jets (Tolentino-JET interface, section Truncation flags), so
every burst of every run is compared with the flags as well as with the jets. The bench
also checks that the 16 beats of a burst carry the same flags. When a core reset cuts a
burst, every beat that it sends must carry the flags that the model gives the cut event,
where all the sets that the event may use agree on them.

The sustained workload (``test=workload,seed=1``) now makes a region drop a word in every
fourth event, by sending S + 1 words close to the centre of one region's core, and makes a
tile drop eight core jets in every sixth, by filling another tile with 16 lone words 95 LSB
apart on its core. Traffic of two jets fills the rest of those events and is kept out of
that tile's regions. The run asserts the planned flags of those events and prints the
counts as ``FIGURE region_flag_bursts`` and ``FIGURE jet_flag_bursts``. In the function
check of the patched copy (``make flags-function``) bit 52 was set on 37 of the 110 bursts
that the workload judged, 28 of them planned and 9 from the traffic's own overflows, and bit
53 on the 18 planned. The interval stayed at 144 cycles
and the latency at 167 for every event.

``test=numbers,seed=12`` runs the cases below after the event number cases. After each
group the run drains the lane and asserts every planned event's flags, and whether its
burst came out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - stimulus
   * - minimum interval
     - Eight events 144 cycles apart with flags 01, 00, 11, 00, 10, 01, 11 and 00 (bit 53
       first). In the first and the third the dropped word is the event's last word, on
       lane 3 in the end cycle.
   * - early event before an accepted end
     - An early event of five cycles whose last word is a region's dropped word ends 143
       cycles after an accepted end, and a one-cycle accepted event follows in the next
       cycle. Neither accepted burst may carry a flag.
   * - early event after an accepted end
     - The same early event starts in the cycle after an accepted end, and a third early
       event of seven cycles ends 60 cycles after an accepted event with both flags. The
       accepted events around them carry only their own flags.
   * - take between events
     - One event of 14 words and 4 words of pT 2 in region 3 is sent three times, with a
       take between events that lowers the pT threshold to 1 and a take that puts the
       default back. Only the middle burst carries bit 52.
   * - core reset in a burst
     - Falls 156 cycles after the end of an event with both flags, which cuts the burst
       after at least 8 beats, each checked for both flags.
   * - core reset before the merge
     - Falls 141 cycles after the end of an event whose tile dropped jets, once the tile's
       pulses are in and before the merge starts.
   * - core reset after the load
     - Falls 8 cycles after the end of an event whose region dropped a word.
   * - core reset in an open event
     - Falls one edge before the last word of an event whose region dropped a word in its
       first cycles, so the event never ends.

After each core reset the probe event on the first accepted edge is judged as usual, and
two more events must carry no flag and then their own flags. In the run of seed 12, 98
events were accepted and 749 were early, 84 bursts were judged, 9 of the flag cases'
bursts carried bit 52 and 8 bit 53, and 32 beats of cut bursts were checked.

The flag checks were seen to fail on three faults made by hand in copies of the patched
RTL, each run with ``test=numbers``, ``test=workload`` and ``test=random,seed=8``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - first failure
   * - no clear of ``region_seen`` at an early end
     - ``test=numbers``: the one-cycle event after the early event that ends 143 cycles
       after an accepted end carries bit 52. ``test=random,seed=8`` fails as well, and
       ``test=workload`` has no early event and passes.
   * - lane flags loaded on every beat, not held from the first
     - All three runs: at the minimum interval the next event's flags reach beat 2 of a
       burst.
   * - no core reset of ``region_seen``
     - All three runs: the first event after the random start carries bit 52.

In the function check of the patched copy, on the base benches of commit 81b2e77, the draw
over the patched sources caught 29 of 30 mutants over all modules and 19 of 20 in control
logic, with lines (672 of 672) and branches (250 of 250) covered at 100%. One mutant was
drawn in the flags (``u_flags.region_seen`` stuck at 0), and ``test=corners,seed=2``
catches it. The survivors are the release's top mutants 10 and 99, for the reasons in the
table of mutant survivors. By the simulator's own count the twelve runs took 26.1 s to
32.4 s together in three of these checks, on a shared machine.

The 18-slot derivative
======================

The derivative's benches (``tb/s18``) are release 1.3's, with every cycle count rewritten in
S from the model at S = 18, and with the cases that S = 18 and the back end's two events at
once call for. The top bench fails any event whose latency is not 8S + 39 = 183 cycles, and
each planned event is first run through the model, so that a pattern which misses its intent
(no overflow, no dropped jet, no jet in the last iteration) fails as a bench error.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - top run
     - covers
   * - ``workload``
     - sustained events at the interval of 158 cycles, with number and flags on every burst;
       prints ``FIGURE slots``, ``event_interval_cycles``, ``latency_min_cycles`` and
       ``latency_max_cycles``
   * - ``pairs``
     - design review D-1: pairs at the minimum interval in which only the first event has
       region drops, tile drops and jets in its last iteration, with number, flags and every
       jet of both bursts checked
   * - ``limits``
     - a region with exactly 18, 19 and 36 candidates in one event, and release 1.x's corner
       cases
   * - ``back_to_back``
     - two full events 158 cycles apart, with the worst stream into one queue
   * - ``last_close``
     - every tile closing two jets in its last iteration
   * - ``early_end``
     - early ends between the events of a pair and in every cycle of a full queue drain, with
       every burst's number and flags checked, and release 1.x's review cases
   * - ``config``
     - a configuration take between events, and between the two events of a pair
   * - ``handshake``
     - both sides of the take's handshake
   * - ``resets``
     - a core and a ring reset in mid-event, with two events in the back end, and the ring
       reset alone
   * - ``protocol``, ``random``, ``numbers``
     - release 1.x's protocol errors, random traffic and event numbering at S = 18

The tile bench runs release 1.x's tile tests at 18 candidates and prints ``FIGURE slots`` and
``FIGURE merge_iteration_cycles``. Its directed runs add 18 candidates, jets 6 and 7, 7 and 8,
and 9 and 10 closing in the last iteration, the second of two last-iteration jets one cycle
after the first, and valid beats with a pT of 0, which are never candidates.

With release 1.3's back end put back into the derivative, ``pairs``, ``workload``,
``back_to_back`` and ``last_close`` fail at once, because every burst then carries the next
event's number and flags, so the bench catches D-1.

Two survivors of the first mutant draws got better tests: the top's mutant 105 (the write
queue's drain index at an early end), now caught by an early end in every cycle of a full
drain in ``early_end``, and the tile's mutant 100 (slot 0 taking a pT 0 word), caught by the
pT 0 cases. These remain, and each was proven equal to the frozen design at the ports, so no test can
catch it:

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - level
     - number
     - mutant
     - outcome
   * - top
     - 11
     - the clock inverted at one tile slot's clock gate (``u_tile3``, slot 12)
     - Slot 12 loads on the falling edge, half a cycle early. Its readers load only in the
       iteration stages, and a write in those stages comes only with a list start, which
       restarts the schedule, so every reader loads again before it is read.
   * - top
     - 98
     - bit 2 of the tile's load count plus one inverted (``u_tile2``)
     - The count runs 1, 6, 3, 0, 5, 2, 7, 12, 9, 14, 11, 8, 13, 10, 15, 20, 17 instead of 1 to
       17, so it reaches S - 1 on the same beat and the loop starts on the same cycle. Nothing
       else reads the count.
   * - tile
     - 4
     - a distance unit's clock gate held open by its test pin (unit 13)
     - Unit 13's differences load in every cycle. They are read from the square to the weight
       stage of an iteration in which the slot is free and a jet is open, after the broadcast
       has loaded them in both designs, and the winner's differences count only in a merge.

The equivalence checker gave no answer for any of the three within 900 s. The proofs use
k-induction on a miter of the frozen tile and the mutated one, with an invariant for each mutant
that is proven together with the outputs' equality. The miter starts from all registers at zero,
as sign-off's own mutant proofs do, holds ``scan_en`` at 0 and leaves every other input free in
every half cycle, the resets and ``ring_clk`` included. The top reads the tile at its ports
alone, so the proofs of the two top mutants in a lone tile hold in the top. Scan shift
interleaved with operation and power-up states other than zeros are not covered, and mutant 11
would also be a half-cycle path in silicon. The same flow reports a difference for tile mutant
104, which the benches catch, and the miter without its invariant sees slot 12 of mutant 11 load
early. The run record "Proofs of the 18-slot derivative's surviving mutants" gives the runs
(``make SLOTS=18 s18-mutant-proofs``, ``runs/s18_mutant_proofs.txt``).

The top caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, and the tile 28 of 30 and 20 of 20, so both levels meet the
mutant bars. A mutant keeps its number from one draw to the next, because
sign-off draws it from the text of its own expression.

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
     - No port can show it. The slot's pT, coordinates and leading bit then
       load at the falling edge in the middle of the cycle in which beat 12
       stands in the tile's list input registers, half a cycle before the
       rising edge that would load them. They take the same value, because
       those registers hold still for the whole cycle. The slot is read only
       by the distance units, the select tree and the axis update, whose
       registers load in iteration stages, and the first iteration starts in
       the cycle after beat 15 stands in the input registers. The bank
       reader writes the slots in beat order, and the next ``list_start``
       comes 7S + 32 cycles or more later. All runs pass with it, among them
       events at the minimum interval, events and takes on the first
       accepted edge after a reset, takes applied at a load, and ring resets
       in every cycle from an event's first word to its load.
   * - tile
     - 2
     - ``unit_g[13]`` difference clock gate's test enable stuck at 1
     - No port can show it. The difference registers then load in every
       cycle. Two stages read them: stage 2 squares them, and stage 5 holds
       the tree winner's differences for the axis step. Between stage 1 and
       either read the axis does not move (it moves in stage 7) and the slot
       does not change (slots load only in the load window), so both readers
       see the value that stage 1 loaded. A unit that is not free, or has no
       open jet, is never merged, and its differences feed no result, so the
       mutant costs power only.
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

The 1.2 GHz grade
-----------------

The 1.2 GHz grade runs both benches at 0.833 ns (``+period_ns=0.833``) on the
same RTL. In run release-1.2 the tile's draw caught 28 of 30 mutants over all
modules and 19 of 20 in control logic, and the top's 29 of 30 and 18 of 20. The
tile's survivors 2 and 22 and the top's 10 and 99 are those of the table above.
Two more survived. The draws at 0.943 ns had caught both in random traffic
(tile 97 in ``test=reset_ring,seed=6,tile=1`` and top 107 in
``test=random,seed=8``), which moves with the period. Both now have a directed
case in an existing run, so the benches still have twelve runs at most.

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
     - Caught by ``test=config,seed=3,tile=2``. The pending set then follows
       the committed set in every cycle instead of loading it on
       ``cfg_take``. The run now ends with two cases. In the first a take of
       R2 = 100 waits for its apply while a commit of R2 = 40000 passes the
       tile's node. The start beat's apply must load the first set, so the
       event's three candidates (50 and 64 LSB apart) close as three jets
       and not one. In the second the node holds that wide set when a core
       reset comes, and an idle apply 20 cycles after the reset, with no take
       since, must load the default set, which drops a jet outside the
       tile's core box. An apply in the first cycle after a reset, which
       ``test=reset_core`` makes, does not show the mutant, because the
       tile's registered reset still holds the pending set at the defaults
       in that cycle.
   * - top
     - 107
     - ``u_tile3.u_filter.kept[2]`` stuck at 0
     - Caught by ``test=corners,seed=2``. Tile 3's count of kept jets then
       runs 0 to 3 and starts again, so it never reaches eight. The fifth and
       later core jets repeat the jet indexes of the first four, but no top
       port shows that, because the jet buffer reads every word one cycle
       after its write and at most one word waits at a time. What a port does
       show is that a ninth core jet is not dropped. The corner run's event
       with nine core jets in tile 5 now has nine in tile 3 as well, with pT
       sums of 2000 down to 1200 above tile 5's 900 to 100. The burst must
       carry tile 3's first eight and then tile 5's, and the mutant sends tile
       3's ninth as beat 8. The jets dropped counter also reads one less.

The draws were then run again with these benches (commit 81b2e77). Each drew
the same mutants as before, and no new survivor appeared. The grade's top ran
on the event number patch's copy of the sources, like the grade's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - draw
     - all modules
     - control logic
     - survivors
   * - grade's tile (0.833 ns)
     - 28 of 30
     - 20 of 20
     - 2, 22
   * - grade's top, patched (0.833 ns)
     - 29 of 30
     - 19 of 20
     - 10, 99
   * - top (0.943 ns)
     - 29 of 30
     - 19 of 20
     - 10, 99
   * - tile (0.943 ns)
     - 28 of 30
     - 20 of 20
     - 2, 22

Lines and branches stayed at 100% at both levels. By the simulator's own
count the grade top's twelve runs took 18.3 s together, the top's eleven
17.4 s and the grade tile's twelve 1.8 s, on a shared machine.

Truncation flags tests
======================

From release 1.3 the model sets bits 52 and 53 of every beat from the event's region
overflows and dropped core jets (Tolentino-JET interface, section Truncation flags), so
every burst of every run is compared with the flags as well as with the jets. The bench
also checks that the 16 beats of a burst carry the same flags. When a core reset cuts a
burst, every beat that it sends must carry the flags that the model gives the cut event,
where all the sets that the event may use agree on them.

The sustained workload (``test=workload,seed=1``) now makes a region drop a word in every
fourth event, by sending S + 1 words close to the centre of one region's core, and makes a
tile drop eight core jets in every sixth, by filling another tile with 16 lone words 95 LSB
apart on its core. Traffic of two jets fills the rest of those events and is kept out of
that tile's regions. The run asserts the planned flags of those events and prints the
counts as ``FIGURE region_flag_bursts`` and ``FIGURE jet_flag_bursts``. In the function
check of the patched copy (``make flags-function``) bit 52 was set on 37 of the 110 bursts
that the workload judged, 28 of them planned and 9 from the traffic's own overflows, and bit
53 on the 18 planned. The interval stayed at 144 cycles
and the latency at 167 for every event.

``test=numbers,seed=12`` runs the cases below after the event number cases. After each
group the run drains the lane and asserts every planned event's flags, and whether its
burst came out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - stimulus
   * - minimum interval
     - Eight events 144 cycles apart with flags 01, 00, 11, 00, 10, 01, 11 and 00 (bit 53
       first). In the first and the third the dropped word is the event's last word, on
       lane 3 in the end cycle.
   * - early event before an accepted end
     - An early event of five cycles whose last word is a region's dropped word ends 143
       cycles after an accepted end, and a one-cycle accepted event follows in the next
       cycle. Neither accepted burst may carry a flag.
   * - early event after an accepted end
     - The same early event starts in the cycle after an accepted end, and a third early
       event of seven cycles ends 60 cycles after an accepted event with both flags. The
       accepted events around them carry only their own flags.
   * - take between events
     - One event of 14 words and 4 words of pT 2 in region 3 is sent three times, with a
       take between events that lowers the pT threshold to 1 and a take that puts the
       default back. Only the middle burst carries bit 52.
   * - core reset in a burst
     - Falls 156 cycles after the end of an event with both flags, which cuts the burst
       after at least 8 beats, each checked for both flags.
   * - core reset before the merge
     - Falls 141 cycles after the end of an event whose tile dropped jets, once the tile's
       pulses are in and before the merge starts.
   * - core reset after the load
     - Falls 8 cycles after the end of an event whose region dropped a word.
   * - core reset in an open event
     - Falls one edge before the last word of an event whose region dropped a word in its
       first cycles, so the event never ends.

After each core reset the probe event on the first accepted edge is judged as usual, and
two more events must carry no flag and then their own flags. In the run of seed 12, 98
events were accepted and 749 were early, 84 bursts were judged, 9 of the flag cases'
bursts carried bit 52 and 8 bit 53, and 32 beats of cut bursts were checked.

The flag checks were seen to fail on three faults made by hand in copies of the patched
RTL, each run with ``test=numbers``, ``test=workload`` and ``test=random,seed=8``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - first failure
   * - no clear of ``region_seen`` at an early end
     - ``test=numbers``: the one-cycle event after the early event that ends 143 cycles
       after an accepted end carries bit 52. ``test=random,seed=8`` fails as well, and
       ``test=workload`` has no early event and passes.
   * - lane flags loaded on every beat, not held from the first
     - All three runs: at the minimum interval the next event's flags reach beat 2 of a
       burst.
   * - no core reset of ``region_seen``
     - All three runs: the first event after the random start carries bit 52.

In the function check of the patched copy, on the base benches of commit 81b2e77, the draw
over the patched sources caught 29 of 30 mutants over all modules and 19 of 20 in control
logic, with lines (672 of 672) and branches (250 of 250) covered at 100%. One mutant was
drawn in the flags (``u_flags.region_seen`` stuck at 0), and ``test=corners,seed=2``
catches it. The survivors are the release's top mutants 10 and 99, for the reasons in the
table of mutant survivors. By the simulator's own count the twelve runs took 26.1 s to
32.4 s together in three of these checks, on a shared machine.

The 18-slot derivative
======================

The derivative's benches (``tb/s18``) are release 1.3's, with every cycle count rewritten in
S from the model at S = 18, and with the cases that S = 18 and the back end's two events at
once call for. The top bench fails any event whose latency is not 8S + 39 = 183 cycles, and
each planned event is first run through the model, so that a pattern which misses its intent
(no overflow, no dropped jet, no jet in the last iteration) fails as a bench error.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - top run
     - covers
   * - ``workload``
     - sustained events at the interval of 158 cycles, with number and flags on every burst;
       prints ``FIGURE slots``, ``event_interval_cycles``, ``latency_min_cycles`` and
       ``latency_max_cycles``
   * - ``pairs``
     - design review D-1: pairs at the minimum interval in which only the first event has
       region drops, tile drops and jets in its last iteration, with number, flags and every
       jet of both bursts checked
   * - ``limits``
     - a region with exactly 18, 19 and 36 candidates in one event, and release 1.x's corner
       cases
   * - ``back_to_back``
     - two full events 158 cycles apart, with the worst stream into one queue
   * - ``last_close``
     - every tile closing two jets in its last iteration
   * - ``early_end``
     - early ends between the events of a pair and in every cycle of a full queue drain, with
       every burst's number and flags checked, and release 1.x's review cases
   * - ``config``
     - a configuration take between events, and between the two events of a pair
   * - ``handshake``
     - both sides of the take's handshake
   * - ``resets``
     - a core and a ring reset in mid-event, with two events in the back end, and the ring
       reset alone
   * - ``protocol``, ``random``, ``numbers``
     - release 1.x's protocol errors, random traffic and event numbering at S = 18

The tile bench runs release 1.x's tile tests at 18 candidates and prints ``FIGURE slots`` and
``FIGURE merge_iteration_cycles``. Its directed runs add 18 candidates, jets 6 and 7, 7 and 8,
and 9 and 10 closing in the last iteration, the second of two last-iteration jets one cycle
after the first, and valid beats with a pT of 0, which are never candidates.

With release 1.3's back end put back into the derivative, ``pairs``, ``workload``,
``back_to_back`` and ``last_close`` fail at once, because every burst then carries the next
event's number and flags, so the bench catches D-1.

Two survivors of the first mutant draws got better tests: the top's mutant 105 (the write
queue's drain index at an early end), now caught by an early end in every cycle of a full
drain in ``early_end``, and the tile's mutant 100 (slot 0 taking a pT 0 word), caught by the
pT 0 cases. These remain, and change nothing that a port shows:

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - level
     - number
     - mutant
     - outcome
   * - top
     - 11
     - the clock inverted at one tile slot's clock gate
     - The slot register then loads half a cycle early from list registers that hold their
       value through the cycle, and it is read many cycles later, so it holds the same value.
   * - top
     - 98
     - bit 2 of the tile's load count plus one inverted
     - The count still reaches S - 1 in the same number of beats from its start, so the loop
       starts on the same cycle.
   * - tile
     - 4
     - a distance unit's clock gate held open by its test pin
     - A power-saving enable: the extra loads of the difference registers are never read.

The top caught 29 of 30 mutants over all modules and 19 of 20 in control logic, and the tile
29 of 30 and 20 of 20, in the sign-off runs of tile-d1 and top-d3.

The four-state reset check also fails on faulted copies of the derivative's own assembled
sources, made in ``build/s18/xcheck_fault`` (``make SLOTS=18 xcheck-tile XCHECK_FAULT=...``).
Without the reset of the tile's iteration stages (``tile-stage``), the synthesized copy leaves
``jet_valid`` unknown from edge 18, and without that of the top's burst sequencer
(``top-merging``) the RTL run leaves ``jet_tvalid`` and ``jet_tlast`` unknown from edge 68. The
unfaulted derivative passes at both levels (``runs/s18_xcheck_fault.txt``).
