=======================
Tolentino-JET interface
=======================

The jet builder ``jet_builder`` takes particle candidates on four valid-only
streams together with one primary-vertex word per event, and sends the 16
highest-pT jets of every event on one valid-only stream. A register ring on its
own clock writes the configuration and reads the status counters. Every input
and output of the top and of the clustering tile ``jet_tile`` is registered at
the pin, with no logic in front of or behind the pin register, and no stream
has a ready signal, so the block never stalls its source. Figures below are for
``SLOTS`` = S = 16 unless a formula in S is given.

Top ports
=========

================  ===  =====  ==============  =====  ========================
port              dir  width  clock           edge   budget outside (func)
================  ===  =====  ==============  =====  ========================
``clk``           in   1                      west
``rst_n``         in   1      async           west
``lane_tvalid``   in   4      ``clk``         west   input 380 ps
``lane_tlast``    in   4      ``clk``         west   input 380 ps
``lane_tdata``    in   256    ``clk``         west   input 380 ps
``pv_valid``      in   1      ``clk``         west   input 380 ps
``pv_z``          in   10     ``clk``         west   input 380 ps
``jet_tvalid``    out  1      ``clk``         east   output 470 ps
``jet_tlast``     out  1      ``clk``         east   output 470 ps
``jet_tdata``     out  64     ``clk``         east   output 470 ps
``ring_clk``      in   1                      south
``ring_rst_n``    in   1      async           south
``ring_i_valid``  in   1      ``ring_clk``    south  input 9 ns
``ring_i_data``   in   32     ``ring_clk``    south  input 9 ns
``ring_o_valid``  out  1      ``ring_clk``    south  output 9 ns
``ring_o_data``   out  32     ``ring_clk``    south  output 9 ns
``scan_en``       in   1                      south  static in each mode
``scan_in``       in   17                     south  5 ns in shift
``scan_out``      out  17                     south  5 ns in shift
================  ===  =====  ==============  =====  ========================

Lane k uses ``lane_tvalid[k]``, ``lane_tlast[k]`` and
``lane_tdata[64*k+63:64*k]``. Both resets are active low and asynchronous at
the pin, and each is synchronised inside the block before use. ``clk`` runs at
943 ps (833 ps in the 1.2 GHz grade, release 1.2) and ``ring_clk`` at 20 ns or
slower, asynchronous to each other. In shift mode
(``scan_en`` = 1) both run at 10 ns.

The block has 17 scan chains. Chains 0 to 15 are ``clk`` chains, two for each
tile: ``scan_in[2k+c]`` feeds chain c of ``u_tile``\ k (c = 0, 1) directly, as
in the RTL, and the tile's ``scan_out[c]`` continues into a segment of the top's
own flops, whose last flop drives ``scan_out[2k+c]``. Chain 16 is the
``ring_clk`` chain. ``scan_in[16]`` feeds ``u_tile0``, the chain passes every
tile in the order ``u_tile0`` to ``u_tile7``, and the top's ring flops follow
``u_tile7`` up to ``scan_out[16]``.

===============  ============  =================================================  =====
chain            clock         order from ``scan_in``                             flops
===============  ============  =================================================  =====
0 to 5, 7 to 15  ``clk``       tile chain (908), then top segment (782)           1690
6                ``clk``       tile chain (908), then top segment (783)           1691
16               ``ring_clk``  ring chain of each tile (8 x 147), then top (924)  2100
===============  ============  =================================================  =====

Every scan flop passes its bit on inverted, so a chain with an odd number of
flops (chain 6) gives its pattern back inverted. The order of the top's flops
within a segment is chosen in the layout, where it follows the clock tree, so
shift patterns are built from the netlist's chain trace and not from the RTL.
No segment ends on the first stage of a synchroniser. In the RTL the tiles tie
their ``scan_out`` low, so ``scan_out`` reads 0 until the chains are stitched in
the netlist. The lengths above are those of run top-scan-hold.

Word formats
============

Candidate word
--------------

One 64-bit word per lane and cycle.

=====  ===========  ======================================================
bits   field        meaning
=====  ===========  ======================================================
15:0   ``pt``       unsigned, 0.25 GeV per LSB; ``pt`` = 0 is an empty word
25:16  ``eta``      signed, pi/720 per LSB, local to the sector
35:26  ``phi``      signed, pi/720 per LSB, local to the sector, no wrap
45:36  ``z0``       signed track z0
46     ``charged``  1 for a charged candidate
62:47               reserved, ignored
63     ``sof``      set by the source on each lane's first word of every event
=====  ===========  ======================================================

An empty word frames and ends events like any other word but is never stored.
``sof`` is read only on a lane that is unframed after a core reset (see
Events on the lanes).

List word
---------

