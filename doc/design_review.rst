===========================
Tolentino-JET design review
===========================

The plan was reviewed twice by reviewers who had no part in it, who were given
the requirements and the plan, worked concrete cases through it step by step,
and reported only faults they could show with a failing case.

The first review covered the whole plan in three classes of fault: ordinary
operation (OP), limits, errors and mode changes (LM), and the budgets (BU). The
second review (R2) took the framing, early-event and configuration-take rules
that the first review's fixes had added. Every finding was fixed in the plan
before the RTL was written, and the specification describes the fixed design.
Bench runs are named by their bench and purpose.

.. list-table::
   :header-rows: 1
   :widths: 9 38 7 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - OP-1, LM-1
     - A write to ``u_tile4``'s R^2 sent just before a commit is still on the
       ring when the handshake starts. The tile copies the old R^2 and then
       runs a value, or a half-written field, that was never committed.
     - high
     - Each ring node keeps a written and a committed set, and the commit
       copies one into the other as it passes. The handshake starts only when
       the commit has come back round.
     - top bench, configuration: a write to the last tile on the ring just
       ahead of a commit, with events starting in every cycle of the handshake
   * - OP-1b
     - After a ring reset with no traffic, a commit of the defaults stays
       pending until an event flows, and every write in the meantime is
       rejected.
     - high
     - Writes are never rejected, and a take applies at once when the block
       is idle.
     - top bench, configuration: ring reset, writes and a commit with no
       events, then an event
   * - LM-2
     - A ring reset between the feeder's copy at an event's first word and the
       tiles' copy at its load leaves one event filtered with the new boxes and
       clustered with the old or default R^2 and core boxes.
     - high
     - One take copies the feeder's and every tile's committed set into
       ``clk``-domain pending sets in one cycle, and feeder and tiles apply
       from those. No take is made while a ring reset is seen.
     - top bench, resets: a ring reset in each cycle between an event's first
       word and its load
   * - LM-3
     - A take is made for an event that is then dropped as early. Its apply
       never reaches the tiles, so from then on the feeder runs the new set and
       the tiles the old one.
     - high
     - The tiles' apply waits for the next accepted event, and no new take is
       made while one waits.
     - top bench, configuration: a commit followed by an early event, then
       normal events
   * - LM-4
     - A core reset alone was to copy the ring's sets again, but the request
       takes 21 to 42 ``clk`` cycles to cross, so events in that window ran on
       reset values, and the copy could take writes that were never committed.
     - high
     - Each reset clears only its own domain. A core reset returns the active
       sets to their defaults and the host commits again. A ring reset returns
       the ring's sets to their defaults and leaves the core running.
     - top bench, resets: each reset alone in mid-traffic, both together, at
       the minimum length, from a random start, and a transfer in the first
       accepted cycle after each
   * - LM-5, OP-4
     - The vertex word of event n + 1 arrives, legally, while lane 2 still
       sends event n, and n's remaining charged candidates are filtered against
       the wrong vertex. A lost ``tlast`` misframes the events after it.
     - high
     - A pending vertex becomes current at the event's first word. Missing and
       doubled vertex words and words after a lane's ``tlast`` have stated,
       counted outcomes, and every event end clears the lanes' ended state. A
       lane a whole event ahead is stated as beyond repair without an event
       number.
     - top bench, protocol errors: an early vertex word, a missing vertex
       word, an early ``tlast``, a skewed lane
   * - OP-2
     - At S = 16 the last 16 words of event n and the first 16 of n + 1 for
       region 0 arrive four a cycle. With the round-robin drain one column of a
       24-entry queue must hold 7, so it loses a candidate and counts a false
       overflow.
     - medium
     - Queue depth 3S/2 + 4 (28 at S = 16, 7 a column).
     - top bench, directed: exactly this back-to-back stream
   * - OP-3, BU-1
     - Four north tiles each close two jets in the last iteration. Eight
       writes into one memory with the pin and chain registers take 11 to 13
       cycles, not 8, and the tile's 4 output cycles were missing from the
       latency table.
     - medium
     - Jets leave the tile as they close, the last closes happen in the last
       update stage, and the collection is budgeted at 12 cycles in the
       latency table, inside the 7S + 94 = 206 budget.
     - top bench, directed: every tile closes two jets in its last iteration;
       top bench, workload: the latency figures
   * - OP-5
     - One reading measures distance from the moving axis and another from the
       fixed seed, and they give different jets (seed at 0, A at 12, B at -16,
       R = 20). The first iteration had no defined axis and could merge into
       a stale one from the previous event.
     - medium
     - Distance is always from the open jet's current axis, the model follows
       the same rule, and an event's first iteration always seeds.
     - tile bench, directed: the three-candidate case, and an event after one
       that ended with an open jet far away; the reference model's self-test
   * - BU-2
     - Counted bottom up, the top's own logic is about 22,000 to 26,000 cells
       (6,900 flops in the write queues), not the estimated 16,000.
     - medium
     - The first synthesis sets the planned sizes, and ``SLOTS`` is chosen to
       come nearest 192,000 cells in all.
     - trial synthesis cell count
   * - BU-3
     - The axis update (weight lookup, 8 x 9 multiply, rounding, add, select)
       takes about 950 ps in LVT at the slow corner against about 756 ps of
       logic a stage, and the loop cannot take an eighth stage.
     - medium
     - The stage split is set from the trial synthesis, with the weight looked
       up in each distance unit or the axis kept in carry-save form and
       finished in the broadcast stage.
     - placed timing of the tile at the slow corner
   * - BU-4
     - A keep-out centred on the spine sits on the clock trunk and leaves
       22.5 um on each side, less than a 28 um bank, so moving it after the
       power map could push banks away from their tiles.
     - medium
     - The keep-out shares no x position with a bank, and the bank placement
       stops with an error if one would. It now sits at the east end of
       column 0, the hottest clear window west of centre, with the trunk about
       15 um off the spine's centre line and its west fork moved clear.
     - the floorplan check script; the power map of a layout without the
       keep-out (run record "Keep-out placement from the power map")
   * - R2-1
     - Events of different lengths. A short event that starts 144 cycles after
       a long one ends less than 144 cycles after it, so the early-event rule,
       which measures between ends, dropped a legal event.
     - high
     - The interval stays between event ends, and the source pads every event
       so that its last word comes at a fixed offset from its first.
     - top bench, directed: events of mixed lengths padded to one offset,
       all accepted
   * - R2-2
     - A core reset released after lanes 0 and 1 had sent their ``tlast`` but
       before lanes 2 and 3 had: lanes 2 and 3 then ended the old event while
       lanes 0 and 1 started the next, and the lanes stayed misframed for good.
     - high
     - After a core reset every lane is unframed until a word with ``sof``
       (candidate bit 63), which frames it.
     - top bench, directed: a core reset released between the lanes'
       ``tlast`` words, with framing back at the ``sof`` words
   * - R2-3
     - A take in an input gap found the block idle and applied at once, which
       changed R^2 and the core boxes while the tiles were still clustering the
       last event.
     - high
     - The block counts as idle only when the tiles have also finished the
       last accepted event (8S + 4 cycles after its start beat).
     - top bench, directed: a commit while the tiles still cluster the
       previous event, with the next first word around the idle moment
   * - R2-4
     - A second commit accepted while the core was copying the committed sets
       changed them during the copy, across the clock boundary.
     - high
     - The top rejects every commit from one commit's acceptance until that
       commit's handshake has completed.
     - top bench, directed: a second commit right behind the first is
       rejected, and every tile runs the first one's set
   * - R2-5
     - An early event's words stayed in the write queue behind the accepted
       event's, so a following event could overflow the queue and lose
       accepted candidates.
     - high
     - At an early end the queues move their write pointers back to the
       event's start, and the next event reuses the bank slot.
     - top bench, directed: an early event right after an event with a full
       region, then an accepted one
   * - R2-6
     - It was open whether a dropped event restarts the early-event interval,
       and the two readings accept different events.
     - medium
     - The interval counts from the end of the last accepted event.
     - top bench, directed: event ends at 0, 100 and 159, at 0, 100 and 144,
       and at 0, 143 and 144

