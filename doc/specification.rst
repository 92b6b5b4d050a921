===========================
Tolentino-JET specification
===========================

Tolentino-JET builds the jets of one collider event every 7S + 32 cycles (S
candidate slots per region, 16 here) at 1.06 GHz on ASAP7. Four candidate lanes
enter on the west edge. A feeder drops pile-up tracks and sorts every candidate
into eight overlapping regions, a broadcast bus along the central spine fills
eight region list banks, and eight clustering tiles, one for each region, each
build up to eight jets from their region's list. The jets are collected into a
jet buffer of two memories, and a merge sends the 16 highest-pT jets of the
event out on the east edge at a fixed number of cycles after its last word. A
register ring on its own clock carries the configuration to the feeder and the
tiles. The tile is hardened once as the partition ``jet_tile`` and placed eight
times, in a north and a south row on either side of the spine, and the top
level ``jet_builder`` holds everything else, 117,636 cells synthesised in all. What
is seen at the ports and registers is given in the Tolentino-JET interface.

Targets
=======

These are the specification's limits. The sign-off limits of both levels hold
the same figures. Release 2.0 has targets of its own (section The 18-slot
derivative).

=================================  ==============================================
item                               target
=================================  ==============================================
core clock                         943 ps (1.06 GHz) at SS, 0.63 V, 100 C, 5% OCV;
                                   hold met at FF as well
clock uncertainty                  28 ps setup, 8 ps hold
ring clock                         20 ns, asynchronous to the core clock
scan shift                         10 ns on both clocks
lane and vertex inputs             380 ps input delay
jet lane                           470 ps output delay
ring ports                         9 ns input and output delay
merge iteration                    at most 7 cycles
event interval                     7S + 32 cycles (144), at most 159
latency                            at most 7S + 94 cycles (206), the same for
                                   every event
slots S                            12 to 18 accepted; 16 planned
outline                            about twice as wide as tall
tile utilization                   58% at the start
channels between tiles             at most 12 um wide
keep-out                           25 x 25 um in the spine, west of centre
routing layers                     tile M1 to M6, top M1 to M7; M8 and M9 power
Vt mix                             SLVT at most 28% of cells at each level
static IR drop                     at most 3% a rail: 0.5% tile, 2.5% top
SRAM power for IR                  1.2 mW per 64x64, 1.6 mW per 128x64
cells                              at most twice the counts synthesised at RTL
                                   freeze: tile 22,000, top 66,000 of its own
die area                           at most the frozen outlines: tile 3,123 um2,
                                   top 54,868 um2
=================================  ==============================================

Units
=====

=====================  ============  ==============================================
unit                   level         job
=====================  ============  ==============================================
lane input             top, west     registers the four lanes and the vertex word
                                     at the pins and frames events
feeder                 top, west     z-window filter, pT threshold and an 8-bit
                                     region mask from the eight extended boxes
broadcast bus          top, spine    carries the four filtered lanes east along
                                     the spine in two stages
write queue (x8)       top, spine    keeps the first S words of its region for each
                                     event and writes one a cycle into its bank
region list bank (x8)  top, spine    one 64x64 1R1W memory holding four events
bank reader (x8)       top, spine    sends S beats to its tile at a fixed cycle
                                     after the event's end
clustering tile (x8)   partition     loads S candidates into flops and builds up
                                     to eight core jets
jet collection (x2)    top, spine    one chain per tile row into its jet memory
jet buffer (x2)        top, east     one 128x64 1R1W memory per row, with a valid
                                     map and a reader into a sorted list
jet merge              top, east     merges the two sorted lists onto the jet lane,
                                     16 beats an event
ring and take          both          register ring, configuration take, status
                                     counters, reset synchronisers
=====================  ============  ==============================================

In the RTL, ``jet_builder`` holds ``jet_feed`` (lane input to bank readers),
``jet_merge`` (collection, jet buffer and merge), ``jet_config`` (ring node,
take, status and resets) and the tiles ``u_tile0`` to ``u_tile7``. The package
``jet_pkg`` holds ``SLOTS``, the word formats, the configuration sets with their
defaults and the weight table.

``SLOTS`` may be 12 to 18 by the requirements, but a bank holds four events in
64 words, so S is at most 16 here. The jet buffer holds 8 tiles x 8 jets x 4
events = 256 words, which fills the two 128-word memories whatever S is.

The synthesis at RTL freeze (S = 16) sets the sizes: 10,573 cells a tile (1,963
of them flops) and 33,098 of the top's own, 117,636 synthesised in all. Most of the
top's own logic is the write queues' 8,064 entry flops. The requirements estimated
about 22,000 a tile and 192,000 in all. We stay below that because ``SLOTS`` = 16 is
the most that a bank of four events in 64 words allows, and no logic is added to
reach a size. The cell ceilings are twice the frozen counts. The placed and routed
totals, with the tree, hold and repair buffers, are given in the Tolentino-JET
integration notes.

Data flow
=========

A candidate takes the following path. The lane pin register captures it, and
the framing logic decides which event it belongs to or drops it. The feeder
tests it against the vertex, the z window and the pT threshold, and compares
its eta and phi with the eight extended boxes, giving an 8-bit region mask. The
four lanes then travel east along the spine on the broadcast bus, each lane as
its 36-bit list word and its 8-bit mask, with two bits that mark an event's end
and its acceptance (178 wires in all). Write queue k takes the words whose mask
bit k is set, keeps the first S of each event in arrival order (lane 0 first
within a cycle) and writes them one a cycle into bank k at the event's slot.
After the event has ended, bank reader k sends the S words to tile k, one beat
a cycle, at the same cycle for all eight tiles. Each tile clusters its list in
S iterations and sends its core jets as they close. The north tiles' jets run
along one collection chain into the north jet memory and the south tiles' into
the south one. Each memory's reader moves the jets into a sorted list as they
are written, and at a fixed cycle the merge takes the two lists onto the jet
lane.

Clustering
==========

The tile's function is stated here exactly, and the reference model follows
it step by step.

The input is the event's list of candidates c[0] to c[n-1] (n at most S, slot i
being beat i), each with pt, eta and phi. The active set gives R2 (17 bits
unsigned) and the core box eta_lo, eta_hi, phi_lo and phi_hi (10 bits
signed). The state is U, the set of unclustered candidates (all n at the
start), and at most one open jet J with axis (eta_a, phi_a), pT sum P and count
N. No jet is open at the start.

While U is not empty, the tile repeats:

1. If J is open, for each i in U it forms d_eta = sat(eta_i - eta_a) and
   d_phi = sat(phi_i - phi_a), where sat clamps the 11-bit signed difference
   to [-255, 255], and D_i = d_eta^2 + d_phi^2 (17 bits). Candidate i is
   inside when D_i <= R2. If some candidate is inside, k is the inside one with
   the smallest D_i, ties going to the lower slot, and k is merged into J.
2. Otherwise (no jet open, or none inside), J is closed if it is open. Then k
   is the candidate in U with the largest pt, ties going to the lower slot,
   and k seeds a new open jet with axis (eta_k, phi_k), P = pt_k and N = 1.
3. k is removed from U.

After the last iteration an open J is closed.

A merge of k into J works as follows. With lead(x) the index of the highest
set bit of x (0 to 15), a = lead(pt_k), b = lead(P) and w = W[a][b], for each
coordinate x of eta and phi the tile forms d = sat(x_k - x_a) as in step 1 and
step = (w * d + 128) >>> 8 in two's complement, and moves x_a to x_a + step.
This rounds w * d / 256 to the nearest integer with ties upward. Then P =
min(65535, P + pt_k) and N = N + 1. The weight and the lead use P from before
the add. The step never carries the axis past the candidate, so the axis stays
in the 10-bit range.

The weight table has 256 entries of 8 bits, indexed {a, b}:
q = floor(2^(a+9) / (2^a + 2^b)) and W[a][b] = min(255, (q + 1) >> 1). It gives
about 256 pt_k / (pt_k + P), for example W[a][a] = 128, W[5][4] = 171,
W[4][5] = 85, W[15][0] = 255 and W[0][15] = 0. The RTL builds it with a
constant function, and the model computes it on its own.

A closed jet (P, eta_a, phi_a, N, tile number) is a core jet when
eta_lo <= eta_a <= eta_hi and phi_lo <= phi_a <= phi_hi (signed). The first
eight core jets of an event in closing order leave the tile with jet index 0
to 7. Each later core jet is dropped and pulses ``jet_overflow``, and jets
outside the core box are dropped without a count.

Distance is always taken from the open jet's current axis, which moves with
every merge, and never from its seed. Nothing carries over from one event to
the next, because the first iteration always seeds.

Example. Tile 2 (core eta 0 to 255, phi 0 to 511) with R2 = 400 gets three
candidates at phi 100: slot 0 with pt 40 at eta 100, slot 1 with pt 40 at eta
112, and slot 2 with pt 20 at eta 84. The first iteration seeds on slot 0 (the
tie in pt goes to the lower slot). In the second, D is 144 for slot 1 and 256
for slot 2, so slot 1 merges with W[5][5] = 128, the eta step is
(128 * 12 + 128) >>> 8 = 6, and the axis moves to (106, 100) with P = 80. In
the third, slot 2 lies at D = 22^2 = 484 from the moved axis, which is outside,
so the jet (80, 106, 100, N = 2) closes and slot 2 seeds. The last jet (20, 84,
100, N = 1) closes after the third iteration. Measured from the seed, slot 2
would have been inside and merged.

The tile loop
-------------

The tile holds S candidate slots and S distance units, and every iteration has
seven stages. Stage 1 broadcasts the open jet's axis and forms each free
candidate's saturated differences, stage 2 its D, and stage 3 its key and the
first level of the reduction tree. A free candidate inside R ranks above every
other by its complemented distance, and any other free candidate ranks by its
pt, so one maximum tree over the keys finds either the nearest neighbour inside
R or the next seed, ties going to the lower slot. Stage 4 holds the tree's
middle levels, stage 5 its last level and the weight lookup, stage 6 the step
(or the jump to the seed) and the new pT sum, and stage 7 the new axis. A seed
closes the open jet in stage 7. The tile always runs S iterations, so its
schedule is fixed, and the iterations with U empty do nothing. The last
iteration closes the remaining jet in stage 7 too, or one cycle later when it
seeded, so a tile can close two jets in its last iteration. The core-box test
and the jet output registers follow, and each kept jet leaves the tile as it
closes, at most one a cycle.