Inside the builder a candidate is kept as the low 36 bits of its candidate
word, ``{phi, eta, pt}`` (``pt`` in 15:0, ``eta`` in 25:16, ``phi`` in 35:26).
This is the bank word, with bits 63:36 zero, and the word on a tile's
``list_data``.

Jet word
--------

The tile's ``jet_data`` carries the 44-bit jet word.

=====  ==================================================
bits   field
=====  ==================================================
15:0   pT sum, saturating at 65535
25:16  axis eta (signed)
35:26  axis phi (signed)
40:36  constituent count, 1 to S
43:41  tile number, 0 to 7
=====  ==================================================

For example, a jet of tile 2 with pT sum 80, axis (106, 100) and two
constituents is ``0x421906a0050``.

Jet lane word
-------------

Every beat on ``jet_tdata`` holds one jet word or padding, the event number
(see Event numbers) and, from release 1.3, the event's truncation flags (see
Truncation flags).

=====  ==================================================
bits   field
=====  ==================================================
43:0   jet word, or zero on a padding beat
51:44  event number modulo 256
52     a region list of the event dropped a candidate
53     a tile dropped a core jet of the event
63:54  zero
=====  ==================================================

Releases 1.1 and 1.2 send bits 63:52 as zero.

Events on the lanes
===================

Framing
-------

A lane is unframed or framed. After a core reset every lane is unframed. An
unframed lane drops every word until a valid word with ``sof`` = 1, which frames
the lane and is that lane's first word of an event. A framed lane ignores
``sof``. Words dropped on an unframed lane are not counted.

An event's first word is the first word taken on any lane after the previous
event end, either a valid word on a framed lane or the word that frames a lane.
On a framed lane, a word with ``lane_tvalid`` and ``lane_tlast`` both high ends
that lane's part of the event. The event ends in the cycle in which every lane
has ended its part, that cycle's ``tlast`` words included. A lane's ``tlast``
counts only once the lane is framed, so an event ends only when all four lanes
are framed. The end clears every lane's ended state, and the lanes stay framed.

A word on a lane whose part has ended, sampled before the event end or in the
cycle of the end itself, belongs to no event. It is dropped and counted as a
lane protocol error.

For example, if lanes 0, 1 and 2 send ``tlast`` in one cycle and lane 3 sends
its ``tlast`` two cycles later, the event ends with lane 3's word, and a word
that lane 1 sends in between is dropped and counted.

Schedule cycle 0 of an event is the rising ``clk`` edge at which the lane pin
registers capture its last word. The event interval and the latency are
counted from it.

Vertex word
-----------

A cycle with ``pv_valid`` = 1 loads ``pv_z`` (signed, in the units of ``z0``)
into a pending vertex. At an event's first word the pending vertex becomes the
current one, provided a vertex word arrived after the previous event's first
word. A vertex word in the same cycle as an event's first word applies to that
event. The current vertex is 0 after a core reset.

An event with no new vertex word keeps the previous current vertex and counts a
missing vertex word. Where two or more vertex words arrive for one event, the
last one wins and each earlier one counts a lane protocol error as the next
vertex word arrives.

Early events
------------

An event whose end comes less than 7S + 32 = 144 cycles after the end of the
last accepted event is an early event. It is dropped whole (no output) and
counted, but it takes an event number, so the receiver sees a gap in the
numbers. A dropped event does not restart the interval, which always counts
from the last accepted end. The first event after a core reset is accepted.

The source's duties
-------------------

Because the interval is measured between event ends, the source must space
the ends of events and not only their starts. It must do the following:

* send every event on all four lanes, with ``sof`` on each lane's first word
  and ``tlast`` on each lane's last word;
* send each event's last word at the same fixed offset from its first word
  (padding with empty words where an event is short), so that events that
  start at least 144 cycles apart also end at least 144 cycles apart;
* send no word of event n + 1 on a lane before every lane has ended event n;
* send one vertex word per event, after the previous event's first word and no
  later than the event's own first word.

A lane that runs a whole event ahead of the others stays misframed, and
counted, until the lanes realign or the core is reset. The event number does
not show this, because it counts the events as they end on the lanes.

Jet output
==========

For each accepted event, exactly 16 beats leave on the jet lane in 16
consecutive cycles with ``jet_tvalid`` = 1 and ``jet_tlast`` = 1 on the 16th.
The beats carry the event's kept jets in order of pT sum, highest first, ties
going to the lower tile number and then to the lower jet index. Beats after
the last jet are padding beats, with bits 43:0 zero. Where the tiles kept more
than 16 jets, the first 16 in that order are sent. Every beat carries the
event's number in bits 51:44. ``jet_tvalid`` is low between bursts, and
``jet_tlast`` and ``jet_tdata`` are then zero. An early event sends nothing.