The first review found the following to hold by its own arithmetic: the
schedule and interval for S from 12 to 16, the bank and jet-buffer addressing
and slot reuse, the one reduction tree for seed, neighbour, merge and close,
the pin counts on every edge, about 480 wires past the keep-out against about
1,540 free tracks, the port and SRAM budgets, the tile's own IR drop, and the
scan chain lengths.

Event number ECO (release 1.1)
==============================

Release 1.1 adds the event's number to bits 51:44 of the jet lane as a functional ECO
on release 1.0's top. Before its RTL was written, the change and its planned design (a
numbering unit in the jet merge that counts accepted loads and early ends delayed to the
same cycle, and pin registers for the new bits) went to one more reviewer with no part in
it, with the requirements and the plan. The reviewer counted the cycles in the RTL and ran
short simulations of every case below, and found no fault in the design. EN-7 to EN-9 are
gaps in the statement of the change and in the plan, and were closed in the interface and
the ECO stage. The numbers test of the top bench (``+test=numbers``) covers each case.

.. list-table::
   :header-rows: 1
   :widths: 9 38 7 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EN-1
     - Early events between accepted ones, back to back, and one cycle after and one cycle
       before an accepted end (one-word events on all lanes). The bursts must carry
       0, 3, 5 and 7 for accepted ends at 0, +144, +287 and +431 with early ends between.
     - none
     - The early pulse is delayed five more cycles, so it counts in the cycle in which an
       accepted end at the same time would load.
     - numbers test: gaps of one and of seven
   * - EN-2
     - A core reset in the cycle of an event's end, and from two edges before an end to its
       load. The event is lost with no burst, and the next event is numbered 0.
     - none
     - none needed
     - numbers test: reset across an end
   * - EN-3
     - A core reset in mid-burst, at every beat. The burst is cut after 1 to 15 beats, every
       beat sent keeps its number, and the next event is 0.
     - none
     - none needed
     - numbers test: reset 147, 149, 156 and 163 cycles after an end
   * - EN-4
     - The wrap from 255 to 0 over more than 300 events without a reset.
     - none
     - none needed
     - numbers test: wrap through accepted and early events
   * - EN-5
     - A configuration take and a ring reset during a burst. The number must not change.
     - none
     - none needed
     - numbers test: take and ring reset in a burst
   * - EN-6
     - The next event's load comes one cycle after this event's merge start, so the held
       number must move to the burst register first. At S = 16 the margin is exactly one
       cycle, as for the existing phase counter.
     - none
     - The number is held at the load and again at the merge start (exact cycles in the
       interface).
     - numbers test: an accepted end exactly one interval after the last
   * - EN-7
     - The change said "0 being the first event that ends after a core reset", which is
       open for an event whose last word comes in the edges after the pin falls but before
       the core sees the reset. That event is lost without a number.
     - low
     - The interface names the first event that numbering restarts with and the edges of
       the reset that lose an event.
     - numbers test: reset across an end
   * - EN-8
     - A core reset is not visible in the number: a reset after burst 254 that loses event
       255, followed by event 0, looks like an early 255.
     - low
     - The interface says so, and that the six builders' numbers agree only when they are
       reset together.
     - interface, section on the event number
   * - EN-9
     - The plan named no scan chain for the 37 new flops, and one chain of 1,727 flops
       comes out inverted, which the chain table must show.
     - low
     - The ECO stage stitches the new flops into one top segment after placement, and the
       chain table follows the traced netlist.
     - scan shift check on the ECO's netlist, integration notes' chain table
   * - EN-10
     - Output timing of the new bits and the skew of the port registers (a check, no fault).
     - none
     - none needed
     - ECO sign-off: slack and clocks (run record of top-number2)
   * - EN-11
     - The early pulse crosses the die to the merge in one cycle (a check, no fault).
     - none
     - The delay stages are placed along the spine by the ECO stage.
     - ECO sign-off: slack
   * - EN-12
     - The new registers without reset and the lane's bits after a reset, in four-state
       simulation.
     - none
     - none needed
     - four-state reset check on the patched RTL, netlist and ECO layout
   * - EN-13
     - The first event after a reset takes 0.
     - none
     - none needed
     - numbers test: start-up event
   * - EN-14
     - The interval (144) and the latency (167, every event) with the new bits.
     - none
     - none needed
     - sustained run (bench figures)

