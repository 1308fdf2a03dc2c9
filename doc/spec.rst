Yssingeaux-LRF specification
============================

Yssingeaux-LRF is the hybrid-bond lane-repair fabric between the core die and
the cache die bonded beneath it. It is built in ASAP7 as one strip,
``lrf_strip``, holding eight identical hardened tiles ``lrf_tile``
(``u_tile_0`` to ``u_tile_7``, west to east) and the strip's own logic. The
fabric clock ``clk`` is the cache die's clock at 1.125 GHz (888.8 ps), or at
1.25 GHz (800 ps) in the faster speed grade, which has the same function,
registers and latencies in cycles. The register ring runs on ``ring_clk`` at
200 MHz, asynchronous to ``clk``, in both grades.

This document is the specification that the RTL, the testbench, the reference
model and the layout are built and checked against. Ports, registers and the
outcome of colliding requests are given in the interface reference
(*Yssingeaux-LRF interface reference*). Integration rules are in
*Yssingeaux-LRF integration notes*.

Levels and size
---------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - own cells, plan
     - implementation
   * - ``lrf_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - 25,000, corrected to 40,000
     - hardened partition, signal routing M1 to M6
   * - ``lrf_strip``
     - top
     - 13,000, corrected to 7,500
     - top level, signal routing M1 to M7, supply on M8 and M9

There are no macros, so every queue and FIFO is built from flip-flops. The
tile parameter ``DESKEW_DEPTH`` (2 to 4) sets the depth of each receive
group's deskew FIFO and is the sizing parameter of the tile. At the first
synthesis the tile had 39,617, 44,207 and 49,235 cells at depths 2, 3 and 4,
far above the planned 25,000, so the depth nearest the plan, 2, is used. The
planned sizes are corrected to 40,000 cells for the tile and 7,500 for the
strip's own logic, with all their function built and nothing added
(run record *Tile size by deskew depth*). The locked cell ceilings
of 50,000 and 26,000 are unchanged.

Function
--------

Each tile carries one transmit direction (core die to cache die) and one
receive direction (cache die to core die). In each direction the tile has
eight data groups of 18 bonds (16 lanes and 2 spares) and one control group
of 10 bonds (8 lanes and 2 spares), 154 bonds per direction. Flits are 64
bits. The mesh stop offers up to two flits per cycle on the transmit flit
port, and the tile delivers up to two flits per cycle on the receive flit
port.

Transmit path
~~~~~~~~~~~~~

The distributor queues incoming flits and deals them to the data groups in
the order of the weighted round-robin schedule. Each transmit group holds up
to two flits, serializes each flit into beats and steers its lanes onto the
surviving bonds. The control group carries one frame-valid lane for each
data group, high on the first beat of each flit.

Receive path
~~~~~~~~~~~~

Each receive group registers its bonds, steers the surviving bonds back onto
lanes, aligns its data to its frame-valid lane, deserializes the beats into
flits and writes them into its deskew FIFO. The merger pops the FIFOs in the
schedule order, so flits leave in the order in which the far die dealt them,
whatever the rates of the groups and the skew between them.

Bond test and register ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bond test unit sends a PRBS on every transmit bond that carries no lane
and checks every receive bond that carries no lane. In the bond-test state
it covers all bonds, control bonds included. The register ring connects the
host port of the strip to the registers of every tile. The strip's test
sequencer runs the bond test over the ring and writes the receive maps from
the error flags.

Bond link
---------

Bond numbering
~~~~~~~~~~~~~~

In each direction, data group ``g`` (0 to 7) uses bond bits ``18g+17`` to
``18g`` of ``bond_tx_data`` (or ``bond_rx_data``), bond ``b`` of the group
being bit ``18g+b``. The control group uses ``bond_tx_ctrl[9:0]`` (or
``bond_rx_ctrl``). Group 8 denotes the control group in registers and
tables.

Repair map
~~~~~~~~~~

The repair map of a direction is its failed-bond mask, 154 bits: bit
``18g+b`` for bond ``b`` of data group ``g`` and bit ``144+b`` for control
bond ``b``. A set bit marks a failed bond. Each tile holds a transmit map and
a receive map. The transmit map of one die must equal the receive map of the
far die for the same bonds. The test sequencer builds receive maps, and the
host copies each to the far die's transmit map.