Feeder and regions
==================

A word is kept when pt is not 0, pt >= ``pt_threshold``, and either charged is
0 or the magnitude of z0 - v is at most ``z_window``, with v the current vertex
and the difference taken in 11 bits signed. Its region mask bit k is set when
it is kept and its eta and phi lie inside region k's extended box (inclusive,
signed). A kept word in no box is dropped. With the default boxes (Tolentino-
JET interface, section Default boxes) each extended box reaches 64 LSB into its
neighbours, so a word near a corner reaches up to four regions, while the
tiles' core boxes tile the sector without overlap, so every jet axis lies in at
most one tile's core.

The vertex is the pending vertex made current at the event's first word, as
the interface states. The feeder runs on its active set, which changes only
while no event is open (see Configuration take).

Write queues and banks
======================

Each region has a write queue beside its bank. A queue takes up to four words a
cycle off the bus and writes one a cycle into the bank. It is built as four
columns of single-write entries, written round-robin, so that no entry needs a
4:1 input mux, and it is drained in the same round-robin order.

The depth follows from the worst burst. Events end at least 7S + 32 cycles
apart and a region stores at most S words of each, so in any window shorter
than the interval a queue receives at most 2S words, and at most four a cycle.
The worst case is the last S words of event n in its last S/4 cycles followed
at once by the first S of event n + 1. A word is drained at the earliest in
the cycle after it is written, so after t cycles of such a burst the queue
holds 4t - (t - 1) words, which peaks at 3S/2 + 1 (25) at t = S/2. Round-robin
writing can put one word more than a quarter of that into one column, so each
column has 3S/8 + 1 entries (7) and the queue 3S/2 + 4 (28). A 24-entry queue
would lose a candidate in exactly this stream and count a false overflow.

A queue counts the kept words of its region in each event. The first S are
stored, and each later one is dropped and counts one region overflow. At an
early end the queue moves its write pointer back to the position of the early
event's first word, or to the read pointer if the drain has already passed it,
so the early event's words that it still holds are discarded. Words of that
event already drained into the bank lie in the slot that the next event takes,
where that event's own words overwrite them or they lie beyond its word count,
so they never reach a tile.

Bank k is a 64x64 1R1W memory at address {slot[1:0], index[3:0]}. The slot is
the number of accepted events since the core reset, mod 4, and the index is the
word's arrival order in its region's list for that event (0 to S - 1). A slot
is in use from its event's first word until its last read at cycle S + 5, which
is less than two intervals, and it comes round again only after four accepted
events. The bank stores the 36-bit list word with the upper bits zero.

Bank reader k sends beats 0 to S - 1 to tile k in consecutive cycles, the same
cycles for every tile, with ``list_start`` on beat 0 and ``list_slot`` equal to
the beat index. Beats below the event's word count carry ``list_valid``, and
the reader does not read the beats beyond it. The list data comes straight from
the bank's output register, which holds the last word read on those beats. The
reads trail the writes. All of an event's words reach the queue by cycle 4, at
most four a cycle, and the queue drains one word a cycle, so word i is in the
bank by cycle 5 + i even when word 0 is among the last to arrive. The reader
reads it at cycle 6 + i, at least one cycle later, and never on the edge that
writes it.

Jet buffer and merge
====================

The tiles' jet ports are registered once on the top side. Each row has a
collection chain from west to east with one stage per tile. A jet that finds
the chain busy with a jet from further upstream waits in its tile's input
register, because the chain registers cannot stall. That entry is enough,
because a tile sends at most one jet an iteration except for the two of its
last iteration. The chain ends at the row's jet memory and writes one jet a
cycle. When all four tiles of a row close two jets in their last iteration,
the last of these eight writes lands 8 cycles after the tiles' last jet
leaves.

Each jet memory is a 128x64 1R1W memory at address {slot[1:0], tile[1:0],
jet index[2:0]}, with tile the tile's number within its row. The slot counts
the loads since the core reset, mod 4. A 32-bit valid map in flops marks the
words the current event has written, and the load of an event clears it, so
stale memory contents are never read. While reads are open the reader reads the
lowest marked word, one a cycle, and clears its mark, so every word is read at
least one cycle after its write and never on the edge that writes it. Each
read jet goes into the row's sorted list.

A sorted list holds 16 entries packed from entry 0, in order of pT sum, highest
first. A new jet goes in ahead of the first entry that it beats or that is
empty, the entries below move down by one, and the last falls out. An equal
pT sum goes to the lower tile, and two jets of one tile with equal pT sums keep
their order of arrival, which is their jet-index order.

At a fixed cycle after the load, when every jet of the event has been written
and read, the reads close and the merge sends exactly 16 beats. Each beat takes
the higher of the two list heads and pops that list, the north head winning an
equal pT sum because the north row holds the lower tile numbers, and a beat
with both lists empty is an all-zero word. The last beat clears both lists and
opens the reads again. The beats pass through the jet lane's pin registers,
which are zero between bursts.

Event schedule
==============

Cycle 0 is the rising edge at which the lane pin registers capture the event's
last word, and cycle n is the n-th edge after it. A step done at cycle n has
its result in registers loaded at that edge. The schedule is the same for every
accepted event and never depends on the data.

==================================================  =======  ========  =====
step                                                cycles   done at   S=16
==================================================  =======  ========  =====
framing, filter and region mask                     1        1         1
broadcast bus, two stages                           2        3         3
write queue                                         1        4         4
bank read, beat 0 at the tiles                      2        6         6
tile: S beats, S iterations, last jet at its port   8S + 4   8S + 10   138
collection: last jet written into its memory        8        8S + 18   146
last read, jet in its sorted list, first beat       4        8S + 22   150
16 beats, the 16th in the jet pin registers         16       8S + 38   166
==================================================  =======  ========  =====

Cycle 6 is the load, in which beat 0 is at every tile's list ports
(``load_start`` inside the top). The jet pin registers capture the 16th beat at
cycle 8S + 38, and the latency as the interface defines it is one more,
L = 8S + 39 = 167 cycles.

Interval. Six builders share the 40 MHz crossings, so each must take an event
every 6 x 1060 / 40 = 159 cycles, and the requirements set the interval to
7S + 32, which is 144 at S = 16 and at most 159 for S up to 18. A tile is
busy for 8S + 4 cycles from its start beat (S beats, 7S cycles of iterations
and 4 for the last close and the output registers), which leaves 28 - S cycles
(12) before the next start beat can come. Because loads keep a fixed offset
from event ends, accepted ends 7S + 32 apart give start beats 7S + 32 apart.
The merge pops its last beat from the lists 8S + 31 = 159 cycles after a load,
15 cycles after the next load can come, while that event's first jet cannot
close before its second iteration ends, about S + 15 cycles after its load.

Latency budget. The budget is 7S + 94 = 206 cycles. The plan gave the front
end up to 10 cycles to the load, the tile 8S + 4 and the back end up to 62,
which puts the 16th beat into the pin registers by 8S + 76 = 204 at the
latest. The design takes 6, 8S + 4 and 28, because each jet memory's reader
moves a jet into its sorted list as soon as it is written, so that no batch
read of the buffer is left after the last write. The latency of 167 cycles
leaves 39 of the budget, and those spare cycles are the spine's to spend on
pipeline stages during timing closure. Any stage added must be added for every
event, so the latency stays the same for all.

Floorplan
=========

Outline
-------

The outline follows from the tile. With a tile cell area A (scan flops
counted) at 58% starting utilization, each tile core is A / 0.58. With tile
width w and height h, channels c of at most 12 um, an edge margin m and a
spine height s, the die is W = 4w + 3c + 2m wide and H = 2h + s + 2m tall.
W = 2H then gives w = h + (2s + 2m - 3c) / 4.

For example, A = 3,000 um2, c = 10 um, m = 5 um and s = 70 um give w = h + 30
um and w h = 5,172 um2, so h = 58.5 um and w = 88.5 um, and the die is about
394 x 197 um. The trial synthesis then gave A = 1,660 um2, a tile of 72.3 x
42.4 um with its margins, a spine of 69.9 um and a die of 329.0 x 165.0 um
(1.99 to 1). The tile's floorplan
script sizes the tile core from its cell area as placed, with scan flops
counted, so that w = h + 30 um. The top's outline script takes the tile's size
from its abstract and sets the spine to W/2 - 2h - 2m, at least 60 um, which
with these channels and margins gives s = 70 um and a die twice as wide as
tall. The spine height can be raised later where the congestion map at the
keep-out asks for it.

Placement
---------

===================  ==========================================================
item                 place
===================  ==========================================================
north tiles          ``u_tile0`` to ``u_tile3`` west to east, R0, touching the
                     spine from above, pins on their south edge
south tiles          ``u_tile4`` to ``u_tile7`` west to east, mirrored (MX), so
                     their pins face the spine from below
feeder               west end of the spine, with the lane pin registers beside
                     the lane pins
region bank k        spine edge next to tile k's list pins, R0 with its pins
                     facing west and room on the west side for the queue and
                     hold buffers; north banks a quarter of the tile width
                     from the column's west side, south banks at 0.45 of it
keep-out             25 x 25 um, centred on the spine's height, with its east
                     edge in the middle of the channel east of column 0
                     (x = 57.7 to 82.7 um), with the rows under it cut, a
                     placement blockage and obstructions on M1 to M7; its
                     edges are widened to the global router's grid, because a
                     gcell that it covers in part keeps too few tracks for the
                     wires turning round it
jet buffer           east end of the spine, R0, the north memory on the north
                     side 12 um from the east margin and the south memory on
                     the south side 28 um from it, staggered so that the
                     merge's wires pass between them
merge                between the jet buffer and the east pins, with the jet
                     lane's pin registers
ring node and scan   middle south channel, between ``u_tile5`` and ``u_tile6``,
                     with the south pins within 30 um of it
===================  ==========================================================