The latency L runs from the clock cycle in which the event's last word is
presented at the lane ports to the cycle in which the 16th beat is presented at
the jet ports. In register terms, the lane pin registers capture the last word
at cycle 0 and the jet pin registers capture the 16th beat at cycle L - 1. L is
the same for every event and at most 7S + 94 = 206, and the design's value is
L = 8S + 39 = 167. The schedule that sets it is derived in the specification
(Tolentino-JET specification, section Event schedule).

Event numbers
-------------

From release 1.1 the jet lane numbers the events. Every event that ends on the
lanes takes the next number, in the order of the ends, whether it is accepted
or early. An accepted event sends its number modulo 256 in bits 51:44 of all
16 beats of its burst, so a padding beat holds the number alone. An early
event sends nothing, and its number is missing from the bursts. The count
wraps from 255 to 0 and goes on. A ring reset and a take leave it alone, and a
core reset starts it again at 0 (see Resets).

For example, when event 3 is accepted, event 4 is early and event 5 is
accepted, the bursts carry 3 and 5. A padding beat of event 5 is
``0x0000500000000000``, and the jet of tile 2 in the example under Jet word,
sent as a beat of event 5, is ``0x00005421906a0050``. Event 261 sends the same
words.

Because the early rule counts from the last accepted end, an early event and
an accepted one can end in consecutive cycles, in either order, and each takes
its own number.

Truncation flags
----------------

From release 1.3 every beat of a burst tells whether its event lost a
candidate or a jet. Bit 52 is 1 when at least one kept word of the event was
dropped because its region already held S words of the event, which is a
region overflow. Bit 53 is 1 when at least one tile dropped a core jet of the
event beyond its eight, which is a jet dropped. Both flags are the same on all
16 beats of the burst, padding beats included, and both are 0 when nothing of
the event was dropped. The counters count the same drops (see Protocol errors
and counters), so a receiver can tell from the flags which bursts the counts
belong to. Neither flag tells of the jets beyond 16, which are not sent and
not counted.

A flag belongs to the event whose burst carries it and never shows on the
burst of another event. The outcome at the limits is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - flags
   * - the event's last word, or a word in the cycle of its end, is dropped
       from a region
     - bit 52 on that event's burst
   * - region overflows and dropped jets in one event
     - bits 52 and 53 on that event's burst
   * - events at the minimum interval of 144 cycles, the first with drops
     - the first burst flagged and the second not, although the second
       event's candidates reach the tiles as the first burst starts
   * - early event with region overflows between two accepted events
     - no flag on either accepted burst. The early event's overflows stay
       counted.
   * - configuration take between two events
     - each event's flags follow the sets that the event was filtered and
       clustered with
   * - ring reset
     - no effect
   * - core reset that cuts a burst
     - every beat that the burst still sends carries the flags of its event
   * - core reset while an event is open or in flight
     - the event is lost, and the first event after the reset carries only
       its own flags

For example, a padding beat of event 5 whose region list dropped a candidate is
``0x0010500000000000``. When a tile also dropped a core jet of event 5, the
padding beat is ``0x0030500000000000``, and the jet of tile 2 in the example
under Jet word, sent in a burst of event 5 in which only a tile dropped a jet,
is ``0x00205421906a0050``.

Register ring
=============

The ring is a chain of register stages on ``ring_clk``. A packet passes the
``ring_i`` pin register, the top's entry stage (node 0), the tiles in the order
``u_tile0``, ``u_tile1``, ``u_tile2``, ``u_tile3``, ``u_tile7``, ``u_tile6``,
``u_tile5``, ``u_tile4`` (one stage each), the top's return stage and the
``ring_o`` pin register. It is therefore presented at ``ring_o`` 12
``ring_clk`` cycles after the cycle in which it is presented at ``ring_i``. A
cycle with ``ring_i_valid`` = 1 carries one packet, and the ring keeps the
order of packets and neither drops nor adds one outside a ring reset.
``ring_o_data`` has meaning only while ``ring_o_valid`` is high.

Packet
------

=====  ========  ============================================================
bits   field     meaning
=====  ========  ============================================================
31:30  ``op``    0 read, 1 write, 2 commit, 3 reserved (passed unchanged)
29:26  ``node``  0 top, 1 to 8 tiles 0 to 7 (node = 1 + tile number), 15 every
                 tile (writes only)
25:19  ``addr``  0x00 to 0x3F written set, 0x40 to 0x7F committed set and
                 status (read only)
18     ``done``  set by a node that took a write or answered a read, and on a
                 rejected commit
17:0   ``data``  write data, or the register value returned by a read
=====  ========  ============================================================

Operations
----------