Lane steering
~~~~~~~~~~~~~

One rule steers every group: lane ``i`` is carried by the ``i``-th surviving
bond of the group, counting from bond 0 (lane 0 on the lowest surviving
bond). With at most two failed bonds this is shift steering, and lane ``i``
lands on bond ``i``, ``i+1`` or ``i+2``. In fallback the same rule places
lanes 0 to 7 on the eight lowest surviving bonds. Every bond that carries no
lane carries the bond test pattern, failed bonds and unused spares included.

Group modes
~~~~~~~~~~~

Let ``n`` be the number of failed bonds of a data group and ``c`` the number
of failed control bonds. The control group has ``s = 10 - c`` surviving bonds
and ``k = min(8, s)`` control lanes. Control lane ``j`` (for ``j < k``) carries
the frame-valid lane of data group ``j``. When data group ``j`` is down,
control lane ``j`` stays low. It is still a lane, so its bond carries no bond
test pattern and is not checked.

.. list-table::
   :header-rows: 1

   * - condition
     - mode
     - beats per flit
     - lanes
     - frame-valid lane
     - weight
   * - ``g < k``, ``n <= 2``
     - healthy
     - 4
     - 16
     - control lane ``g``
     - 2
   * - ``g < k``, ``3 <= n <= 10``
     - fallback
     - 8
     - 8
     - control lane ``g``
     - 1
   * - ``g >= k``, ``n <= 9``
     - fallback
     - 8
     - 8
     - lane 8 of the group (its ninth surviving bond)
     - 1
   * - otherwise
     - down
     - none
     - none
     - none
     - 0

With ``c <= 2`` every group has its control lane. With ``c = 3`` group 7 loses
its control lane and runs in fallback, so a direction with all data bonds
healthy carries 1.875 flits per cycle, and 1.75 with ``c = 4``.

Beat format
~~~~~~~~~~~

In a healthy group, beat ``k`` (0 to 3) of a flit carries flit bits
``16k+15`` to ``16k``, bit ``16k+i`` on lane ``i``. In fallback, beat ``k``
(0 to 7) carries flit bits ``8k+7`` to ``8k``, bit ``8k+i`` on lane ``i``.
The frame-valid lane is high on beat 0 and low on every other beat. A receiver
drops a flit whose frame-valid lane is high on any other beat, because only a
transmitter that goes down in mid-flit drives it so, and its last beats would
be all ones. Beats of
one flit are sent in consecutive cycles. Between flits a group may idle, with
its data lanes and frame-valid lane low.

Schedule
~~~~~~~~

The weighted round-robin schedule is built from the modes of the eight data
groups. The first pass lists, in ascending group order, every group of weight
1 or more, and the second pass every group of weight 2. The schedule has
``W`` entries (0 to 16). Flit ``m`` of a direction since it last started is
dealt to the group of entry ``m mod W``. A direction with ``W = 0`` is down.

Two neighbouring entries can name the same group (``W = 1``; entries
``[0..7, 0]`` with groups 1 to 7 in fallback; ``[0..6, 7, 7]`` shapes such as
``0..7`` then ``7`` with groups 0 to 6 in fallback; ``[g, g]`` with one
healthy group). The distributor deals into the second of two such entries in
the same cycle only when that group has room for two flits, and the merger
pops the second only when that group holds two.

The sustained rate is ``W/8`` flits per cycle, at most 2. Each group in
fallback costs one eighth of a flit per cycle and each group that is down
costs a quarter.

Map checksum
~~~~~~~~~~~~

The checksum of a map is the CRC-8 with polynomial ``x^8 + x^2 + x + 1``
(0x07), initial value 0, no reflection and no final inversion, over the 154
map bits fed in order from bit 0 to bit 153. Each tile computes the checksum
of its transmit map and of its receive map.

Link state
~~~~~~~~~~

A transmit direction is in one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - bonds
   * - down
     - fabric reset; ``tx_enable`` low; ``W = 0``; leaving bond test
     - every data and control bond high
   * - train
     - ``tx_enable`` set while down, with ``W > 0`` and bond test off
     - the training sequence on the lanes, PRBS on unused bonds
   * - run
     - the training sequence has ended
     - flits on the lanes, PRBS on unused bonds
   * - bond test
     - ``tx_bond_test`` set while ``tx_enable`` is low
     - PRBS on every bond, control bonds included