A bank is 8.36 x 28 um with its pins on its west edge, and a jet memory 8.36 x
33.6 um. The north and south banks of a column are staggered in x, so that no
x position of the spine has two obstructions. A bank beside the keep-out would
leave 22.5 um on each side of a centred 25 um block in a 70 um spine, less
than a bank's 28 um, so the keep-out shares no x position with a bank, with 1
um to spare. The chip's process and thermal monitor goes where the builder
runs hottest, so the keep-out sits in the hottest 25 um window of the spine
west of the centre that is clear of the banks and of the clock trunk's row.
That window comes from the per-instance power of the sustained workload on a
routed layout without the keep-out. The window lies over the east end of
column 0, where the feeder's filter and broadcast bus stages sit, and reaches
into the channel east of it. Column 0's banks stay at their usual offsets west
of it.

Spine wiring
------------

The spine carries the broadcast bus (about 180 wires), the two jet chains
(about 100 each) and the list buses (40 each, short). About 480 wires pass the
keep-out, where 45 um of the spine's height is left. On M4 (48 nm pitch) and
M6 (64 nm) that is about 1,640 tracks, of which about 1,540 are free of power
straps.

Pins
----

======  ======  ===============================================================
edge    pins    ports
======  ======  ===============================================================
west    277     ``clk``, ``rst_n``, ``lane_*`` (264), ``pv_*`` (11)
east    66      ``jet_*``
south   103     ``ring_clk``, ``ring_rst_n``, ``ring_i_*`` (33), ``ring_o_*``
                (33), ``scan_en``, ``scan_in`` (17), ``scan_out`` (17)
north   0
======  ======  ===============================================================

The west and east pins are spread over the spine's height on M4, next to the
feeder and the merge. On the west edge that is 277 pins in 70 um, about
0.25 um a pin or five M4 tracks. The south pins lie on M5 within 30 um either
side of the middle south channel. The tile has 174 signal and clock pins, all
on its south edge on M5, about 0.5 um apart on its 88 um width.

Layers and power
----------------

Tiles route signals on M1 to M6 and the top on M1 to M7. The tile's grid has
M1 and M2 rails and M5 and M6 straps, and its power pins are M7 straps. The
top has its own M1 and M2 rails and M5, M6 and M7 straps in the spine and
channels, and an M8 and M9 mesh (1.6 um straps at a 6.25 um pitch, the two
rails alternating) over the whole die, which drops onto the tiles' M7 pins. Each
memory has its own strap stack over its M4 supply pins (M5 at a 1.35 um pitch, M6
and M7 at 2.7 um), which carries its current straight up to the mesh's M8 straps
above it. The mesh is fed at the chip's bumps: a 16 um pad a rail every 50 um on
three rows, the VDD and VSS pads 25 um apart, each pad feeding the M9 straps of
its rail under it.

The 3% static IR-drop limit a rail is split 0.5% for the tile (from its M7 pins to
its cells) and 2.5% for the top (from the bumps to the tiles' pins and the top's own
cells), because the two drops add at every tile cell. The tile's own drop is small,
since its M5 to M7 grid carries only its own 1.3 mW over 3,123 um2, and it read 0.22%
in run tile-r2. Its share of 0.5% leaves twice that for a busier workload. The top's
mesh carries the whole die's current from pads 50 um apart on thin M9 straps, so it
takes the rest. The top's analysis takes 1.2 mW for each of the eight banks and 1.6 mW
for each jet memory, 12.8 mW in all.

Clocks
------

``clk`` enters on the west edge and runs on a buffered trunk along the spine,
15 um north of its centre line so that it clears the keep-out, which reaches
12.5 um either side of it. The trunk is a balanced fork: the root by the west
pin drives the middle of the spine, which forks west and east to the centres
of the outer channels, and each of these drives the taps of the two tile
columns beside it. The west fork would stand over the keep-out's north-east
corner, where the wires turning round it crowd, so it is moved 2.6 um east of
the channel's centre. The tree builder builds the register trees below the trunk.
The memories and the tiles take no macro tree of their own. Each of their clock
pins gets a buffer, fed from the point in the register tree where the pin's
arrival, with the tile's internal insertion delay from its timing view, meets
the mean register arrival. ``ring_clk`` enters on the south edge at the ring
node and has its own small tree to the top's ring flops and every tile. The two
clocks are asynchronous, and only the crossings described under Configuration
take join them.

As built (run top-r3), the ``clk`` registers see the clock a mean 371.7 ps after
the pin at SS, 280.7 ps at TT and 229.0 ps at FF, with 33 ps of skew, and the
tiles' own trees add 161.8 ps inside each tile at SS. ``ring_clk`` arrives a
mean 206.4 ps after its pin at SS. Every port budget counts from the mean
register arrival of its clock, so a lane input with 380 ps outside the block
leaves 563 ps from the pin to its register, measured against a clock that
reaches the register 371.7 ps after the pin.

Scan and clock gating
=====================

Scan is full, and no chain mixes clocks. A tile has two ``clk`` chains and one
``ring_clk`` chain. The top has 16 ``clk`` chains, each one tile chain followed
by a segment of 782 or 783 of the top's own flops, and one ``ring_clk`` chain
through every tile and then the top's 924 ring flops, so that every tile's scan
input stays on its scan port as in the RTL. The flow swaps the flops for scan
flops after the floorplan, cuts the segments by location after the first global
placement, and stitches each segment again along the clock tree's leaves once
the tree is built. A link between flops on one leaf meets hold without a
buffer, and the second stitch takes the links that cross leaves from 10,010 to
1,518, which cut the hold buffers to about a third. Both clocks shift at 10 ns.

Clock gates are ICG cells behind the ``jet_clock_gate`` wrapper, with their
test enable on ``scan_en`` so that every gated flop shifts. They gate the
candidate slots, the distance pipeline, the jet registers, the queue entries,
the insertion lists and the jet lane's data register.

Resets
======

Each reset pin goes through a two-flop synchroniser (``jet_sync2``) in its own
domain, so both its fall and its rise act synchronously, and then through a
pipelined synchronous reset tree. One register stage feeds every tile's port
and each of the top's blocks (feeder, merge, counters, take logic), so that
each register can be placed beside the logic it resets. No flop has an
asynchronous reset, because the ASAP7 scan flops have no reset pin. The top's
ring node leaves the ring reset two cycles after the tiles' ring ports, so that
a packet is taken at the entry only when every node behind it runs. The raw
ring reset also goes through its own synchroniser into the ``clk`` domain,
where it holds off the take.

Each reset clears only its own domain. The outcome of each reset alone and of
both, their minimum lengths and the first accepted cycles are given in the
interface (Tolentino-JET interface, section Resets).

Register ring and configuration take
====================================

The ring runs from the ``ring_i`` pin registers through the top's entry stage,
the north tiles west to east, the south tiles east to west, the top's return
stage and the ``ring_o`` pin registers. It keeps order, so every write sent ahead of a commit
has landed when the commit passes a node, and a commit that has come back to
the top has passed every node.

Every setting has four copies: the written set (ring side, changed by writes
at once), the committed set (ring side, copied from the written set as an
accepted commit passes), the pending set (``clk`` side, copied by a take) and
the active set (``clk`` side, copied by an apply, and the one the logic runs
on). Each tile holds its own four sets, and the top holds the feeder's.

The take crosses into ``clk`` with a four-phase handshake. The returned
commit raises the request, which the ``clk`` side sees through a synchroniser.
In the one cycle in which it sees the request, no ring reset, no acknowledge
of its own still high and no earlier take waiting for its apply, the ``clk``
side loads the feeder's pending set from the top's committed set and snapshots
the status counters, and one cycle later ``cfg_take`` reaches the feeder and,
in the same cycle, every tile, which loads its own pending set. The ``clk``
side then raises the acknowledge. The ring side, seeing it, loads the status
registers from the snapshot and drops the request. The ``clk`` side drops the
acknowledge when it sees the request low, and the commit stops being
outstanding when the ring side sees the acknowledge low.

Only the request, the acknowledge and the raw ring reset pass through
synchronisers. The committed sets and the snapshot cross as quasi-static data.
The committed sets cannot change from the commit's acceptance until its
handshake has completed, because the top rejects every other commit in that
time, and a ring reset, which would clear them, is seen in the ``clk`` domain
within two ``clk`` cycles and stops the take long before the ring's own
synchroniser clears them. The snapshot is loaded only by a take and holds
until the next one, and the ring side reads it only while the acknowledge is
high. The constraints bound these paths to one ``clk`` period in both
directions and check no hold on them.

The feeder applies its pending set as soon as no event is open, which is at
once between events or in the cycle in which the open event ends. The tiles
apply theirs with ``list_cfg_apply`` on the start beat of the load of the next
accepted event, which is the first one filtered with the new feeder set, so an
event is filtered and clustered with sets of one take. If that event turns out
early, the tiles' apply waits for the next accepted event, and no new take is
made while it waits. When the block is idle, the take applies at once to the
feeder and, with ``list_cfg_apply`` alone, to the tiles. The block is idle when
no event word has arrived since the last event end, no accepted event waits for
its load, and every tile has finished the last accepted event (its window of
8S + 4 cycles after the start beat has passed). The interface gives the
outcome where a take meets an event boundary (Tolentino-JET interface,
section Where requests meet).

Measured figures
================

The top testbench's sustained run drives events back to back at the interval
and prints ``FIGURE slots``, ``FIGURE event_interval_cycles``,
``FIGURE latency_min_cycles`` and ``FIGURE latency_max_cycles``. The tile
testbench prints ``FIGURE merge_iteration_cycles``, which must be 7 or fewer.
The interval must not exceed 7S + 32, the latency must not exceed 7S + 94, and
its minimum and maximum must be equal. At ``SLOTS`` = 16 the sustained run of
release 1.0 measures the following.

===========================  ===========  ========
figure                       limit        measured
===========================  ===========  ========
event interval (cycles)      144 to 159   144
latency, minimum (cycles)    206          167
latency, maximum (cycles)    206          167
merge iteration (cycles)     7            7
===========================  ===========  ========

Event number ECO
================