A write to an existing address of the written set takes ``data[W-1:0]`` of a
register W bits wide into that node's written set at once and sets ``done``.
With node 15 every tile takes the write. A write to an unknown address, or to
0x40 and above, is ignored and ``done`` stays as it came.

A read puts the addressed register, zero-extended, into ``data`` and sets
``done``. A signed register reads back as its bit pattern (-64 reads as
0x3C0). A read of an unknown address answers 0 with ``done`` set. A read with
node 15, or with a node that does not exist (9 to 14), passes unchanged.

Reads and writes are acted on whatever their ``done`` bit. A commit's ``done``
bit marks it as rejected, and every node passes a rejected commit unchanged.

A commit copies each node's written set into its committed set as it passes
that node. It ignores ``node``, ``addr`` and ``data``, which pass unchanged. At
the entry stage the top accepts a commit when no commit is outstanding, copies
its own written set into its committed set, and sends the commit on with
``done`` = 0. Otherwise it sets ``done`` and the commit goes round rejected. A
commit that arrives with ``done`` already set is passed on and starts nothing.
A commit is outstanding from its acceptance until the handshake that it starts
has completed (see Configuration take). The host learns the outcome from the
returned packet (``done`` = 0 accepted, 1 rejected) and repeats a rejected
commit.

Because the ring keeps order, every write sent before a commit has landed in its
node before the commit passes that node. A write sent after a commit is not
part of it.

Registers
=========

Top node (node 0)
-----------------

============  ====================  =====  ===============
address       name                  width  default
============  ====================  =====  ===============
0x00          ``z_window``          10 u   64
0x01          ``pt_threshold``      16 u   4 (1 GeV)
0x02 + 4k     region k ``eta_lo``   10 s   table below
0x03 + 4k     region k ``eta_hi``   10 s   table below
0x04 + 4k     region k ``phi_lo``   10 s   table below
0x05 + 4k     region k ``phi_hi``   10 s   table below
0x40 to 0x61  committed copies             as 0x00 to 0x21
0x70          region overflows      16     0
0x71          jets dropped          16     0
0x72          lane protocol errors  16     0
0x73          early events          16     0
0x74          missing vertex words  16     0
============  ====================  =====  ===============

Region k runs from 0 to 7, so the region boxes fill 0x02 to 0x21. The region
boxes are the feeder's extended boxes. The status registers 0x70 to 0x74 are
read only (see Protocol errors and counters).

Tile nodes (node 1 + tile number)
---------------------------------

============  ================  =====  =================================
address       name              width  default
============  ================  =====  =================================
0x00          ``r2``            17 u   8464 (R = 92 LSB, about 0.40 rad)
0x01          ``core_eta_lo``   10 s   the tile's core box
0x02          ``core_eta_hi``   10 s   the tile's core box
0x03          ``core_phi_lo``   10 s   the tile's core box
0x04          ``core_phi_hi``   10 s   the tile's core box
0x40 to 0x44  committed copies         as 0x00 to 0x04
============  ================  =====  =================================

Default boxes
-------------

Region k sits in column c = k mod 4 and row r = k / 4, where row 0 holds
regions 0 to 3 (the north tiles) and row 1 regions 4 to 7 (the south tiles).
Its core box is eta in [-512 + 256c, -257 + 256c], and phi in [0, 511] for row
0 or [-512, -1] for row 1. The default extended box is the core box widened by
64 on every side and clamped to [-512, 511]. Tile k's default core box is
region k's core box. All bounds are inclusive.

======  ============  ============  ============  ============
region  extended eta  extended phi  core eta      core phi
======  ============  ============  ============  ============
0       -512 to -193  -64 to 511    -512 to -257  0 to 511
1       -320 to 63    -64 to 511    -256 to -1    0 to 511
2       -64 to 319    -64 to 511    0 to 255      0 to 511
3       192 to 511    -64 to 511    256 to 511    0 to 511
4       -512 to -193  -512 to 63    -512 to -257  -512 to -1
5       -320 to 63    -512 to 63    -256 to -1    -512 to -1
6       -64 to 319    -512 to 63    0 to 255      -512 to -1
7       192 to 511    -512 to 63    256 to 511    -512 to -1
======  ============  ============  ============  ============

Configuration take
==================

Every setting exists four times. The written set changes with each write
packet. The committed set is copied from the written set as an accepted commit
passes the node. In the ``clk`` domain the pending set is copied from the
committed set by a take, and the active set, which the logic runs on, is copied
from the pending set by an apply.