The transmitter stays down for at least 16 cycles each time it enters down,
whatever ``tx_enable`` does meanwhile. Every receive group therefore sees the
link-down before any group sees a training marker, at any skew up to the
limit, and a running receiver that the link-down sends to wait down still
sees it there.

Traffic never holds a frame-valid lane high in two consecutive beats. A
receiver that sees a frame-valid lane of any group that is not down high in
two consecutive cycles takes the link as down. It drops any part-received
flit, empties its deskew FIFOs, returns its merger to entry 0, sets the
sticky bit ``link_down`` and ignores its input until it has completed
training. Because the transmitter drives every bond high, this holds for a
group whose frame-valid lane is on its ninth bond, and for a control group
with any number of failed bonds. Only a link-down seen while the direction
runs sets ``link_down``. The link-down that a receiver waits for in wait down,
and the all-high bonds that it sees in wait marker until the far transmitter
starts training, do not set it.

A receive direction is in one of five states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - disabled
     - ``rx_enable`` low; input ignored, FIFOs empty, merger at entry 0
   * - wait down
     - input ignored until a link-down is seen
   * - wait marker
     - link-down seen; each group searches for the training marker
   * - run
     - every group that is not down has trained; flits are accepted
   * - bond test
     - ``rx_bond_test`` set while ``rx_enable`` is low; link state is ignored and every bond is checked

Setting ``rx_enable`` enters wait down. A receiver therefore accepts nothing
from a transmitter that was already running when the receiver was enabled,
and joins only after the far transmitter has gone down and trained again. A
receive group counts a link-down only on frame-valid samples taken from the
second ``clk`` edge after its clock starts, because until then its bond
registers and steering can still hold samples from before the enable and
follow an earlier map.
The host enables a link in this order: far transmitter disabled, receiver
enabled, far transmitter enabled. Each step is a ring access that completes
before the next is issued, so the receiver sees the far transmitter held
down before it trains. Any receive error (checksum mismatch, training skew
beyond the limit, deskew FIFO overflow, a link-down while running) returns
the receiver to wait down after the flush, so the host only needs to disable
and enable the far transmitter to recover.

Training
~~~~~~~~

Training lasts 32 cycles, numbered ``t = 0`` to 31 from the first cycle of
the train state, and is sent on every group that is not down at once. In
each group the data lanes (16 when healthy, 8 in fallback) and the frame-valid
lane carry:

.. list-table::
   :header-rows: 1

   * - cycle ``t``
     - data lanes
     - frame-valid lane
   * - 0 to 7
     - 0
     - 0
   * - 8 (marker)
     - all 1
     - 1
   * - ``10 + 2i``, ``i = 0`` to 7
     - 0
     - bit ``i`` of the transmit map checksum
   * - other cycles up to 31
     - 0
     - 0

The first flit may start at ``t = 32``, on entry 0 of the schedule. Flits
offered to the transmit flit port are accepted only from then on (see
``flit_tx_ready``).

In wait marker, each receive group looks for the frame-valid marker (its
frame-valid lane 1 after a cycle at 0) only after its own frame-valid lane has
shown the link-down, and for the data marker (all its data lanes 1 in a cycle
after a cycle with all of them 0) only from cycle ``L + 1`` after the first
cycle of its latest link-down, the first cycle in which its frame-valid lane
is high after a high cycle. That count starts from the group's own link-down
in whatever state the direction is, so a running receiver counts from the
link-down that sends it to wait down. The cycle exactly ``L`` after the
link-down is not searched, because a link-down right after a beat 0 shows its
two high cycles one cycle early, and with the data lanes ``L`` cycles late
their rising edge falls on that cycle. Until
then a late group, or data lanes later than their frame-valid lane, can still
carry the end of the traffic or of an abandoned training, or the rising edge
of the link-down itself, and none of these may be taken for a marker. The
offset between the two markers is ``d = t_data - t_fv``. If ``|d| <= L`` the
group delays the earlier of the two by ``|d|`` cycles, ahead of the
deserializer, for as long as the direction runs. It then reads the checksum
from the aligned frame-valid lane at marker + ``2 + 2i`` and compares it with
the checksum of its own receive map. A frame-valid lane that is high alone in
an odd cycle from marker + 3 to marker + 17 is a checksum error, and the group
trains after marker + 17. The marker of a group is the later of
its two markers. A group whose offset exceeds ``L``, whose checksum differs,
or whose marker arrives more than ``L`` cycles after the first marker of any
group, fails training. A group that has no marker ``L`` cycles after the
first marker of any group fails training in the next cycle. A link-down seen in wait marker by a group that has
found its markers means that the far transmitter has started again, and
returns the receiver to wait down, from which it joins the next training. A
group that has not found its markers is not counted, because a group later
than the limit can still show the far transmitter's first link-down after
another group's marker, and must fail on its skew instead. A frame-valid lane
that is high in two consecutive cycles during the checksum is such a
link-down and never a checksum error. Every group that is not down must
train before the direction runs. Deserializing in each group starts with the
first frame-valid beat after its checksum.