Release 1.1 puts each event's number, modulo 256, on bits 51:44 of every beat of its
burst (interface, section on the jet lane). It goes in as a functional ECO on release
1.0's routed top, so release 1.0's RTL, constraints and flow stay as they are and still
rebuild its database. The change is the patch ``eco/event_number.patch``, which make
applies to a copy of the sources. In it, ``jet_event_number`` in ``jet_merge`` counts
event ends. An accepted end counts when its load starts, six cycles after the end, and
an early end counts when its status pulse, delayed by five more registers, arrives in
the same cycle, so ends count in order. The load holds the accepted event's number,
the merge start moves it to the burst register, and the lane's pin registers load it on
every beat (``lane_number``, beside ``lane_data``).

The synthesised patch has 37 new registers (5 delay, 8 count, 8 load, 8 burst and 8 pin
registers), and their fan-in cones and the cones of the eight outputs hold 132 cells: the
37 flops and 95 gates (46 inverters, 14 AO32, 11 NOR2, 8 AND2 and 16 others). The cones
need 124 new nets, join the release's signals at 31 register outputs and drive eight
ports, whose eight tie cells go. The ECO stage brings the cones into a copy of the
released database, places them beside their loads with every release cell locked, and
routes only the nets whose pins changed. The ECO's ceilings follow from that cone.

=================  =======  ===============================================================
figure             ceiling  derivation
=================  =======  ===============================================================
cells added        165      the cone's 132 cells and a quarter more for repair buffers
cells removed      8        the tie cells of bits 51:44
cells moved        0        every release cell is locked
cells resized      0        the repairs may not touch release cells
nets rerouted      300      124 new nets, 8 port nets, up to 31 tapped nets, 13 clock leaves
                            (37 sinks, three a leaf), up to 37 scan-enable nets, 2 scan
                            links and up to 33 repair buffers' nets make 248, and a fifth
                            more for nets that the router frees at a pin (DRT-1231)
=================  =======  ===============================================================

The bench figures keep their limits, and the ECO must leave them as they were. Run
top-number2, rebuilt from a clean checkout in run release-1.1 (run record "Event number
ECO"), measured 143 cells added (11 of them repair buffers), 8 removed, none moved or
resized, and 216 nets rerouted by sign-off's count, with an interval of 144 and a latency
of 167 for every event. Its new registers use 12 clock leaves.

1.2 GHz grade
=============

Release 1.2 is the same design at a core period of 833 ps (1.2 GHz) and a drop-in for
release 1.1. Its RTL is release 1.1's, the tile's own sources and the event number's
patched copy at the top, so every cycle count in this specification holds. The latency
of 167 cycles is 139.1 ns at 833 ps against 157.5 ns at 943 ps, and an event every 144
cycles takes 120.0 ns. The interval keeps its limit of 159 cycles, so that the grades
are interchangeable, although six builders at the 40 MHz crossing rate would allow 180
cycles at 1.2 GHz.

Only the core period changes in the constraints, which take it from ``JET_PERIOD``
(943 ps when it is not set). The port budgets stay in picoseconds, so the share of the
period left inside the block shrinks by 110 ps. The tile's ports keep 55% of the period
outside, and the crossings between the ring and the core stay bounded to one core
period.

=============================  ==========  =================  =================
budget                         outside     inside at 943 ps   inside at 833 ps
=============================  ==========  =================  =================
lane and vertex inputs         380 ps      563 ps             453 ps
jet lane                       470 ps      473 ps             363 ps
tile ports                     55%         424.4 ps           374.9 ps
ring ports                     9 ns        11 ns              11 ns
ring and core crossings        \-          943 ps             833 ps
=============================  ==========  =================  =================

The grade is built in ``build/1g2`` by the same flow. Synthesis maps for 833 ps with SLVT
cells beside LVT, as it does for 943 ps, and takes SLVT only where a path needs it. The
tile keeps release 1.1's core of 70.578 x 40.770 um rather than the one that its own cell
area gives, and both levels place their signal pins where release 1.1's layouts have them,
read from those layouts' DEFs. The outlines, channels, pins, pin order and macro places
are therefore release 1.1's. Every other flow setting is release 1.1's but one: the
keep-out, whose place is the hottest clear window of the spine in the grade's own power
map. Three placements of the grade without it put that window at x 47.5 to 72.5 um, 10 um
west of release 1.1's, and the grade's keep-out covers x 47.31 to 72.96 um and y 70.11 to
95.76 um on the global router's grid, 1.2 um east of bank 4. The rows under it are cut
there instead, and the clock trunk's west fork, which the keep-out no longer reaches,
stands at the channel's centre (x 82.7 um). The core reset's minimum of 60 ns is 73
``clk`` cycles at 833 ps.


Spare cells
===========

Release 1.3 is release 1.2 with spare cells at both levels, so that a late fix costs only
metal masks. The spares are free gates and flops, placed and fixed in groups before the
design is placed around them, with their inputs tied low and their outputs open. A change
after tape-out then rewires them in metal: a spare's inputs come off its tie and onto the
new nets, and its output drives the new loads. The base keeps release 1.2's RTL,
outlines, pins and pin order, rows, channels, macro places and keep-out, and the spare
build is a setting of the grade's build (``SPARE=1``), so release 1.2 rebuilds as it was.

Mix
---

Every group has the same 20 cells. The mix covers what small fixes in this design need:
inverters and buffers (polarity, fan-out, long wires and hold), two-input gates and
AOI/OAI cells (enables, masks and sums of products), an XOR (a parity or a comparison bit)
and flops (a missed pipeline stage, a sticky status bit). All are LVT, like the bulk of
the design, and of the sizes that synthesis may use.

========================  ======  ==================================================
cell                      count   use
========================  ======  ==================================================
``INVx2``                 2       polarity, a multiplexer's select, a flop's output
``BUFx4``                 2       fan-out, long wires, hold delay
``NAND2x1``, ``NOR2x1``   2 each  two-input logic, OR trees
``AND2x2``, ``OR2x2``     1 each  enables, flag merging
``AOI21x1``, ``OAI21x1``  1 each  set and clear terms of a register
``AOI22x1``, ``OAI22x1``  1 each  sums of products, a multiplexer
``XOR2x1``                1       parity, compare, toggle
``AO22x1``                1       two-input multiplexer with an inverter
``SDFHx1``                2       scan flops, on ``clk`` or ``ring_clk``
``TIELOx1``, ``TIEHIx1``  1 each  the group's inputs, and a constant for a fix
========================  ======  ==================================================

The kit has no two-input multiplexer cell, so an AO22 with one of the group's inverters on
its select stands in for one. The kit's scan flop has only an inverted output (QN), so a
flop with a load enable needs its output inverted again before it comes back to its own
multiplexer, or the flop toggles while the enable is low: AO22 and both inverters of a
group make one enable flop, and an AOI22 with the new value inverted makes a second one
from another group's inverters. A flop without an enable (a pipeline stage, a register
loaded in every cycle) needs no gate. A group is 9.23 um of cells (2.49 um2), placed in two
neighbouring rows, or three in a channel between tiles, whose rows are 5.9 um long.

Count and spread
----------------

The tile has eight groups on a four by two grid over its core, at the centres of cells of
17.6 by 20.4 um, and in each group one flop is on ``clk`` and one on ``ring_clk``. The top
has 58 groups:

- 39 along the spine in 13 columns, 25 um apart and centred on the die (the west column at
  x = 15.5 um, the east one at 315.5 um), and three rows, 11 um inside the spine's north and
  south edges and on its centre line, which stays 15 um clear of the clock trunk;
- 6 more in the last three columns between those rows (y = 23 um inside either spine
  edge), and one in the short rows east of the north jet memory, for the merge, the
  numbering unit and the jet lane's registers at the east end;
- 6 in the channels between the tiles, one at the middle of each row in each channel;
- 6 in the strip along the die's south edge, every 30 um from x = 95 um under the middle
  tiles, where the ring node and the scan and ring ports lie.

The flops of the 9 groups in the south channels and the south strip are on ``ring_clk``,
those of the other 49 on ``clk``. A group whose point falls on a macro, the keep-out or a
gap in the rows moves along the rows to the nearest free place within 20 um, counting the
moves in x and y together. The groups are listed, cell by cell, with the hand-off views.

=====  ======  =====  ============  ===========  ========================
level  groups  cells  flops         of cells     of cell area
=====  ======  =====  ============  ===========  ========================
tile   8       160    8 + 8 ring    1.4%         1.1% of about 1,790 um2
top    58      1,160  98 + 18 ring  2.3% (own)   1.6% of about 8,800 um2
=====  ======  =====  ============  ===========  ========================

The shares are against release 1.2's placed counts (11,391 and 51,165 own cells, run
release-1.2). The eight tiles carry 1,280 spares between them, which serve only a change
inside the tile, because a metal change at the top never reaches into a hardened block.
The record of the base gives the distance from every placed logic cell to the nearest
group's centre, from the placed groups.

The plan serves changes of the size of a small feature or a fix in one place. In the base's
layout 99% of the top's logic cells have at least four groups within 50 um, which hold 8
flops, 8 inverters, 16 two-input gates and 4 AO22, and 99% lie within 17 um of a group. A
change of the event number's size (37 flops and 95 gates beside the merge) would not fit
at one place and would need a new base.

Ties, don't-touch and placement
-------------------------------

Each group has its own low tie, which holds every gate input and the flops' data inputs
(38 pins), and a high tie with no load. The gates and ties are marked don't-touch, and so
are the tie nets, so that repair and buffering leave them as they are. The ties' fan-out
is within the cells' and the constraints' limits, which sign-off's electrical check holds.
Every spare is placed with the fixed status right after the first placement step, before
the design is placed, so the placer and every later legalisation work round it and the
spares keep their places through repair, the clock tree and routing. The flops are not
marked don't-touch, because the tree builder must connect their clock pins.

Clock, scan and reset
---------------------