When an accepted commit comes back to the top's return stage, the top raises a
request into the ``clk`` domain. The ``clk`` side makes the take once it sees
the request, sees no ring reset, and no earlier take is still waiting for its
apply. The take is one ``clk`` cycle in which the feeder's pending set is
copied from the top's committed set and the status counters are copied into a
snapshot. In the next cycle ``cfg_take`` is at the feeder and at every tile
(the same cycle at every tile), and each tile copies its own committed set into
its pending set. The ``clk`` side acknowledges from the take on. The ring side
takes the snapshot into the status registers when it sees the acknowledge and
drops the request. The ``clk`` side drops the acknowledge when it sees the
request low, and the commit stops being outstanding when the ring side sees the
acknowledge low. A commit captured at ``ring_i`` at edge S + 4 or earlier is
then rejected, and one captured at S + 5 or later is accepted (edges R and S as
under Resets during a take). The committed sets cannot change from the
commit's acceptance until then, because every other commit is rejected and no
take is made during a ring reset, so the take copies them safely across the
clock boundary.

The apply follows the take in one of two ways:

* The feeder loads its active set from its pending set as soon as no event is
  open, at once when ``cfg_take`` comes between events and otherwise in the
  cycle in which the open event ends. The next event to start is therefore
  filtered with the new set, and the tiles' ``list_cfg_apply`` rides on the
  start beat of that event's load. If that event turns out early and is
  dropped, the tiles' apply waits for the start beat of the next accepted
  event (or for the idle apply below), while the feeder keeps its new set.
* When the block is idle, the take applies at once, to the feeder and, by
  ``list_cfg_apply`` alone, to the tiles. The block is idle when no event word
  has been sampled since the last event end, no accepted event waits for its
  load, and every tile has passed the end of its window for the last accepted
  event (8S + 4 = 132 cycles after its start beat). A take that waits applies in
  the first cycle in which the block becomes idle, if no event comes first.

The new sets apply to the first event whose first word is captured at the lane
pins at the edge that ends the cycle in which ``cfg_take`` is at the feeder, or
later. An event whose first word was captured at an earlier edge runs wholly on
the old sets. For example, with the take in the cycle after ``clk`` edge 2
after R, an event whose first word is captured at edge 4 runs on the new sets,
and one whose first word is captured at edge 3 on the old.
Every event is filtered and clustered with sets from one and the same take.

The ring side loads the status registers from the snapshot at edge S + 2, so a
read captured at ``ring_i`` at edge S + 2 or later returns the counters as they
stood at that commit's take. A commit that is accepted proves that
the previous one has completed, so the host reads the counters of a commit once
its next commit has been accepted.

Resets
======

Each reset clears only its own domain.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - ``clk`` domain
     - ``ring_clk`` domain
   * - ``rst_n`` alone
     - Lanes unframed, current vertex 0, queues and banks empty, tiles idle,
       pending and active sets at their defaults, counters 0, next event
       number 0, jet lane idle, take logic idle.
     - Kept: written and committed sets, status registers and the packets on
       the ring. Commits are still accepted, and their take waits until the
       core leaves reset.
   * - ``ring_rst_n`` alone
     - Kept: events flow on the active set and keep their numbers, and a
       take already made still applies. No take is made while the ring reset
       is seen.
     - Written and committed sets at their defaults, status registers 0,
       packets on the ring lost, no commit outstanding.
   * - both together
     - as ``rst_n`` alone
     - as ``ring_rst_n`` alone

After a core reset alone the core runs on the default sets until the host
commits again, because the committed sets may hold settings that differ from
the defaults. An event in flight at a core reset is lost, and a jet burst can
stop short of its ``jet_tlast``. Every beat that such a burst sends carries its
event's number. A receiver must drop a burst that ends without ``jet_tlast``.
A commit whose handshake was under way at the core reset still completes, and
whether its sets apply after the reset is given under Resets during a take
below. Either way the host's new commit after the reset gives the sets it
wants.

After a ring reset alone the core keeps running on its active set. The ring
reset is seen in the ``clk`` domain within two ``clk`` cycles, long before the
ring's own synchroniser and reset registers clear the sets at least two
``ring_clk`` cycles later, and no take is made while it is seen, so no take
copies a half-cleared set.

Reset timing
------------

Edges are counted on the clock of the domain, edge 1 being the first rising
edge after the reset pin changes. Where the pin changes within a setup time of
edge 1, the synchroniser may see the change one edge later, and every edge
number in the table moves up by one.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - ``rst_n``
     - ``ring_rst_n``
   * - minimum time low
     - 16 ``clk`` cycles and 3 ``ring_clk`` cycles, whichever is longer
     - 4 ``ring_clk`` cycles
   * - outputs idle
     - ``jet_tvalid`` low from the cycle after edge 4 of the fall
     - ``ring_o_valid`` low from the cycle after edge 4 of the fall
   * - first accepted transfer
     - a lane or vertex word captured at edge 6 after the rise; words
       captured at edge 5 or earlier are ignored
     - a packet captured at edge 5 after the rise; packets captured at edge 4
       or earlier are lost