1.2 GHz grade (release 1.2)
===========================

Release 1.2 builds both levels again at 833 ps as a drop-in for release 1.1. The grade
went to one more reviewer with no part in it, with the requirements, the plan and release
1.1's setup gap at 833 ps by path class (run record "1.2 GHz grade", section Gap). A first
trial layout of the tile at 833 ps ran while the review was under way, and its result was
not given to the reviewer. The reviewer looked for what the grade breaks between the
parts and recomputed the budgets. G-1 asked for an RTL change, which the grade's own
layouts showed to be unneeded, and no RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 9 38 7 28 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - At 833 ps every stage of the tile's loop has failing ends in release 1.1's layout,
       from -16.5 ps (axis to differences) to -82.7 ps (the axis update's product), 467 ps
       over the seven worst ends of an iteration. No stage has slack to give, and by the
       reports' 18% an SLVT swap of every cell of the worst tree path (``first_key_q`` to
       ``middle_key_q``) still leaves it 19 ps short.
     - high
     - No RTL change. The grade is synthesised for 833 ps, which maps the loop's cones
       anew with SLVT cells where they need them, not by swapping release 1.1's cells.
       The tile's sign-off then reads +27.0 ps of setup at SS with 15.6% SLVT cells and a
       merge iteration of 7 cycles, so the estimate for swaps alone does not bind.
     - tile sign-off of run tile-g2 (slack), tile floorplan check (SLVT share), tile
       testbench (merge iteration)
   * - G-2
     - The top's +2.4 ps at 833 ps is on sign-off's extraction of release 1.1, with a tile
       view written at 943 ps. The feeder's write into bank 3 (+11.6 ps) ends on a memory
       with a typical view alone, whose 50 ps setup would miss by 4.6 ps if scaled to SS by
       the clock tree's SS to TT ratio of 1.32.
     - medium
     - The top is built afresh at 833 ps on the grade's tile views and repaired on the
       flow's own extraction. The memories keep the specification's 10% derate for a
       typical-only view, and the memory paths are listed by class in the record, with
       their slack at sign-off.
     - top sign-off of run top-g3 (slack), the grade's gap table on that run (bank writes
       +47.8 ps)
   * - G-3
     - Both constraint files take 943 ps when ``JET_PERIOD`` is not set, so a grade step
       that forgot it would time the tile at +27.3 ps and bound the crossings to 943 ps
       with no message. The interface gives cycle counts at 943 ps (a core reset of 60 ns
       is 64 cycles there but 73 at 833 ps).
     - medium
     - The default stays, because releases 1.0 and 1.1 rebuild from their own targets and
       configurations, which set no period. ``GRADE=1g2`` exports 833 ps to every step,
       the grade's flow settings set it again, and both grade configurations set it in
       every mode, where sign-off's sdc check fails any period but the locked 0.833 ns.
       Flat timing reads the period back and fails at any other, and the interface gives
       the reset and take in cycles at both periods.
     - sign-off sdc check of both grade configurations, flat timing's period check,
       interface (section Resets)