Skew limit and deskew depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew is counted in whole cycles at the bond input registers, between the
lanes of one group and its frame-valid lane, and between groups. The skew
limit is ``L = 4 DESKEW_DEPTH - 6`` cycles, 2 cycles at the depth of 2 that
the tile is built with (6 at 3, 10 at 4). At full rate a group whose data
arrives ``s`` cycles before the latest group accumulates about ``s/4`` flits
ahead of the merger, and a group in fallback adds about one flit to the
occupancy of the healthy groups. The cycle model of the reference model
(*Yssingeaux-LRF models*, Reference model) measures the largest skew that
never overflows a FIFO at full rate as ``4 DESKEW_DEPTH - 5`` cycles with a
group in fallback and ``4 DESKEW_DEPTH - 1`` with all groups healthy. ``L``
keeps one cycle below the first. Skew beyond ``L`` fails training, and a skew
that grows beyond ``L`` after training can overflow a FIFO, which sets the
sticky bit ``overflow`` and takes the direction to wait down.

Credits and the transmit flit port
----------------------------------

The transmit flit port is a credit interface with a ready signal. The tile
holds a queue of 12 flits, at least twice the credit round trip of 6 cycles
at two flits per cycle. ``flit_tx_ready`` is high only while the transmit
direction runs and its fabric domain is out of reset. While it is low, the
mesh stop sends nothing and clears its credit count, and the tile drops any
flit that arrives and empties its queue. When ``flit_tx_ready`` rises, the
tile grants 12 credits on ``flit_tx_credit``, two per cycle, starting in the
same cycle. After that it returns one credit for every flit that leaves the
queue. Each set bit of ``flit_tx_credit`` is one credit. The stop may set a
bit of ``flit_tx_valid`` only for a flit for which it holds a credit. Lane 0
of the port (``flit_tx_valid[0]``, ``flit_tx_data[63:0]``) is older than lane
1 when both are valid. A single flit may arrive on either lane.

``flit_tx_ready`` stays low for at least 8 cycles whenever it falls, so that
every flit sent before the stop saw it fall has arrived and been dropped
before new credits are granted. The spine register delays ready, credits and
flits alike by one cycle. The tile judges each flit by ``flit_tx_ready`` in
the cycle in which the flit reaches its port. A flit that the stop sends in
either of the last two cycles in which the strip's ``flit_tx_ready`` is high
therefore reaches the tile after its ready has fallen, is dropped and sets
``tx_drop``.

The receive flit port carries valid and data only. The mesh stop accepts
every flit. ``flit_rx_valid`` reads ``00``, ``01`` or ``11``, and lane 0 is
the older flit.

Pipeline and latency
--------------------

Latency is counted in cycles of ``clk`` at the strip's ports, with all groups
healthy, zero skew and no contention. A flit driven on ``flit_tx_*`` in cycle
0 has its last beat on ``bond_tx_data`` in cycle ``N_tx``. A flit whose beat
0 is driven on ``bond_rx_data`` in cycle 0 is on ``flit_rx_*`` in cycle
``N_rx``.