``ring_o`` can still present packets up to edge 3 of a ring reset's fall. They
were on the ring and are lost with it, so the host discards every packet
returned after the fall.

The core reset must last 3 ``ring_clk`` cycles (60 ns, 64 ``clk`` cycles at 943 ps
and 73 at 833 ps) in function mode because it clears the acknowledge of a handshake that
may be under way, and the ring side's synchroniser must see that clear for at
least one cycle. Sixteen ``clk`` cycles cover the synchroniser and the
pipelined reset tree of the top and the tiles. The ring reset's 4 cycles cover
its synchroniser and the reset pipeline to the tiles.

A lane word captured before the first accepted edge is ignored and does not
frame a lane, so the first event after a core reset must start at or after that
edge with ``sof`` set on every lane. A ring packet captured before its first
accepted edge is lost. While ``rst_n`` is low the ring ports keep working,
and while ``ring_rst_n`` is low the lanes and the jet lane keep working.

The first event after a core reset is number 0. An event whose last word is
captured at edge 3 of the fall or earlier still ends and takes a number of the
old count. Where its burst has not been sent by then, it is lost with the rest
of the core's state: the burst is not sent, or is cut short where the jet pins
have not captured its 16th beat by edge 3.

The numbers do not show a core reset. After a burst of event 254, a lost event
255 and a reset, the next burst carries 0, exactly as after an early event 255.
The receiver must learn of core resets from the system, and the numbers of
several builders stay in step only when their core resets are applied
together.

Resets during a take
--------------------

The handshake of a commit starts at the ``ring_clk`` edge R that presents the
returning commit on ``ring_o_valid``, which is the edge that raises the
request. When no ring reset is seen and no take waits for its apply, the
``clk`` side makes the take in the cycle after ``clk`` edge 2 after R and
raises the acknowledge at edge 3, so S = R + 1. The ring side samples the
acknowledge at ``ring_clk`` edge S and drops the request at edge R + 3, and the
``clk`` side drops the acknowledge two or three ``clk`` cycles later, about 67
``clk`` cycles after R in all (about 75 at 833 ps). A reset of either domain at its minimum length
whose fall comes in this time has the outcome below. Edges of a reset are
counted as in Reset timing.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - reset
     - outcome
   * - ``rst_n``, edge 3 of the fall before ``ring_clk`` edge R + 1
     - The ring side never sees the acknowledge, and the commit stays
       outstanding through the reset. After the reset the ``clk`` side makes
       the take, again if it had made it before, and the sets apply to the
       first accepted event, also to one whose first word is captured at the
       first accepted edge. The commit then ends as usual.
   * - ``rst_n``, edge 3 of the fall after ``ring_clk`` edge R + 1
     - The commit ends while the core is in reset, and the core runs on the
       default sets after it.
   * - ``ring_rst_n``, low at the first ``clk`` edge after R
     - No take is made. The core keeps its active set, the commit is lost,
       and after the ring reset no commit is outstanding.
   * - ``ring_rst_n``, still high at the first ``clk`` edge after R
     - The take is made before the ring reset is seen, and its sets apply as
       for any take. The written and committed sets and the status registers
       are cleared by the ring reset as usual.

A reset whose edge comes within one ``clk`` cycle of the boundary in the table
can have either outcome, because a synchroniser may see a change one edge later.
After a core reset in either case, a commit that enters the ring 10 ``ring_clk``
cycles or more after ``rst_n`` rises is accepted.