The review found the following to hold by its own arithmetic: hold at FF, which does not
depend on the period, provided that hold is repaired again after the SLVT cells go in and
flat timing runs on the final pair of layouts; the ring and core crossings at 833 ps; the
tile's 55% split (458.2 ps outside, 374.9 ps inside), since every tile port is registered
at its pin; the lane inputs (406 ps from pin to register after the insertion's 5% OCV) and
the jet lane; and the static drop, which grows with the logic's power by 1200 / 1060 to
about 0.25% in the tile and 1.1% at the top.

Release 1.3: spare cells and truncation flags
=============================================

Release 1.3 adds spare cells to both levels of the 1.2 GHz grade and then makes the
truncation flags a metal-only change on the base's routed top. A reviewer who had no part
in either was given the requirements, the specification's spare plan and the flags'
design, and looked for what breaks between the parts. The review came after the base's
first two layout runs (top with 39 and 51 groups), which only tried the insertion script,
and before any layout of the change. The base was then built again with the fixes below
(57 groups at the top, ``ring_clk`` flops in both levels), and everything that follows
was run on that base.

.. list-table::
   :header-rows: 1
   :widths: 7 40 7 27 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TF-1
     - ``jets_seen`` is set while the status block's ``dropped_q`` is not zero, and the
       documents did not say whether that is the count of pulses in a cycle or the
       jets-dropped counter. Read as the counter, which only a core reset clears, every
       burst after the first dropped jet carries bit 53.
     - high
     - The specification names ``dropped_q`` as the registered count of the cycle's
       ``jet_overflow`` pulses (0 to 8, 4 bits) and ``region_overflow_inc`` as the
       cycle's sum of dropped candidates (6 bits). Neither counter is tapped.
     - top testbench: every beat's bits 53:52 against the model, in the workload that
       drops core jets in every sixth event and in the numbers run's minimum-interval
       case (flags 01, 00, 11, 00, 10, 01, 11, 00)
   * - TF-2
     - The operation text put the early end's clear of ``region_seen`` one cycle later
       than the cases at the limits. An early event that ends one cycle before an
       accepted one of one cycle would then leave its bit 52 on the accepted burst.
     - medium
     - ``early_end`` is high in the same cycle as ``load_start`` would be for that end,
       and ``early_delay[3]`` one cycle earlier. The specification states the window.
     - top testbench, numbers run: an early event that ends 143 cycles after an accepted
       end, followed in the next cycle by a one-cycle accepted event whose burst carries
       no flag (seen failing with the early clear removed)
   * - TF-3
     - The flags' section gave no ceilings for the metal-only change, and the event
       number's precedent removes the port tie cells, which would change the base layers.
     - medium
     - The change's ceilings are derived in the specification (section Truncation flags
       ECO): no cell added, removed, moved or resized, the ties of bits 52 and 53 kept,
       and a ceiling on rerouted nets from the change's own count.
     - sign-off of the metal-only change, frozen check with base_layers and goals
   * - TF-4
     - "Hold while ``jet_tvalid`` is high" would keep the flags one cycle after the last
       beat, with ``jet_tvalid`` low, so ``jet_tdata`` would not be zero between bursts.
     - medium
     - The lane flags follow the same rule as ``lane_number``: loaded on every live beat
       and zero otherwise, stated as such.
     - top testbench: ``jet_tdata`` zero whenever ``jet_tvalid`` is low, checked in every
       cycle between bursts
   * - TF-5
     - Only the register count was given, so whether the spares near each end can carry
       the logic could not be checked.
     - low
     - The change's record lists the mapped cells by type and the spares used by group.
     - metal-only change record
   * - TF-6
     - The clusters' places came from release 1.2's top-g3, not from the base, which is
       placed anew around the spares.
     - low
     - The change takes the places of the tapped registers and the spares from the
       base's own layout.
     - metal-only change record
   * - TF-7
     - The flags keep one cycle of margin at the minimum interval, so two more pipeline
       stages after the load would flag the wrong event.
     - low
     - The specification says that a stage added after the load needs a burst register
       for the flags.
     - top testbench, numbers run: eight events at the minimum interval, each burst's
       flags its own (seen failing with the flags loaded on every beat)
   * - TF-8
     - Neither the name map from the patch's registers to spare instances nor the
       handling of don't-touch on the used spares was stated.
     - low
     - The change's stage writes the map, and sign-off's equivalence compares the
       rewired netlist with the patched RTL's synthesis.
     - sign-off of the metal-only change, equiv and rtl
   * - SP-1
     - The scan flop has only QN, so "a flop with a load enable is built the same way"
       with AO22 gives a flop that toggles while the enable is low.
     - medium
     - The plan gives the recipe with the second inversion and the number of enable flops
       a group can make, and the idle spare's output (QN high).
     - specification, section Spare cells; gate-level runs of the change in sign-off
   * - SP-2
     - Every spare flop was on ``clk``, so no ring-side fix could be made, and the ring
       node in the south channel was about 53 um from the nearest group.
     - medium
     - One flop of each tile group and both flops of the top's groups in the south
       channels and the south strip are on ``ring_clk`` and in the ring chain, and 12
       groups stand in the channels and the south strip.
     - base floorplan and scan checks (17 chains), spare list of the base
   * - SP-3
     - The east end, where the merge and the jet lane lie, had 6 groups, far too few for
       a change of the event number's size.
     - medium
     - Seven more groups at the east end, and the plan states the size of change it
       serves.
     - spare list of the base (groups within 50 um of every logic cell)
   * - SP-4
     - The grid's origin was not given, so the spread at the spine's ends and east of the
       jet buffer could not be judged.
     - low
     - The plan gives the origin, and the base's record gives the distance from every
       placed logic cell to the nearest group.
     - spare list of the base
   * - SP-5
     - The interface's scan chain table is release 1.2's, and the spares change the
       chains' lengths and inversions.
     - low
     - The scan shift check traces the chains from the netlist, and the integration
       notes give release 1.3's chain lengths.
     - scan shift check on the base and on the metal-only change
   * - SP-6
     - Each low tie drives 38 don't-touch pins, and no fan-out limit was stated for it.
     - low
     - The ties are held to the cells' and constraints' limits like every other net.
     - sign-off electrical check of both base levels
   * - SP-7
     - The base keeps release 1.2's keep-out, which came from release 1.2's own power map,
       although the base is placed anew.
     - low
     - The base's own map, from three placements without the keep-out, puts the hottest
       clear window at x 47.5 to 72.5 um in two of them and 5 um east in the third, where
       the keep-out's window trails by 3.0%. The keep-out stays.
     - run record "Power map of the release 1.3 base"