The spare flops are joined to their clock's root net before the clock tree is built, so
each lands on an ungated leaf of its tree and is balanced with the other registers. At the
top the trunk moves the ``clk`` ones to their column's tap like every other register. Each
spare flop has its scan enable on ``scan_en`` and joins its clock's scan chain from the
start, because the chains are stitched after the spares are placed, so a change that uses
a spare flop keeps full scan without touching the chains. Its data input is tied low, so
from the first clock edge after power-up it holds zero and its output QN is high. It has
no reset of its own. A change that needs a reset builds it into the flop's data path from
the synchronous core reset, as every register of this design does. The chain lengths
change with the spares (each tile chain on ``clk`` by 4 flops, the ring chain by 8, and
the top's segments by its own spares), and the scan shift check traces them from the
netlist.

Truncation flags
================

Release 1.3 sets two flags on every beat of an event's burst (Tolentino-JET interface,
section Truncation flags). Bit 52 tells that a region list of the event dropped a
candidate, which is the region overflow that the status counters count, and bit 53 tells
that a tile dropped a core jet of the event beyond its eight, which is a ``jet_overflow``
pulse. The change goes in as a metal-only ECO on the routed top of the release 1.3 base, so
the new logic is mapped onto spare cells that are already placed. The RTL change is the
patch ``eco/truncation_flags.patch``, which make applies after the event number's patch to
a copy of the sources, and releases 1.0 to 1.2 still build from their own.

A metal-only ECO can take only the spare groups, which stand about 25 um apart along the
spine, and can only add spare buffers along a wire. We therefore keep every new path that
crosses the die register to register with no gate on it, and the new logic reads only
registers, either existing ones, which the ECO finds by name, or its own. Every new
register is on the ungated ``clk``. The flags' inputs lie in two clusters. In the layout of
run top-g3 the feeder's status increments, ``load_start`` and the status block's arrival
registers are placed at x = 103 to 135 um, and the merge, the numbering unit and the jet
pin registers from x = 270 um to the east edge.

Operation
---------

In the middle cluster, ``jet_truncation_flags`` (``u_flags`` in the top) collects each
event's flags while its candidates and jets are dropped. ``region_seen`` is set in every
cycle in which ``region_overflow_inc`` is not zero, and ``load_start`` copies it into
``region_load``, which holds bit 52 of the event until the next load. ``load_start`` also
clears ``region_seen``, and so do an early end and the core reset. The early end comes from
the numbering unit's fourth early-delay stage, and ``early_end_inverted`` takes it across
the die, so that it marks the early end in the same cycle after the end as ``load_start``
marks an accepted end. Bit 53 is ``jets_seen``, which is set in every cycle in which ``dropped_q`` is not zero
and is cleared by ``load_start``. ``dropped_q`` is the status block's registered count of
the ``jet_overflow`` pulses that arrive in one cycle (0 to 8, four bits), and
``region_overflow_inc`` likewise the feeder's count of the candidates dropped in one cycle
(six bits). Neither is a status counter, which only a core reset clears. The tiles' last
pulse of an event comes long before the next load, so ``jets_seen`` needs no second
register.

At the east end, ``jet_output_merge`` copies ``region_load`` and ``jets_seen`` into
``flags_east_inverted`` in every cycle. The lane's flag registers (``lane_flags``) take
them from there while the burst runs (``merging``) and ``jet_tvalid`` is still low, which
is the cycle of the first beat, hold them while the burst runs, and are zero otherwise and
while the core reset is low. They therefore drop to zero with ``jet_tvalid`` after the last
beat, so ``jet_tdata`` is zero between bursts, as for ``lane_number``. A burst
register beside the event number's would also work, but holding the flags in the lane
registers saves two registers. ``jet_tvalid`` is always low in the first beat's cycle,
because bursts start at least 144 cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - register
     - block
     - loads
   * - ``region_seen``
     - ``u_flags``
     - 0 at ``load_start``, at an early end and in reset, otherwise set by a nonzero
       ``region_overflow_inc``
   * - ``region_load``
     - ``u_flags``
     - ``region_seen`` at ``load_start``
   * - ``early_end_inverted``
     - ``u_flags``
     - ``u_merge.u_number.early_delay[3]`` in every cycle, inverted
   * - ``jets_seen``
     - ``u_flags``
     - 0 at ``load_start``, otherwise set by a nonzero ``dropped_q``
   * - ``flags_east_inverted[1:0]``
     - ``u_merge.u_output``
     - ``{jets_seen, region_load}`` in every cycle, inverted
   * - ``lane_flags[1:0]``
     - ``u_merge.u_output``
     - the flags on the first beat, held on the others, 0 outside bursts, drives
       ``jet_tdata[53:52]``

The logic taps ``u_feed.region_overflow_inc``, ``load_start`` (the feeder's ``list_start``
register), ``u_config.u_status.dropped_q``, ``u_merge.u_number.early_delay[3]``,
``merging`` and ``jet_tvalid`` in the output merge, and the feeder's and the merge's reset
registers. The paths that cross the die are ``region_load`` and ``jets_seen`` into
``flags_east_inverted`` and ``early_delay[3]`` into ``early_end_inverted``, and each is a
wire from one register to another.

Schedule
--------

Cycles count as in the event schedule, from the edge that captures the event's last word,
and the load is cycle 6. A word dropped on the bus's last stage in cycle 3 is counted in
``region_overflow_inc`` at cycle 5.

==========================================================  ===========
step                                                        cycle
==========================================================  ===========
last dropped candidate counted in ``region_overflow_inc``   5
``region_seen`` holds it, ``load_start``                    6
``region_load`` holds bit 52, ``region_seen`` cleared       7
first overflow of the next event, at the earliest           10
last ``jet_overflow`` pulse at a tile's port                8S + 10
``dropped_q``, then ``jets_seen``                           8S + 12, 8S + 13
``merge_start``                                             8S + 21
``flags_east_inverted``                                     8S + 22
``lane_flags`` with the first and the 16th beat             8S + 23, 8S + 38
next load at the minimum interval                           7S + 38
``region_load`` and ``jets_seen`` of the next event         7S + 39
==========================================================  ===========

At S = 16 the flags are final at cycle 141, ``flags_east_inverted`` takes them at 150 and
the lane at 151, while the next event can change ``region_load`` and ``jets_seen`` from 151
and ``flags_east_inverted`` from 152. The lane has therefore one cycle to spare at the
minimum interval, and the schedule leaves the latency of 167 cycles and the interval of 144
unchanged. A pipeline stage added after the load, which the latency budget would otherwise
allow, uses up that cycle, and a second one needs a burst register for the flags beside the
event number's.

Cases at the limits
-------------------

An overflow on the event's last word is counted at cycle 5 and is in ``region_seen`` when
``load_start`` copies it. The next event's words come after this event's end, and its first
overflow needs S + 1 words of one region, which is five cycles of four words, so it reaches
``region_overflow_inc`` at cycle 10 at the earliest, three cycles after the clear.

An early event that ends at cycle e has its last overflow counted at e + 5, and
``early_end_inverted`` clears ``region_seen`` at e + 7. Whatever follows the early event
starts after it, so its first overflow comes at e + 10 at the earliest. An accepted event
that ends before an early one has been copied at its own load by then, because an early end
at e = 1 clears at 8. An early event never reaches the tiles and sets no tile flag. Its
overflows stay counted in the status counters.

A configuration take changes which candidates and jets are dropped but not the schedule of
the flags. ``list_cfg_apply`` alone, in an idle apply, does not raise ``load_start``.

A core reset clears ``region_seen`` while it is low, and the feeder holds every queue's
room at S, so no overflow is counted in reset. ``jets_seen`` is cleared by the first load
after the reset, and no tile pulses and no merge starts before it. ``lane_flags`` go to
zero in the cycle in which ``jet_tvalid`` is taken low. A burst starts only after both
flags of its event are final, so a burst cut by a core reset carries its event's flags on
every beat that it sends. An event lost to the reset leaves no flag on the next event.

Cost
----