Where the commit stayed outstanding through the core reset, the ``clk`` side
makes its take in the cycle after edge 4 of the rise and raises the
acknowledge at edge 5, one edge before the first accepted lane word. S is then
the first ``ring_clk`` edge after that edge 5, and the commit ends as under
Configuration take.
One ``clk`` cycle earlier or later at edge 5 can therefore move the commit's
end by a whole ``ring_clk`` cycle.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - resource and requests
     - outcome
   * - one region, kept words on several lanes in one cycle
     - All are taken, in lane order (lane 0 first). The region's write queue
       takes up to four words a cycle.
   * - one region, more than S kept words in an event
     - The first S in arrival order are stored, and later ones are dropped and
       counted as region overflows.
   * - write queue, the last S words of event n and the first S of event n + 1
       back to back
     - All are held. The queue has 3S/2 + 4 = 28 entries, enough for two full
       bursts of four words a cycle.
   * - write queue, end of an early event
     - The early event's words still in the queue are discarded (the write
       pointer goes back to the event's start), none of its words reach a tile,
       and the next event takes its bank slot.
   * - bank, queue write and reader read of one event
     - A word is read at least one cycle after it was written, never at the
       same address on the same edge.
   * - bank, writes of event n + 1 and reads of event n
     - They use different slots (slot = accepted events mod 4).
   * - jet memory, jets of several tiles in one cycle
     - Every jet is kept. Its address {slot, tile, jet index} fixes its place,
       whatever the order of arrival.
   * - jet memory, collection writes and merge reads
     - An event's words are read only after they were written. Writes of the
       next event go to another slot.
   * - any memory, read and write at one address on one edge
     - Never issued by the schedule. The real memory's outcome is undefined,
       and the behavioural models stop with an error. The bank wrapper drops
       such a read, and the bank's output holds, because the random state
       before the first core reset can issue one.
   * - commit and event boundary
     - The new sets apply from the first event whose first word is sampled
       after the take. Feeder and tiles of one event always use the sets of one
       take.
   * - take and early event
     - The feeder applies at the early event's first word, the tiles at the
       next accepted start beat or at an idle apply.
   * - idle take and a new word
     - The take applies at once only if the tiles have also finished the last
       accepted event. An event whose first word is sampled after the apply
       runs on the new sets.
   * - commit and commit
     - The second is rejected (``done`` = 1) from the first one's acceptance until
       the first one's handshake has completed.
   * - write and commit on the ring
     - Ring order decides. A write ahead of the commit is part of it, and a
       write behind it is not.
   * - vertex word and an event's first word in one cycle
     - The vertex applies to that event.
   * - two vertex words for one event
     - The last wins, and each earlier one counts a lane protocol error.
   * - ``cfg_take`` and ``list_cfg_apply`` at a tile
     - Never in the same cycle. Takes are at least 8 ``clk`` cycles apart.
   * - ring reset and take
     - No take is made while the ring reset is seen in the ``clk`` domain.

Protocol errors and counters
============================

A kept word is one that passes the feeder's filter, and its extended boxes
decide its regions (Tolentino-JET specification, section Feeder and regions).

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - case
     - outcome
     - counter
   * - word on a lane after its ``tlast``, before or in the cycle of the event end
     - dropped
     - lane protocol errors, +1 a word
   * - more than one vertex word for an event
     - the last wins
     - lane protocol errors, +1 for each earlier word as the next vertex word
       arrives
   * - no vertex word for an event
     - previous vertex kept
     - missing vertex words, +1
   * - event ending less than 7S + 32 = 144 cycles after the last accepted end
     - dropped whole, no output
     - early events, +1
   * - kept word for a region that already has S words of this event
     - dropped from that region
     - region overflows, +1 for each word and region
   * - core jet beyond eight in a tile
     - dropped, ``jet_overflow`` pulses
     - jets dropped, +1
   * - word on an unframed lane
     - dropped
     - none
   * - kept word in no extended box
     - dropped
     - none
   * - jet with its axis outside the tile's core box
     - dropped
     - none
   * - more than 16 jets in an event
     - the first 16 are sent
     - none

The counters are 16 bits wide, count in the ``clk`` domain from 0 at a core
reset, saturate at 65535, and are never cleared by a read. Counts made during
an event that then turns out early stay counted. They are read through the
snapshot (see Configuration take).

Clustering tile
===============

Tile ports
----------

All tile ports sit on the tile's south edge and are registered at the pins
inside the tile. The tile's constraints give each port 55% of the period
outside the tile.

==================  ===  =====  ============  ===============================
port                dir  width  clock         meaning
==================  ===  =====  ============  ===============================
``clk``             in   1                    core clock
``ring_clk``        in   1                    ring clock
``rst_n``           in   1      ``clk``       synchronous, active low
``ring_rst_n``      in   1      ``ring_clk``  synchronous, active low
``tile_id``         in   3      static        tied at the top, K for
                                              ``u_tile``\ K
``list_valid``      in   1      ``clk``       the beat holds a candidate
``list_data``       in   36     ``clk``       list word
``list_start``      in   1      ``clk``       beat 0 of an event
``list_slot``       in   5      ``clk``       beat index 0 to S - 1
``list_cfg_apply``  in   1      ``clk``       active set := pending set
``cfg_take``        in   1      ``clk``       pending set := committed set
``jet_valid``       out  1      ``clk``       a jet on ``jet_data``
``jet_data``        out  44     ``clk``       jet word
``jet_index``       out  3      ``clk``       order in which the tile kept
                                              the jet, 0 to 7
``jet_overflow``    out  1      ``clk``       one-cycle pulse for each core
                                              jet beyond eight
``ring_i_valid``    in   1      ``ring_clk``  packet valid
``ring_i_data``     in   32     ``ring_clk``  packet
``ring_o_valid``    out  1      ``ring_clk``  packet valid
``ring_o_data``     out  32     ``ring_clk``  packet
``scan_en``         in   1                    shift mode
``scan_in``         in   3                    [0], [1] ``clk`` chains,
                                              [2] ``ring_clk`` chain