The 18-slot derivative (release 2.0)
====================================

The derivative's plan was given with the requirements and the specification of the 16-slot
design to a reviewer who had no part in it, who looked for all three classes of fault. Both
findings were checked against the specification's schedule and the release 1.x RTL, and the
plan was changed before the derivative's RTL was written. At S = 18 with no added stage, the
release 1.x back end still starts each merge on time and reads every jet, so what fails
there is the number and the flags. Each further stage then breaks the timer, the valid map or
the slot, as D-2 gives.

.. list-table::
   :header-rows: 1
   :widths: 7 40 7 27 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - Events 158 cycles apart at S = 18. Event n's merge starts at 8S + 21 = 165, one
       cycle after event n + 1's load at 7S + 38 = 164. The load reloads the event
       number's load register and ``region_load`` and clears ``jets_seen`` before the
       merge start copies them, so event n's burst carries event n + 1's number and bit
       52 and loses its own bit 53. At S = 16 the merge starts one cycle before the next
       load, which is why release 1.x works.
     - high
     - Every event-scoped register of the back end (valid maps, event number, both flags)
       is held for each of the four jet-buffer slots, two event timers taken in turn by
       the slot's low bit time each event's write switch, read close and merge start, and
       no load clears, overwrites or restarts another event's state (Tolentino-JET
       specification, section The 18-slot derivative).
     - top testbench at S = 18: ``test=workload``, the sustained run at 158 cycles, and
       ``test=pairs``, pairs at the minimum interval in which only the first event has
       region drops, tile drops and jets in its last iteration, checking the number, the
       flags and every jet of both bursts
   * - D-2
     - The plan let timing closure spend spare latency cycles on spine stages. With the
       release 1.x back end at S = 18, one stage between a tile's jet port and the jet
       memory moves the merge start past the restart of the shared phase counter by the
       next load, so no burst is ever sent. Three stages let that load clear the valid
       map on the edge that marks event n's last jet, and four write it under event
       n + 1's slot. The release 1.x scheme allows k <= 18 - S stages, none at S = 18.
     - medium
     - Stages between a tile's jet port and the last jet-buffer read are allowed only with
       the per-slot state of D-1. The specification derives the bound: the write switch at
       W = S + 17 (the earliest jet of the tile nearest the memory) gives k <= 36, one
       below the latency's 37. A stage before the load moves every accepted event alike,
       and R3-1 gives what it needs for early events.
     - the same runs of the top testbench at S = 18, also on the gate-level netlist in
       ``jet_builder_s18``'s sign-off; the schedule table of the Tolentino-JET
       specification, section The 18-slot derivative
   * - R3-1
     - The specification said that a stage before the load moves every event alike and costs
       only latency, which does not hold for an early event, whose end is timed from framing.
       With two stages added to the broadcast bus, event n ends at cycle 0 and drops the
       19th word of region 2. The drop is counted in ``region_overflow_inc`` at 7 (5 + 2)
       and set in ``region_seen`` at 8, and the load at 8 copies it into the region flag
       at 9. An early event that ends at cycle 1 still clears ``region_seen`` at
       e + 7 = 8 (``early_delay[3]`` through ``early_end_inverted`` in release 1.3), and
       the clear wins over the set, so event n's burst carries bit 52 = 0 although its
       list dropped a candidate. The early end also counts at e + 6 = 7, before event n's
       load at 8, so event n takes the early event's number plus one.
     - medium
     - Any stage between framing and the load is matched on the early-end path, the
       numbering unit's early-delay chain that also times the clear of ``region_seen``, so
       that an early end still marks in the same cycle after its end as ``load_start``
       marks an accepted end. A stage between the queue's overflow count and the load also
       delays ``region_overflow_inc``. The derivative has no such stage (Tolentino-JET
       specification, section The 18-slot derivative, Stages in the back end).
     - the specification's rule; top testbench at S = 18, ``test=early_end`` (early ends
       between the events of a pair, every burst's number and flags checked) and
       ``test=numbers``, on the present schedule. A stage added later comes with its
       matched delay and passes the same runs.
   * - R3-2
     - The section said that every port keeps its width and also that the slot index grows
       from 4 to 5 bits. Read together, ``jet_tile``'s ``list_slot`` would carry a 4-bit
       beat index, and beats 16 and 17 of a region with 18 candidates would land in slots
       0 and 1.
     - medium
     - No design change. ``list_slot`` is ``SLOT_W`` = 5 bits wide in release 1.x already
       (Tolentino-JET interface, section Tile ports, beat index 0 to S - 1) and carries
       beats 0 to 15 there and 0 to 17 in the derivative, so no port changes width. The
       specification now says so and names the tile's internal slot index, 4 bits at
       S = 16, as what grows.
     - top testbench at S = 18, ``test=limits`` (regions with exactly 18, 19 and 36
       candidates, beats 16 and 17 in slots 16 and 17); the tile testbench's directed case
       with 18 candidates
   * - R3-3
     - The derivative was to be implemented against every target of section Targets, whose
       table caps the die area at release 1.x's frozen outlines (tile 3,123 um2, top
       54,868 um2) and the cells at 22,000 and 66,000. The derivative's own estimate of a
       tile core of about 3,580 um2 and a die of 346 x 173 = 59,858 um2 is over both areas.
     - medium
     - The derivative's section gives its own targets: 943 ps, cell ceilings of 24,000
       (tile) and 70,000 (top's own), ``bench_slots`` exactly 18, an interval of at most
       159 and at most 7S + 32, a latency of at most 7S + 94 and the same for every event,
       a merge iteration of at most 7 cycles, IR drop shares of 0.5% and 2.5%, and
       1.6 mW per ``fakeregfile_128x64`` (10 x 1.6 = 16.0 mW). Every other target of
       section Targets holds unchanged. The die area is not taken from release 1.x and
       joins as a goal on ``die_area_um2`` once the first full pass has fixed the outline.
     - the derivative's locked limits (``jet_tile_s18`` and ``jet_builder_s18``), which
       sign-off reads
   * - R3-4
     - The write queue's columns of 8 (32 entries) serve no case. The four columns,
       written and drained in one round-robin order, work as one ring, and the worst
       stream's 27 contiguous entries put at most ceil(27 / 4) = 7 words in any column.
       With an early event between n and n + 1 the queue peaks at 27 at the early end and
       lower after it. Columns of 7 hold the worst stream, and columns of 8 add
       4 x 36 bits x 8 queues = 1,152 entry flops with their clock gates and scan load for
       nothing.
     - low
     - R = ceil((2S - 2 ceil(S / 4) + 1) / 4), which is 7 at S = 16 and at S = 18, for 28
       entries a queue, one more than the peak. The plan's columns of 8 are corrected by
       this. The top then gains about 250 flops instead of about 1,400, which the trial
       synthesis will count, and its scan segments stay near release 1.x's 782 and 783
       flops plus about 16.
     - top testbench at S = 18, ``test=back_to_back`` and ``test=limits`` (the worst
       back-to-back stream of 18 words of one region and then 18 of the next, with no false
       overflow); mutants of the queue's depth

The derivative's specification then went to one more reviewer with no part in its design,
before the derivative's first layout run. The reviewer was given the requirements, the plan
and the specification and worked cases through the schedule at S = 18. The four findings,
R3-1 to R3-4 above, were checked, and the specification was changed for each.

By the reviewer's own arithmetic these held: the interval of 158 and the latency of 183,
every row of the schedule at S = 18, and a tile busy 148 of 158 cycles; the earliest jet
write at edge 42 and W = S + 17 as the latest write switch that the rule allows; two events
in the back end at the minimum interval, stepped edge by edge, with no load touching the
other event's valid maps, number, flags, read slot, write slot or timer; every tile closing
two jets in its last iteration; the five bounds on added stages, which give k <= 36 and are
tight at 36; the timers' 8 bits; the bank address with 72 of 128 words and every word read
after its write; regions with 18, 19 and 36 candidates; the select tree's five levels; the
core reset in mid-event; and the floorplan's arithmetic. The reviewer did not work the
configuration take or the ring reset against the derivative, nor the timing of the tree's
extra level, the IR drop or the spine's congestion, which the documents give no figures
for.