The patch adds 8 registers, four in ``u_flags`` and four in the output merge. In the
synthesis of the patched copy at 833 ps by ``make flags-synth`` (33,167 cells in all
against release 1.2's 33,158) their fan-in cones and those of bits 52 and 53 hold 16 gates,
listed below. Four of them are gates that the release already has, which synthesis shared
with the flags: the inverters behind ``list_start`` and ``jet_tvalid`` and the OR and
inverter of the output merge's live beat. The ECO must take these from spares too, because
it taps registers only. The two ``early_end_inverted`` and ``flags_east_inverted``
registers hold their values inverted, so that the inverting flop output that drives each of
the three wires across the die needs no inverter.

=============================  =======  ==============================================
cell                           count    function
=============================  =======  ==============================================
``DFFHQNx1``                   8        the new registers
``AND4x1``, ``OR4x1``          2, 1     any region overflow, and the set and clear of
                                        ``region_seen``
``INVx1``                      1        ``region_seen``'s data input
``OAI22x1``                    1        ``region_load``'s load at ``load_start``
``AND5x1``, ``NOR2x1``         1, 1     any dropped jet, and the set and clear of
                                        ``jets_seen``
``AND2x2``, ``AO32x1``         1, 2     the lane's hold on the first beat
``INVx1``                      2        the output inverters of bits 52 and 53
``INVx1``, ``INVx2``, ``OR2``  1, 2, 1  shared with the release (see above)
=============================  =======  ==============================================

The spare groups hold none of the four- and five-input gates, so the metal-only ECO maps
these cones again onto the spare mix.

Truncation flags ECO
====================

The truncation flags go onto the routed top of the release 1.3 base as a metal-only change
(``make metal-layout``). The stage starts from the base's final DEF and the synthesis of the
flags' patched copy, and it changes connections and wires only. No cell is added, removed,
moved or resized, and the two tie cells that held bits 52 and 53 at zero stay where they
are, each with its output on a net of its own.

Mapping onto the spares
-----------------------

The cone of the change is found as for the event number: the eight new registers of the
flags' synthesis and the fan-in of bits 52 and 53, traced back to registers of the base by
name. Its gates are written out as Boolean functions and synthesised again with the spare
groups' gate kinds alone. A group holds ``AND2x2`` and ``OR2x2`` once but ``NAND2x1``,
``NOR2x1`` and ``INVx2`` twice, so the first two are barred as well, and the AND trees of
the overflow and dropped-jet tests fall on kinds that each group has twice. The flags'
synthesis at 833 ps on the base's tile views becomes 23 spare gates, and the stage adds 19
spare buffers on the long wires (run top-metal2):

=============  =====
spare          count
=============  =====
``NAND2x1``    7
``NOR2x1``     6
``INVx2``      5
``AO22x1``     2
``AOI21x1``    1
``OAI21x1``    1
``OAI22x1``    1
``SDFHx1``     8
``BUFx4``      19
=============  =====

The gates make the AND trees that test ``region_overflow_inc`` and ``dropped_q`` for zero,
the set, clear and load terms of the four registers in the middle, the lane flags' load on
the first beat and their hold, and the inverters that drive bits 52 and 53 from the lane
registers' inverted outputs. The 50 spares come from 23 of the 58 groups. The mapping
follows the flags' netlist: run top-metal1, on a synthesis against release 1.2's tile
views, took 23 gates of a slightly different mix, 14 buffers and 45 spares in all.

Each cell goes to a free spare of its own master, chosen by place so that the wires are
short. A new register takes a spare flop whose clock reaches ``clk`` through buffers alone,
because the nine south groups' flops are on ``ring_clk``. Only its data input and output are
rewired, and its clock, scan enable and scan input stay as they are, so the clock tree and
the scan chains are the base's and every new register shifts in its chain. A tapped signal
is joined at the net of its buffer tree nearest to the new load. A spare cell drives at most
30 um of wire and a spare buffer at most 60 um, which keeps the slew under the library's
limit of 320 ps at SS. The three wires that cross the die, from ``region_load`` and
``jets_seen`` to ``flags_east_inverted`` and from ``early_delay[3]`` to
``early_end_inverted``, carry most of the spare buffers.

Masks
-----

The pins of the spares and of the tapped registers are on M1, so the change needs V1 and
M2, and M3 for the other direction. Spare buffers every 60 um let M2 and M3 carry the wires
across the die, so the change leaves M4 and M6 to the spine's buses. The ports of bits 52
and 53 are on M4 at the east edge. Each port net keeps its via to M4 and its M4 stub, and
the new driver joins that via on M3, so V3 and M4 do not change there either. A spare whose
inputs leave the group's low tie takes the tie's wire to those inputs with it, and where
that wire runs on M4 the spare is not taken (89 of the base's 1,044 free spares), so no tie
loses a shape above M3. Five masks change (M1, V1, M2, V2 and M3), and the change's
sign-off holds the wires, vias and fill of V0, V3 to V9, M4 to M9 and the pad layer to the
base's.

The router moves the neighbours of the nets that it routes, and neither fixed wires nor
don't-touch hold them. The stage therefore routes in a scratch copy of the layout in which
every other net is special and its wires are special wires, routes the changed nets there
on M2 and M3, and splices their wires into the base's DEF, so every other net is the base's
line for line. A tapped net keeps its wires and gains a branch from one of its old pins to
the new loads. A tie keeps its wires less the part that led only to the inputs it lost.

Ceilings
--------

=================  =======  ===============================================================
figure             ceiling  derivation
=================  =======  ===============================================================
cells added        0        a metal-only change
cells removed      0        the tie cells of bits 52 and 53 stay
cells moved        0        spares are fixed, and so is every other cell
cells resized      0        each cell keeps its master
nets rerouted      110      21 nets of spare gates (the 23 less the two drivers of the
                            ports), up to 25 of spare buffers (19 on the long wires and 6
                            for hold), 8 spare flop outputs, 18 tapped nets (one for each
                            tapped input of the cone at most), up to 30 ties (one for
                            each group that gives a spare) and the 2 port nets make 104,
                            and 6 more for a change of choice between rounds
=================  =======  ===============================================================

Run top-metal2, signed off in run release-1.3, measured no cell added, removed, moved or
resized and 89 nets rerouted by sign-off's count (run top-metal1 measured 81).

The 18-slot derivative
======================

Release 2.0 takes 18 candidates a region instead of 16, for events with more pile-up. S = 18 is
the top of the range that the requirements accept. Both levels are implemented again at 943 ps
against the targets below, with the event number and both truncation flags in the RTL from the
start and with spare cells at both levels as in release 1.3. The sign-off levels are
``jet_tile_s18`` and ``jet_builder_s18``. The modules keep their names (``jet_tile``,
``jet_builder``), and so do the clocks, the modes and every port with its width. The build
setting ``SLOTS=18`` builds the derivative into ``build/s18`` from a copy of the shared sources
in which the files under ``rtl/s18`` and ``tb/s18`` replace those of the same path. Releases
1.0 to 1.3 build from their own sources as before, and a change to a shared file must leave
their synthesised netlists as they are.

The derivative's RTL is frozen at commit ``06f1996``, on which its first full pass was built and
signed off at both levels. The cell counts, outline and die below are the trial synthesis's
and the first pass's figures.

Targets at S = 18
-----------------

The derivative is signed off against the targets below and against every other target of
section Targets, unchanged. Release 1.x's cell ceilings and die areas come from its own frozen
netlists and outlines and do not carry over.

=================================  ==============================================
item                               target
=================================  ==============================================
core clock                         943 ps, as in section Targets
slots S                            exactly 18 (``bench_slots``)
event interval                     at most 7S + 32 = 158 cycles, and at most 159
latency                            at most 7S + 94 = 220 cycles, the same for
                                   every event
merge iteration                    at most 7 cycles
static IR drop                     at most 0.5% in the tile, 2.5% at the top
SRAM power for IR                  1.6 mW per ``fakeregfile_128x64``, 16.0 mW for
                                   the ten
cells                              at most 24,000 in the tile and 70,000 of the
                                   top's own
die area                           none until the first full pass, after which
                                   the outline joins as a goal on
                                   ``die_area_um2``
=================================  ==============================================

The cell ceilings are about twice the plan's estimates (tile about 12,000, top about 35,000 of
its own), and the queue's columns of 7 below take about 1,200 cells off the top's estimate.
The trial synthesis counts 11,205 cells in the tile and 34,425 in the top's own logic (run
record "Derivative trial synthesis").
The sign-off limits of ``jet_tile_s18`` and ``jet_builder_s18`` hold these figures.

Sizes
-----

``SLOTS`` is 18 in the derivative's package. Nothing may assume that S is a power of two or
that a slot index fits four bits. Every width, count, compare and wrap that depends on S is
derived from ``SLOTS``, and a counter that wraps compares with S - 1 instead of relying on its
own overflow. These are sized from ``SLOTS``:

- the tile's candidate slots and distance units (18 each), its internal slot index
  (``$clog2(SLOTS)``, 5 bits), the end of the load and iteration counts at S - 1 and the
  last-iteration compare;
- the select tree, over 18 leaves (below);
- the jet's constituent count (0 to 18, 5 bits) and the write queue's counts of an event's
  words (room, queued and the word count for the reader, 0 to 18, 5 bits);
- the write queue's column depth and its drain index, and the bank reader's beat count, which
  ends at S - 1;
- the bank address {slot[1:0], index[4:0]}, whose index is ``$clog2(SLOTS)`` bits wide;
- the tile's busy window of 8S + 4 = 148 cycles in the feeder's idle test (8 bits) and the
  back end's phases, whose largest, 8S + 15 = 159, fits the 8-bit event timers.

No port changes width. ``list_slot`` is ``SLOT_W`` = 5 bits wide in release 1.x already, and
carries beats 0 to 15 there and 0 to 17 in the derivative, so beats 16 and 17 reach slots 16
and 17. The tile's load and iteration counts are ``SLOT_W`` bits wide in both releases as well.
What grows is the internal slot index that the select tree and the axis update carry, from 4
bits at S = 16 to 5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.x (S = 16)
     - derivative (S = 18)
   * - candidate slots, distance units
     - 16
     - 18
   * - ``list_slot``
     - 5 bits, beats 0 to 15
     - 5 bits, beats 0 to 17
   * - internal slot index
     - 4 bits
     - 5 bits
   * - select tree
     - 4 levels, 16 leaves
     - 5 levels, 18 leaves
   * - constituent count
     - 0 to 16, 5 bits
     - 0 to 18, 5 bits
   * - merge iteration
     - 7 cycles
     - 7 cycles
   * - tile busy from its start beat, 8S + 4
     - 132
     - 148
   * - write queue
     - 4 columns of 7 (28)
     - 4 columns of 7 (28)
   * - worst back-to-back stream in a queue
     - 25
     - 27
   * - region list bank
     - ``fakeregfile_64x64``, {slot, index[3:0]}, 64 of 64 words
     - ``fakeregfile_128x64``, {slot, index[4:0]}, 72 of 128 words
   * - jet memories
     - 2 x ``fakeregfile_128x64``
     - unchanged
   * - jet-buffer valid maps
     - one of 32 bits a memory
     - four of 32 bits a memory, one a slot
   * - event timers
     - one
     - two
   * - event number and flags
     - one load register each
     - one register each for every slot
   * - interval 7S + 32
     - 144
     - 158
   * - latency 8S + 39
     - 167
     - 183
   * - latency limit 7S + 94
     - 206
     - 220

The select tree pairs neighbouring nodes in slot order, and the odd node at the end of a level
goes up alone, so a level of n nodes has ceil(n / 2) above it: 18, 9, 5, 3, 2 and 1, which is
five levels. The left node of every pair holds the lower slots, so a tie still goes to the
lower slot. The tree is not padded to 32 leaves, which would add 168 flops loaded with
constants. Stage 3 decides the first level (9 nodes) from the two inside-R tests and a
distance and a pT compare of the two slots, which run beside the tests rather than after the
key multiplexer. Stage 4 takes levels 2 and 3 (5 and 3 nodes) and registers three groups of
eight, eight and two slots, and the last group, which has nothing to compare there, keeps
its level-1 register. Stage 5 runs the three compares of levels 4 and 5 at once beside the
weight lookup and picks the winning group one-hot, and each group's differences are read by
its registered offset ahead of them, so the winner's differences come from a 3:1 AND-OR
instead of an 18:1 read behind the tree. The loop keeps its seven stages. The split was set
from the trial synthesis (run record "Derivative trial synthesis"), where stage 4 with three
levels placed at +52.5 ps and this split at +83.6 ps.

The collection chains keep four nodes a row, so the eight final jets of a row still reach
the chain's last register 8 cycles after the tiles' last jet. The scan chains keep their
number (two ``clk`` chains and one ``ring_clk`` chain a tile, 16 ``clk`` chains and one
``ring_clk`` chain at the top) and grow with the flops. The queues keep release 1.x's 28
entries, and the top gains 299 flops (13,736 against 13,437), 192 of them in the three extra
valid maps of each jet memory and most of the rest in the per-slot number and flags, the
second timer, the read slots and wider counters. With the spare flops, the top's segments are
807 or 808 flops and the ring chain's top part 942, and the tile's chains 1,000, 1,001 and
155 flops. The scan shift check traces them from the netlist.