.. list-table::
   :header-rows: 1

   * - transmit stage
     - cycle
     - receive stage
     - cycle
   * - strip spine register
     - 1
     - bond input registers, beats 0 to 3
     - 1 to 4
   * - tile input register, queue bypassed when empty
     - 2
     - steering and deserializer
     - 5
   * - deal into the group buffer
     - 3
     - deskew FIFO write
     - 6
   * - steering, beat 0 in the bond register
     - 4
     - merger pop into the tile output register
     - 7
   * - beats 1 to 3
     - 5 to 7
     - strip spine register
     - 8

The planned latencies are ``N_tx = 7`` and ``N_rx = 8``, against the limits
of 9 and 10 that the cache die's protocol fixes. The two spare cycles in each
direction are held for a retiming stage that flat timing may need.

The merger's schedule pointer advances by 0, 1 or 2 in one cycle, and the
next pair of entries depends on whether the present pair's heads are present.
The merger registers a window of the next four schedule entries with their
groups, so that the pop count only selects among precomputed successors. The
distributor's pointer, which depends on the room in the group buffers, uses
the same structure.

Bond test
---------

Every transmit group owns a 7-bit PRBS generator for the polynomial
``x^7 + x^6 + 1``. Bond ``b`` of a group carries a fixed linear combination
of the generator state, chosen so that every bond of a group carries a
different phase of the same sequence. Any bond carrying the pattern therefore
satisfies ``x(t) = x(t-6) xor x(t-7)`` and never shows seven zeros in a row.

Every receive bond has a self-synchronizing checker with a 7-cycle history.
A checked bond is in error in a cycle where it breaks the recurrence or shows
its seventh zero in a row. Errors are ignored for the first 8 cycles after a
bond becomes checked. A bond is checked in bond test (every bond) and, while
the direction trains or runs, when it carries no lane and is not failed in
the receive map. A receive direction trains from the first training marker
that any of its groups sees, so the all-high bonds of a far transmitter that
is down are not checked. Each error sets the bond's sticky flag and adds one,
saturating, to the error count of its group (one count per cycle with any
error in the group).

In revision 2 of the tile (release 1.2) a read of a group's count returns it
and restarts it in the same access. The count restarts on the ``clk`` edge
that loads the read data, from the error of that cycle, so that each error of
the group is in exactly one value that a read returns until the count
saturates. The read strobe is decoded from the access without a register and
joins the enable of the group's clock gate, since the gate is closed whenever
no bond of the group is checked. The revisions are told apart by the
``REVISION`` register, as the *Yssingeaux-LRF interface reference* gives under
Tile registers.

Register ring
-------------

The ring is 16 data bits and a valid, in ``ring_clk``. Frames are two words,
a header and a data word, in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:14
     - kind: 0 write request, 1 read request, 2 response, 3 error response
   * - 13:10
     - hop count: 0 to 7 a tile, 15 the strip's own registers
   * - 9
     - tag, copied into the response
   * - 8:0
     - register address

A ring node that receives a request with hop count 0 takes it off the ring
and performs it. A node forwards any other request with its hop count less
one, and forwards responses unchanged. Tiles are thus addressed by their
position on the ring and need no identity pins. A node never stalls the
ring. The root issues one request at a time and waits for its response before
issuing the next, so a node can always send its response when it is ready.
The response carries the address and tag of the request, hop count 0, and
the read data (0 for a write and for an error response).

A node forwards each frame whole or drops it whole. A node sends its response
only within 192 ``ring_clk`` cycles of taking the request and drops it after
that, so every response that is sent reaches the root before its timeout on a
ring of up to 31 tiles, and no response can answer a later request. The
access itself is still performed. A node starts its response only in a cycle
in which no frame passes it, and drops a frame whose header arrives under the
response's data word. A request for a node that still holds an earlier
access is dropped and ends in its own timeout. A request with a hop count of 8
to 14 passes every tile and returns to the root, which answers it with an
error response.

A tile's registers live in its ``clk`` domain. The node passes each access
through one four-phase request and acknowledge handshake into ``clk``, with
the address and data held stable in ``ring_clk`` registers while the request
or the ``clk`` side's synchronized request is high. A request that reaches a
tile whose fabric domain is in reset gets an error response, and so does one whose fabric domain enters reset during
the handshake before the node has sampled the acknowledge (see Resets). The root answers the host with an error response when no response
returns within 256 ``ring_clk`` cycles, and drops a later response whose tag
does not match. The root sets the tag of each request that it sends on the
ring and inverts it for the next.