``scan_out``        out  3                    tied low in the RTL
==================  ===  =====  ============  ===============================

Both tile resets come already synchronised from the top. The tile has the
same minimum reset lengths as the top (16 ``clk`` cycles, 4 ``ring_clk``
cycles). Its list ports accept a start beat presented in the first cycle in
which ``rst_n`` is presented high at the tile pin, or later, and ``jet_valid``
is low from the second cycle after ``rst_n`` is first presented low.

Tile timing
-----------

Cycle 0 of the tile is the cycle in which ``list_start`` and beat 0 are at the
tile's input ports.

* Beats 0 to S - 1 arrive in the consecutive cycles 0 to S - 1, with
  ``list_slot`` equal to the beat index. Valid beats are packed from beat 0,
  and beat 0 carries ``list_start`` even when the region is empty.
  ``list_data`` has meaning only with ``list_valid`` and holds the last word
  read on the other beats.
* Every jet of the event has left the tile's output ports by cycle 8S + 4
  (132), at most one a cycle. The tile's schedule is fixed and does not depend
  on the data.
* The next ``list_start`` comes no earlier than cycle 7S + 32 (144).
* ``list_cfg_apply`` comes with ``list_start`` or alone (an idle apply), and the
  active set is loaded from the pending set in any cycle in which it is high. A
  start beat with ``list_cfg_apply`` is clustered with the new set.
* ``cfg_take`` strobes are at least 8 ``clk`` cycles apart and never in the
  same cycle as ``list_cfg_apply``.

A tile's ring node holds its written and committed sets in the ``ring_clk``
domain and its pending and active sets in the ``clk`` domain. A ring reset sets
the written and committed sets to the defaults, and a core reset sets the
pending and active sets to the defaults, each leaving the other domain alone.

The 18-slot derivative
======================

Release 2.0 builds the same ports, word formats, registers, resets and protocol with
S = 18 candidate slots a region. Its levels are ``jet_tile_s18`` (module ``jet_tile``) and
``jet_builder_s18`` (module ``jet_builder``), and every port keeps its name and width.
``list_slot`` is 5 bits wide in both releases and carries beats 0 to 17 in the derivative.
Where this interface gives a formula in S, the derivative takes S = 18. The figures that change
are these.

==========================================================  =========  =========
item                                                        S = 16     S = 18
==========================================================  =========  =========
candidates stored for a region in one event                 16         18
constituent count in a jet word (bits 40:36)                1 to 16    1 to 18
beats a tile receives, ``list_slot`` values                 0 to 15    0 to 17
every jet left the tile by its cycle 8S + 4                 132        148
next ``list_start`` no earlier than tile cycle 7S + 32      144        158
event interval, 7S + 32 (an event ending sooner is early)   144        158
latency L = 8S + 39, the same for every event               167        183
latency limit 7S + 94                                       206        220
write queue entries, and the worst back-to-back stream      28, 25     28, 27
==========================================================  =========  =========

The derivative's RTL carries the event number in bits 51:44 and the truncation flags in bits
52 and 53 of every beat, with the function given in sections Event numbers and Truncation
flags, so bits 63:54 are the only zero bits of a beat. At the minimum interval of 158 cycles
the next event's load comes one cycle before the previous event's burst starts
(Tolentino-JET specification, section The 18-slot derivative), and every burst still carries
its own event's number, its own flags and all of its own jets. For example, when event 7 drops
a region candidate and a tile jet and event 8 follows 158 cycles after it with no drop, every
beat of event 7's burst has bits 53:52 = 11 and bits 51:44 = 7, and every beat of event 8's has
bits 53:52 = 00 and bits 51:44 = 8.

Both testbenches print ``FIGURE slots`` with the value of ``SLOTS``. The top testbench's
sustained run also prints the interval and the latency, and the tile testbench the merge
iteration and its last jet.

==================================  ==================  ===============================
figure                              limit at S = 18     the design's value
==================================  ==================  ===============================
``FIGURE slots``                    18                  18
``FIGURE event_interval_cycles``    at most 158         158
``FIGURE latency_min_cycles``       at most 220         183
``FIGURE latency_max_cycles``       at most 220, equal  183
                                    to the minimum
``FIGURE merge_iteration_cycles``   at most 7           7
``FIGURE tile_last_jet_cycles``     at most 148         146
==================================  ==================  ===============================

The ring inputs keep their budget of 9 ns, and the derivative's top also keeps hold for ring
data that changes up to 15 ps before the mean ``ring_clk`` arrival at its registers (a minimum
input delay of -15 ps), because the chip's flat view counts the tiles' earlier ring registers
into that mean.