The write queue's depth follows from the worst stream of section Write queues and banks: the
last S words of event n and at once the first S of event n + 1, four a cycle. S words take
ceil(S / 4) cycles, and no cycle carries words of both events, so the stream lasts
2 ceil(S / 4) cycles (10 at S = 18). The queue drains one word a cycle from the stream's second
cycle, so it holds at most 2S - 2 ceil(S / 4) + 1 words, 27 at S = 18 and 25 at S = 16. For
example, 4, 4, 4, 4 and 2 words of event n followed by 4, 4, 4, 4 and 2 of event n + 1 leave 4,
7, 10, 13, 14, 17, 20, 23, 26 and 27 words in the queue.

The columns are written and drained in one round-robin order, so the four columns of R entries
work as one ring of 4R entries, and the words written on the edge that drains another need only
that the count after the edge fits. The queued words always lie in contiguous ring entries,
and P of them put at most ceil(P / 4) into any column. The column depth is therefore
R = ceil((2S - 2 ceil(S / 4) + 1) / 4), computed as (2S - 2 ((S + 3) / 4) + 4) / 4 in integer
arithmetic, which is 7 at S = 16 and at S = 18. The queue has 28 entries, one more than the
peak at S = 18. Release 1.x's rule ceil(3S / 8) + 1 also gives 7 at S = 16 but 8 at S = 18,
which would add 1,152 entry flops (a row of four 36-bit entries in each of the eight queues)
with their clock gates and scan load for no case. A queue of 24 entries would lose the 25th
word of the stream and count a false overflow.

An early event between n and n + 1 does not raise the peak. Its words and those of n form the
same stream as above, so the queue holds at most 27 words at the early end. The end moves the
write pointer back over the early event's queued words, and every cycle of the early event has
drained one more word of n, so the stream of n + 1 that follows peaks at 26 at most.

Event schedule at S = 18
------------------------

Cycles count as in section Event schedule, from the edge at which the lane pin registers
capture the event's last word, and the load is cycle 6. A register is listed at the edge that
loads it, and a pulse that a timer decodes at the edge that begins its cycle. The front end
and the tile keep release 1.x's schedule, so S = 18 only lengthens the tile's window.

==================================================  =======  ========  ======  ======
step                                                cycles   done at   S=16    S=18
==================================================  =======  ========  ======  ======
framing, filter and region mask                     1        1         1       1
broadcast bus, two stages                           2        3         3       3
write queue                                         1        4         4       4
bank read, beat 0 at the tiles (the load)           2        6         6       6
tile: S beats, S iterations, last jet at its port   8S + 4   8S + 10   138     154
collection: last jet in the chain's last register   8        8S + 18   146     162
last read (read close)                              1        8S + 19   147     163
merge start                                         2        8S + 21   149     165
burst started, first beat popped                    1        8S + 22   150     166
16 beats, the 16th in the jet pin registers         16       8S + 38   166     182
latency L = 8S + 39                                                    167     183
next load at the minimum interval, 7S + 38                             150     164
==================================================  =======  ========  ======  ======

The interval is 7S + 32 = 158 cycles, one inside the 159 that six builders at the 40 MHz
crossing rate allow. A tile is busy 8S + 4 = 148 cycles from its start beat, which leaves
28 - S = 10 cycles before the next start beat. The latency is 183 cycles against the limit of
7S + 94 = 220, so 37 cycles are spare, and it is the same for every event.

The tile's RTL puts its last jet into its output registers at 8S + 8 (the tile testbench's
``tile_last_jet_cycles`` is 8S + 2 after the start beat, 130 at S = 16), two cycles inside the
row above. The back end keeps the row's budget, so its phases hold for a tile that used the
two cycles.

At S = 16 event n's merge starts at 149, one cycle before the next load can come at 150. At
S = 18 it starts at 165, one cycle after the next load at 164, so at the minimum interval two
events are always in the back end at once. The back end below is built for that.

Back end at S = 18
------------------

In release 1.x each load clears or loads again every event-scoped register of the back end:
the jet buffer's valid maps, the event number's load register, ``region_load`` and
``jets_seen`` of the flags, and the merge's phase counter. At S = 18 the load of event n + 1
at 164 comes before event n's merge start at 165, so event n's burst would carry event
n + 1's number and bit 52 and lose its own bit 53. One stage added after the load would also
move the merge start past the restart of the shared phase counter, and no burst would be sent.
The derivative therefore holds every such register once for each of the four jet-buffer
slots, and each event runs on a timer of its own. No load clears, overwrites or restarts the
state of another event.

An event's slot is the number of loads since the core reset, mod 4, taken at its load. The
same slot names its words in both jet memories, its valid maps, its number and flag registers
and the timer it runs on.