Each side of the handshake passes the other's signal through a two-stage
synchronizer. The ``clk`` side holds a busy flag from taking an access until
its acknowledge has fallen, and passes it and its synchronized request back
to the ring side, each through a synchronizer of its own. It starts an
access on the edge after its synchronized request rises, and hands it to the
registers on the next edge only if the synchronized request is still high;
otherwise it drops the access and clears the busy flag. The node raises
the request for a new access only once it sees the acknowledge of the
previous one, the busy flag and the synchronized request all low, and it
loads the new access's address and data on the edge that raises the request.
The ``clk`` side lowers the acknowledge only once it sees the request
low. The register access then
takes place as follows, where an edge is a rising edge and a synchronizer
that resolves early or late can take one edge less or more.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - the node raises the request
     - third ``ring_clk`` edge after the acknowledge falls, or as soon as the
       node has taken the frame if the acknowledge is already low
   * - the access is performed (``clk`` side)
     - third ``clk`` edge after the request rises
   * - the register loads, and a count read restarts its count
     - fourth ``clk`` edge after the request rises
   * - the acknowledge rises
     - fifth ``clk`` edge after the request rises
   * - the acknowledge falls
     - third ``clk`` edge after the request falls

While the tile's fabric clock is stopped, an access that arrives at the node
waits there and the host gets an error response at the timeout. If the
clock stopped before the acknowledge of the previous access had fallen, the
acknowledge falls on the third ``clk`` edge after the clock runs again. The
request rises on the third ``ring_clk`` edge after that, and the waiting
access loads its register on the fourth ``clk`` edge after the request. In
the testbench's ring case, which releases the clock on a ``ring_clk`` edge,
the register loads 23 ``clk`` edges after the release at 800 ps and 21 at
888.8 ps. If the acknowledge had already fallen, the
node has raised the request while the clock was stopped, and the register
loads on the fourth ``clk`` edge after the clock runs again, at any ratio of
the two clocks.

A ``CTRL`` write that clears ``tx_enable`` in training cycle ``t`` (the
register loads on the edge that starts cycle ``t``) ends training there. The
transmitter sends cycles 0 to ``t`` and is down from cycle ``t + 1``. The far
receiver trains after cycle 25 (see Training), so it can train only if ``t``
is 25 or more. With ``t`` of 24 or less it sees the link-down in wait marker,
returns to wait down and never runs, and its ``link_down`` stays clear. With
``t`` of 25 or more it runs, then sees the all-high bonds as a link-down while
running, sets ``link_down`` and returns to wait down. A write
that lands once training has ended takes the transmitter from run to down,
with the same outcome at the far receiver.

The root joins the host port and the test sequencer onto the ring. It issues
no frame until 16 ``ring_clk`` cycles after its own ring reset has been
released, which covers every tile's ring reset pipeline, and holds
``ring_in_ready`` low until then.

Test sequencer
~~~~~~~~~~~~~~

The host starts the sequencer through the strip's registers. For each tile
in its tile mask, the sequencer sets both bond-test bits of ``CTRL`` with
both enables low, clears the bond error flags, waits ``SEQ_DWELL`` cycles of
``ring_clk``, reads the nine error-flag register pairs and writes each into
the same group's receive-map pair, then clears the bond-test bits. A failed
bond, or one whose far transmitter sends no pattern, is thereby marked failed
in the receive map. The sequencer reports done, and any error response that
it received, in ``SEQ_STATUS``.

The tiles are taken in ascending order. The dwell is counted from the
response to the last flag clear of a tile to the first flag read, with the
value of ``SEQ_DWELL`` at that response. An error response ends the work on
its tile. The sequencer then clears the tile's bond-test bits if it had set
them, and goes on with the next tile. A tile with an enable set refuses the
bond-test write, so it is left unchanged.

A fabric reset during a sequence makes it void, and the host runs it again.
After a sequence that did not end done without error, the host writes
``CTRL`` = 0 to each tile of the mask.

Resets
------

Each level has one reset synchronizer for each domain, with asynchronous
assertion and two stages, followed by a plain register stage and a registered
distribution tree of two stages. Every other flip-flop takes reset as a
synchronous input, so reset asserts and releases on its clock's edges. In
``test_mode`` the synchronizers pass the reset port straight through. Each
clock gate's enable is forced on while its domain is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect of this reset alone
     - minimum low time
   * - ``rst_n`` (fabric)
     - clears every ``clk`` register of the level, the maps and ``CTRL``
       included; flits in flight are dropped; ``flit_tx_ready`` is low until
       the transmit direction runs again; the transmitter drives every bond
       high; ring accesses to the tile get error responses
     - 30 ns
   * - ``ring_rst_n`` (ring)
     - clears every ``ring_clk`` register; ring frames in flight are dropped
       and the host's pending access gets no response; maps, control
       registers and traffic are untouched; ``ring_in_ready`` is low until 16
       ``ring_clk`` cycles after release
     - 30 ns

The fabric reset's minimum covers its synchronizer and pipeline in ``clk``
(5 cycles, 4.4 ns) and the ring side's view of it through a two-stage
synchronizer and one register in ``ring_clk`` (4 cycles with the sampling
edge, 20 ns), so that a handshake in progress is aborted. The ring reset's
minimum covers its synchronizer and pipeline in ``ring_clk`` (5 cycles, 25
ns); the ``clk`` side of a handshake follows within 3 ``clk`` cycles. A write
that is in its handshake when the ring reset asserts may or may not take
effect. The reset lowers the node's request, and the ``clk`` side goes on as
for any request, once the fabric clock runs if it was stopped. An access
that it has handed to the registers is finished there, and so is one whose
request its synchronizer passes on for two edges in a row, with the address,
data and kind of that request. A request that the synchronizer had taken in
but passes on for one edge alone, as one that only its first stage held when
the fabric clock stopped, starts no register access and changes no register.
The node raises the request of the first access after the reset only once it
sees the ``clk`` side's acknowledge, busy flag and synchronized request all
low, so the first access is performed once and gets its own response, or an
error response at the timeout while the fabric clock is stopped. No port accepts a
transfer while the logic behind it is in reset: ``flit_tx_ready`` and ``ring_in_ready`` are low, the receiver is disabled.

A fabric reset that asserts during a ring access ends the tile's handshake
on both sides. The node raises the request on a ``ring_clk`` edge. The fabric
side performs the register access on the fourth ``clk`` edge after it and
raises the acknowledge on the fifth. Five ``clk`` cycles (4.4 ns) fit in one
``ring_clk`` cycle, so the next ``ring_clk`` edge always samples the
acknowledge high, and the ring side takes the read data and error flag two
``ring_clk`` edges after that. The fabric reset reaches the node's ``clk``
registers on the fourth ``clk`` edge after ``rst_n`` falls. That edge clears
the acknowledge, the busy flag, the pending access and the request
synchronizer, and no register access starts after it. The read data and error
flag are kept, because the ring side may be loading them. The response
follows from the order of that edge and the ``ring_clk`` edges of the access.

.. list-table::
   :header-rows: 1

   * - fourth ``clk`` edge after ``rst_n`` falls
     - response
   * - before the ``ring_clk`` edge that samples the acknowledge
     - error response, sent as soon as the ring side sees the reset
   * - at or after it
     - the access's own response

A write whose register access came before that ``clk`` edge has taken
effect, and the reset then clears the register. The ring side sees the
fabric domain out of reset from the third ``ring_clk`` edge after the fifth
``clk`` edge after ``rst_n`` rises, at most 19.4 ns after it rises. A request
whose data word the node registers before that edge gets an error response
without a handshake. In the strip a request from the host port takes longer
than that to reach the first tile, so an access that the host starts in the
first ``ring_clk`` cycle after ``rst_n`` rises gets its own response.

A reset reaches the ports behind it by the fourth rising edge of their clock
after its pin falls, because the synchronizer asserts at once and the
register stage, the two tree stages and the port's own register follow. The
strip's ``ring_in_ready`` is low from the fourth ``ring_clk`` edge after
``ring_rst_n`` falls. At both levels ``flit_tx_ready`` is low and every
transmit bond is high from the fourth ``clk`` edge after ``rst_n`` falls.