There are two event timers. An event runs on the timer named by its slot's low bit, so
consecutive loads take the two timers in turn. The load starts its timer at phase 0 and
stores its slot in it, the timer counts one phase a cycle, and it stops after the merge start.
A load never touches the other timer, which may still run for the previous event. Phases count
the cycles after the load, phase p being edge 6 + p. The RTL may count from any fixed offset
(release 1.x's counter reads two less).

=============================  ========  ======  =======================================
phase                          value     S=18    decode
=============================  ========  ======  =======================================
write switch W                 S + 17    35      write slot takes the event's slot at
                                                 edge 41
read close                     8S + 13   157     last read issued in the cycle after
                                                 edge 163, reads closed at 164
merge start                    8S + 15   159     pulse in the cycle after edge 165, the
                                                 timer stops at 166
=============================  ========  ======  =======================================

A timer is then idle from phase 160 until the load after next restarts it, 316 cycles after
its previous start at the minimum interval.

Each chain writes its memory under the write slot register. A jet that is loaded into the
chain's last register at edge e is written into the memory, and marked in the valid map, at
edge e + 1, under the write slot that holds after edge e. The write slot takes the event's slot
at phase W, which must come after the edge at which the previous event's last jet enters the
chain's last register and no later than the edge at which this event's first jet can enter it.

The earliest jet follows from the tile's loop. An event's first iteration always seeds, so a
tile's first close is in stage 7 of its second iteration. Iteration j runs its seven stages
from edge S + 7 + 7j, so stage 7 of iteration 1 is the cycle after edge S + 20, and the jet is
in the tile's output registers at S + 21 (39 at S = 18). The top side registers it in the
input register of the tile's chain node at S + 22. For the tile nearest the memory
(``u_tile3`` in the north row, ``u_tile7`` in the south), whose node is the chain's last, the
chain register loads it at S + 23 = 41, which is phase S + 17 = 35, and the memory and the map
take it at edge 42. W is therefore S + 17 = 35, the latest phase that the rule allows. The
previous event's last jet is in the chain's last register at its own phase 8S + 12 = 156, that
is 2 cycles before this event's load and 37 before this event's write switch.

Each jet memory has four valid maps of 32 bits, one for each slot, indexed by {tile in the row,
jet index}. A load clears its own slot's maps (at edge 8, as in release 1.x) and no other. A
write sets its bit in the write slot's map. While reads are open the reader reads the lowest
marked word of the read slot's map, one a cycle, and clears its mark, so every word is read at
least one cycle after its write. The read slot advances by one at each read close (edge
8S + 20 = 164 for event n), and the reads open again after the merge's last beat, as in
release 1.x.

The event number is held in one 8-bit register for each slot, loaded with the event's number
at its load. The region flag (bit 52) is one bit for each slot, which the load copies from
``region_seen``. ``region_seen`` collects the overflows between loads exactly as in release
1.3. The tile flag (bit 53) is one bit for each slot. The slot's load clears it, and a nonzero
``dropped_q`` loaded at edge e sets the write slot's bit at edge e + 1. Event n's last
``dropped_q`` comes at 8S + 12 = 156, long before the next write switch at 199. Event
n + 1's first comes with a tile's ninth core jet, which closes in its tenth iteration at the
earliest, at phase S + 73, well after its write switch at phase S + 17. At the merge start the
timer's slot selects the number and both flags into the burst registers, which hold them for
the whole burst, and the lane's pin registers take them with every beat and are zero between
bursts, as in release 1.3.

The following table gives event n (slot s, timer A, load at 6) and the next event at the
minimum interval (slot s + 1, timer B, load at 164).

=======  ===================================================  ==================================
edge     event n                                              event n + 1
=======  ===================================================  ==================================
6        load, timer A at phase 0 with slot s
7        number[s] and region flag[s] loaded, tile flag[s]
         cleared
8        valid maps of slot s cleared
41       write slot becomes s, earliest jet in a chain's
         last register
42       earliest write into a memory and its map
156      last ``dropped_q``, tile flag[s] final at 157
162      last jet in a chain's last register
163      last write, last read issued in the next cycle
164      reads closed, read slot becomes s + 1                load, timer B at phase 0 with
                                                              slot s + 1
165      merge start pulse in the next cycle                  number[s + 1] and region
                                                              flag[s + 1] loaded, tile
                                                              flag[s + 1] cleared
166      burst number and flags from slot s, timer A stops    valid maps of slot s + 1 cleared
167      first beat in the jet pin registers
182      16th beat in the jet pin registers, reads open
199                                                           write slot becomes s + 1
322                                                           load of event n + 2 restarts
                                                              timer A with slot s + 2
323                                                           merge start of event n + 1
=======  ===================================================  ==================================

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - register
     - copies
     - loaded or set
     - cleared
   * - load slot (2 bits)
     - 1
     - advances by one at each load, which takes its value as the event's slot
     - core reset
   * - event timer (phase, slot, run)
     - 2
     - started by a load whose slot's low bit names it, phase 0 at the load (edge 6)
     - stopped after its merge start (phase 160, edge 166), core reset
   * - write slot (2 bits)
     - 1
     - the timer's slot at phase W = S + 17 (edge 41)
     - core reset
   * - read slot (2 bits)
     - 1
     - advances by one at each read close (edge 164)
     - core reset
   * - valid map[s] (32 bits)
     - 4 a memory
     - a bit by each write while the write slot is s
     - the whole map by slot s's load (edge 8), a bit by its read, core reset
   * - event number[s] (8 bits)
     - 4
     - the event's number at slot s's load (edge 7)
     - not cleared
   * - region flag[s]
     - 4
     - ``region_seen`` at slot s's load (edge 7)
     - not cleared
   * - tile flag[s]
     - 4
     - a nonzero ``dropped_q`` while the write slot is s
     - slot s's load (edge 7), core reset
   * - burst number (8 bits), burst flags (2 bits)
     - 1
     - the merge slot's number and flags at the merge start (edge 166)
     - not cleared, held until the next merge start
   * - ``lane_number``, ``lane_flags``
     - 1
     - the burst registers with every beat
     - between bursts and in core reset

Stages in the back end
----------------------

Timing closure may later add k stages between a tile's jet port and the last jet-buffer
read, for example on the chains' long runs along the spine. The read close and the merge start
then move by k. The write switch W stays at S + 17, because the tile nearest the memory may get
no stage, so its earliest write does not move. The constraints are these:

===================  ==================================  ==================================
constraint           condition                           bound at S = 18
===================  ==================================  ==================================
latency              8S + 39 + k <= 7S + 94              k <= 55 - S = 37
write switch         8S + 12 + k < 7S + 32 + W           k < W - S + 20 = 37, so k <= 36
tile flag            8S + 6 + k < 7S + 32 + W            k < W - S + 26 = 43
two timers           8S + 15 + k < 2 (7S + 32)           k <= 6S + 48 = 156
slot reuse           8S + 15 + k < 4 (7S + 32)           k <= 20S + 112 = 472
===================  ==================================  ==================================

The tile flag's row applies only if the stages are also put on the ``jet_overflow`` wires. The
reads give no bound: event n + 1's reads open after event n's last beat at phase 8S + 31 + k,
which is 7S + 14 = 140 cycles before event n + 1's read close, against at most 32 reads. So
k_max = 36 at S = 18, one below the latency's bound. Without the per-slot state of release
2.0, release 1.x's shared phase counter would need 8S + 21 + k <= 7S + 39, which is k <= 18 - S
and no stage at S = 18.

A stage between framing and the load delays every accepted event alike, but an early event
never loads, and its end is timed from framing. The numbering unit counts an early end at
e + 6, and the same early-delay chain clears ``region_seen`` at e + 7, which are the edges of
``load_start`` (e + 6) and of the region flag's copy (e + 7) for an accepted end at e. Every
such stage must therefore be matched by one more register at the head of the numbering unit's
early-delay chain, which moves both the early count and the clear, so that an early end still
marks in the same cycle after its end as ``load_start`` marks an accepted end. A stage between
the queue's overflow count and the load must also delay ``region_overflow_inc``, so that the
count stays one cycle ahead of ``load_start`` as in section Truncation flags. With both
matches, stages before the load count against the latency alone (k plus those stages at most
37). The derivative has no stage there, and the early-delay chain keeps its five registers.

For example, take two stages on the broadcast bus without the match, which put the load at 8.
Event n ends at cycle 0 and drops the 19th word of region 2. The drop is counted in
``region_overflow_inc`` at 7 and set in ``region_seen`` at 8, for the region flag to copy at 9.
An early event that ends at cycle 1 still clears ``region_seen`` at 8, and the clear wins over
the set, so event n's burst carries bit 52 = 0 although its list dropped a candidate. The early
end also counts at 7, before event n's load at 8, so event n takes the early event's number
plus one.

Memory map
----------

All ten memories of the derivative are ``fakeregfile_128x64`` (8.36 x 33.6 um), each behind
its release 1.x wrapper. Only the region banks' macro and address change.

==================  =====  ==================================  ===============================
memory              count  address                             words used
==================  =====  ==================================  ===============================
region list bank    8      {slot[1:0], index[4:0]}             slot s: 32s to 32s + 17,
                                                               72 of 128
jet memory          2      {slot[1:0], tile[1:0], jet[2:0]}    all 128
==================  =====  ==================================  ===============================

In a bank, words 32s + 18 to 32s + 31 of each slot are never written or read, and bits 63:36
of every word are written as zero. The bank's slot counts accepted events and the jet memory's
slot counts loads, so both follow the same events. Every bank word is read after its write as
in release 1.x. All of an event's words reach its queue by cycle 4, so word i is in the bank
by cycle 5 + i and is read at 6 + i, the last at S + 5 = 23. A slot is in use from its event's
first word until cycle 23, less than two intervals, and comes round again only after four
accepted events. In a jet memory slot s holds words 32s to 32s + 31 with the 43 bits of the
row's jet word, and the derivative's valid maps and slots above decide which are read.

Floorplan
---------

The outline is derived as in section Floorplan. With a tile cell area A (scan flops and
spares counted) at 58% starting utilization, channels c, margin m and spine height s, the die
is twice as wide as tall when w = h + (2s + 2m - 3c) / 4, which is h + 30 um for s = 70 um,
m = 5 um and c = 10 um. The trial synthesis gives A = 1,826.9 um2 (1,807.0 um2 of the
tile's netlist with scan flops and 19.9 um2 of its eight spare groups), so the core is
A / 0.58 = 3,158.6 um2, 73.116 x 43.200 um, and the tile with its 1.08 um margins is
75.276 x 45.360 um (3,414.5 um2). The die is then 4w + 3c + 2m = 341.118 um wide and
2h + s + 2m = 170.910 um tall (58,300 um2, 2.00 to 1), with a spine of 69.93 um from
y = 50.36 to 120.29 um and channels of 9.97 to 10.02 um. These are the outline of the first
full pass (run record "Derivative first full pass"), which is frozen and joins the
derivative's limits as a goal on ``die_area_um2``.

The spine stays about 70 um high (W/2 - 2h - 2m, at least 60 um). Each column has a north bank
2.7 um below the spine's north edge and a south bank 2.7 um above its south edge, each 33.6 um
tall instead of 28 um, at a quarter and at 0.45 of the tile width from the column's west side,
so that no x position has both. The tiles' pins under a bank leave along the 2.7 um strip
between the bank and the tile row. In the first pass that strip was 1.08 um, and the global
router overflowed it under every south bank. Where a bank stands, 33.6 um of the spine's height
is left for the buses, against 42 um in release 1.x, and the keep-out leaves 45 um. The keep-out shares no x
position with a bank, because the two would leave 11.4 um. It is 25 x 25 um, centred on the
spine's height, and goes to the hottest 25 um window of the spine west of centre that is clear
of the banks and of the clock trunk's row, on the derivative's own power map (its sustained
workload on a layout without the keep-out). Sign-off's power analysis extracts routed nets, so
that layout is routed, not only placed. The window is x = 82.5 to 107.5 um and y = 72.83 to
97.83 um (0.793 mW), in the channel between columns 0 and 1. Its obstruction, widened to the
global router's grid, ends at x = 107.73 um, and column 1's north bank would stand 1.35 um east
of it with its pins facing it, a slot that the router overflowed in the first pass. Column 1's
banks therefore move east: the north bank to x = 120.744 um, just past the tile's list pins
(27.4 to 30.1 um from the tile's west side, which a bank over them blocked) and 12.9 um from the
keep-out, and the south bank to x = 135.864 um, 0.2 of the tile width east of it as in the other
columns. Placement keeps a band of four global-route cells round the keep-out free of cells,
because the wires that turn round it run there.
The clock trunk runs at y = 100.33 um, about 15 um north of the spine's centre line, clear of
the keep-out. The memories stand on a grid of 0.432 um in x, on the sites and 12 nm past an M5
track, because at other offsets the router's access to their 24 nm signal pins ran into their
M4 supply stripes, so a bank may stand up to 0.27 um off its share of the tile width. Pins keep their edges and order, the
tile's pins stay on its spine-facing edge, and the south row stays mirrored. The jet memories
keep their places at the east end.

Spare cells
-----------

The derivative takes release 1.3's spare plan on its own outline: the same group of 20 cells
(section Mix), the same ties, don't-touch and fixed placement, and the same spread (section
Count and spread). The tile has eight groups on a four by two grid over its core, at the
centres of cells of w/4 x h/2 (about 19.3 x 23.3 um), each with one flop on ``clk`` and one on
``ring_clk``. The top has 61 groups on the first pass's die, because the rule of columns 25 um
apart gives 14 columns there. Along the spine they stand in columns centred on the die, on three rows 11 um inside the
spine's edges and on its centre line. Six more stand in the last three columns 23 um inside
either spine edge, one east of the north jet memory, six in the channels between the tiles and
six in the south strip every 30 um from x = 95 um. The flops of the nine south groups are on
``ring_clk``, the other 49 groups' on ``clk``. A group that falls on a macro, the keep-out or a
gap in the rows moves to the nearest free place within 20 um, which the taller banks make more
frequent on the spine's edge rows. Each tile chain on ``clk`` grows by 4 flops and the ring
chain by 8, as in release 1.3, and the scan shift check traces the chains from the netlist.

Chip integration
----------------

The derivative is not a drop-in for release 1.x. The chip sees:

- a latency of 183 cycles (172.6 ns at 943 ps) instead of 167, the same for every event;
- an event interval of 158 cycles (149.0 ns) instead of 144, within the 159 that six builders
  at the crossing rate need;
- ``fakeregfile_128x64`` in the region banks, so the views of ``fakeregfile_64x64`` are no
  longer needed and all ten memories share one set of views;
- a memory power of 16.0 mW for the chip's drop analysis;
- a larger outline (341.118 x 170.910 um, tile 75.276 x 45.360 um), with the pins on the same
  edges and in the same order, and every port and width as in release 1.x;
- the event number on jet lane bits 51:44 and the truncation flags on bits 52 and 53 from the
  RTL, as the Tolentino-JET interface gives them;
- ring inputs that keep hold for data changing up to 15 ps before the mean ``ring_clk``
  arrival at the top's registers. A view of the top alone takes that mean over the top's own
  ring registers, but the chip's flat view adds the tiles' ring registers, which the tree
  reaches earlier, and so launches the ring inputs earlier (by 10.3 ps in the first pass). The
  ring inputs have 9 ns of setup room, so the allowance costs nothing that matters.

The hand-off views are those of release 1.x (GDS, LEF, Liberty, netlist, SPEF and SDC) at
both levels, with each level's DEF and spare list.
