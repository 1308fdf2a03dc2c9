Yssingeaux-LRF interface reference
==================================

This reference gives every port and register of ``lrf_tile`` and
``lrf_strip`` and the outcome wherever two requests can meet on one resource.
Protocol terms (maps, lanes, modes, schedule, training) are defined in the
*Yssingeaux-LRF specification*.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - fabric clock, 888.8 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``bond_tx_data``
     - out
     - 144
     - ``clk``
     - north
     - transmit data bonds, group ``g`` at bits ``18g+17:18g``
   * - ``bond_tx_ctrl``
     - out
     - 10
     - ``clk``
     - north
     - transmit control bonds
   * - ``bond_rx_data``
     - in
     - 144
     - ``clk``
     - north
     - receive data bonds
   * - ``bond_rx_ctrl``
     - in
     - 10
     - ``clk``
     - north
     - receive control bonds
   * - ``flit_tx_valid``
     - in
     - 2
     - ``clk``
     - south
     - transmit flit valid, bit 0 the older
   * - ``flit_tx_data``
     - in
     - 128
     - ``clk``
     - south
     - transmit flits, lane 0 at bits 63:0
   * - ``flit_tx_credit``
     - out
     - 2
     - ``clk``
     - south
     - one credit for each set bit
   * - ``flit_tx_ready``
     - out
     - 1
     - ``clk``
     - south
     - transmit direction accepts flits; while low the stop clears its credits
   * - ``flit_rx_valid``
     - out
     - 2
     - ``clk``
     - south
     - receive flit valid, ``00``, ``01`` or ``11``
   * - ``flit_rx_data``
     - out
     - 128
     - ``clk``
     - south
     - receive flits, lane 0 at bits 63:0
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring word valid from the previous node
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - west
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - ring word valid to the next node
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - east
     - ring word to the next node
   * - ``scan_in``
     - in
     - 8
     - shift
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - east
     - scan chain outputs, low in the RTL until the chains are stitched
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - resets bypass their synchronizers, receive bond registers load 0

Strip ports
-----------

The strip has the tile's bond and flit ports eight times wider, tile ``t`` at
slice ``t`` (for example ``bond_tx_data[144t+143:144t]``,
``flit_tx_valid[2t+1:2t]``, ``flit_tx_ready[t]``). The bond ports of the
strip lie directly above those of the tile, on the north edge, and the flit
ports directly below, on the south edge. The flit ports pass through one
spine register stage in each direction; bonds pass through port buffers
only.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``bond_tx_data``, ``bond_tx_ctrl``
     - out
     - 1152, 80
     - ``clk``
     - transmit bonds of the eight tiles
   * - ``bond_rx_data``, ``bond_rx_ctrl``
     - in
     - 1152, 80
     - ``clk``
     - receive bonds of the eight tiles
   * - ``flit_tx_valid``, ``flit_tx_data``
     - in
     - 16, 1024
     - ``clk``
     - transmit flit ports
   * - ``flit_tx_credit``, ``flit_tx_ready``
     - out
     - 16, 8
     - ``clk``
     - credits and ready of each tile's transmit port
   * - ``flit_rx_valid``, ``flit_rx_data``
     - out
     - 16, 1024
     - ``clk``
     - receive flit ports
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1 each
     -
     - as for the tile
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - host requests; a word transfers when valid and ready are high
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - root can take a word; low in ring reset and while an access is pending
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - responses to the host; the host takes every word
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - shift
     - chains 0 to 7 through the tiles, chains 8 and 9 of the strip's own flip-flops
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - as for the tile

The host port is on the west edge of the strip, both directions. Inside the
strip the ring runs from the root to ``u_tile_0`` and on to ``u_tile_7``,
whose output returns to the root.

Host port protocol
~~~~~~~~~~~~~~~~~~

The host sends a request frame, header then data word, on ``ring_in_*``; each
word transfers in a cycle with ``ring_in_valid`` and ``ring_in_ready`` high.
After the data word the root holds ``ring_in_ready`` low until it has sent
the response frame on ``ring_out_*``. The response is a response or error
response header followed by the data word. The data word of a write request
is the value written; that of a read request is ignored. The response header
has hop count 0 and the tag and address of the host's request header. A
header of a response kind from the host gets an error response.

Tile registers
--------------

Registers are 16 bits wide and addressed by word. Fields not listed read 0
and ignore writes. A read or write of an address not listed gets an error
response. A write to a read-only register is ignored and gets a response.
The data word of a write response and of an error response is 0. All
registers are in the ``clk`` domain and are cleared by the fabric reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - rw
     - [0] ``tx_enable``, [1] ``rx_enable``, [2] ``tx_bond_test``, [3] ``rx_bond_test``
   * - 0x001
     - ``STATUS``
     - ro
     - [1:0] transmit state (0 down, 1 train, 2 run, 3 bond test); [4:2]
       receive state (0 disabled, 1 wait down, 2 wait marker, 3 run, 4 bond
       test); [9:5] transmit ``W``; [14:10] receive ``W``
   * - 0x002
     - ``STICKY``
     - w1c
     - [0] ``link_down``, [1] ``checksum``, [2] ``align`` (training offset or
       skew beyond ``L``), [3] ``overflow``, [4] ``tx_drop`` (a flit arrived
       in a cycle in which ``flit_tx_ready`` was low)
   * - 0x003
     - ``CHECKSUM``
     - ro
     - [7:0] transmit map checksum, [15:8] receive map checksum
   * - 0x004
     - ``TX_MODE``
     - ro
     - two bits for each data group ``g`` at ``[2g+1:2g]``: 0 down, 1 fallback, 2 healthy
   * - 0x005
     - ``RX_MODE``
     - ro
     - as ``TX_MODE``, for the receive map
   * - 0x006
     - ``REVISION``
     - ro
     - tile revision, 0x0002 (not listed in revision 1)
   * - 0x020 + 2g, 0x021 + 2g
     - ``TX_MAP``
     - rw
     - group ``g`` (0 to 8): low word bonds 15 to 0, high word [1:0] bonds 17
       and 16; for the control group (``g = 8``) the low word [9:0] holds its
       bonds and the high word reads 0
   * - 0x040 + 2g, 0x041 + 2g
     - ``RX_MAP``
     - rw
     - as ``TX_MAP``, for the receive map
   * - 0x060 + 2g, 0x061 + 2g
     - ``BT_FLAGS``
     - w1c
     - sticky bond error flags, laid out as ``RX_MAP``
   * - 0x080 + g
     - ``BT_COUNT``
     - rw
     - error count of receive group ``g`` (0 to 8), saturating at 0xFFFF. Any write clears
       it. In revision 2 a read also restarts it

Revisions
~~~~~~~~~

Release 1.1 holds revision 1 of the tile, releases 1.2 and 1.3 revision 2,
releases 1.4 and 1.5 revision 3, release 1.6 revision 4 and release 1.7
revision 5. Revisions 1 and 2 differ in two registers only:

.. list-table::
   :header-rows: 1

   * - register
     - revision 1
     - revision 2
   * - ``REVISION`` (0x006)
     - not listed: a read or write gets an error response
     - reads 0x0002; a write is ignored and gets a response
   * - ``BT_COUNT`` read
     - returns the count and leaves it. Errors between the read and the
       clearing write are lost
     - returns the count and restarts it on the clock edge that loads the
       read data, from the error of that cycle

Revision 3 mends faults of revision 2 in the receiver, the ring node and the
transmit flit port, and revisions 4 and 5 mend the ring node's handshake
after a ring reset; none of them changes a register. Their ``REVISION`` also
reads 0x0002, so software cannot tell them from revision 2, and what is
given here for revision 2 holds for revisions 3 to 5 as well.

In revision 2 every error of a group is therefore in exactly one value that a
read returns, until the count reaches 0xFFFF. It stays there until the next
read or write. The read restarts the count whether or not the group's bonds
are checked, because the read opens the group's clock gate for that edge.

Every access to a tile whose fabric clock is stopped or whose fabric domain
is in reset also gets an error response, so an error response from 0x006
alone does not show revision 1. Software takes the revision from a read of
0x006 only after a normal response from ``STATUS`` of the same tile, and
takes it again after every fabric reset.

A read whose value never reaches the host still restarts the count. After a
timeout or a ring reset, software reads ``STATUS`` of the tile until a read
gets a normal response, and counts the ``BT_COUNT`` values of that interval
as lost. The cases are listed under Colliding requests.

Strip registers
---------------

Addressed with hop count 15. They are in the ``ring_clk`` domain and cleared
by the ring reset. Access rules are those of the tile registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``SEQ_CTRL``
     - rw
     - [0] ``start`` (writing 1 starts the sequencer; reads 0), [15:8] tile mask, reset value 0xFF
   * - 0x001
     - ``SEQ_STATUS``
     - ro
     - [0] busy, [1] done, [2] error (an error response during the last sequence)
   * - 0x002
     - ``SEQ_DWELL``
     - rw
     - bond test dwell in ``ring_clk`` cycles, reset value 256

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two flits of one cycle for one group (neighbouring schedule entries
       naming the same group)
     - both are dealt in that cycle only if the group buffer has room for
       two; otherwise the first alone is dealt and the second waits. The
       merger pops both in one cycle only if the FIFO holds two. Order is kept
   * - a flit on ``flit_tx_*`` while ``flit_tx_ready`` is low, the cycle
       before ready rises included
     - the flit is dropped and ``STICKY.tx_drop`` is set; no credit is returned
   * - a flit on ``flit_tx_*`` in the last cycle in which ``flit_tx_ready`` is
       high
     - the flit is lost with the queue as the direction goes down.
       ``STICKY.tx_drop`` is not set and no credit is returned
   * - a write to ``TX_MAP`` while ``tx_enable`` or ``tx_bond_test`` is set, or
       to ``RX_MAP`` while ``rx_enable`` is set
     - refused with an error response; the map is unchanged
   * - a write to ``CTRL`` that sets an enable and the bond-test bit of the
       same direction together
     - refused with an error response; ``CTRL`` is unchanged
   * - a write to ``CTRL`` that sets ``tx_bond_test`` while ``tx_enable`` is
       set, or the reverse (likewise for receive), also where the same write
       clears the bit that is set
     - refused with an error response, so going between the bond test and
       an enable takes two writes
   * - a ring access to a tile whose fabric domain is in reset, or enters it
       during the access
     - error response, unless the node sampled the acknowledge before the
       reset reached the tile, as the specification gives under Resets; the
       reset clears the registers in either case
   * - a ring access during a ring reset
     - dropped; the host gets no response and ``ring_in_ready`` is low until
       16 ``ring_clk`` cycles after release. An access that the tile had
       handed to its registers is finished with its own address, data and
       kind, and so is one whose request the tile's synchronizer passes on
       for two edges in a row, once the tile's fabric clock runs. A request
       that the synchronizer had taken in but not yet passed on when the
       reset asserted, as one that only its first stage held with the fabric
       clock stopped, is dropped once the clock runs and changes no register;
       so is any request that the reset cuts short. The first access after
       the reset waits for the tile's access, is performed once and gets its
       own response
   * - a host access while the sequencer runs
     - the root alternates between the host and the sequencer, one access at
       a time; the order between them is free
   * - a write of ``SEQ_CTRL.start`` while the sequencer is busy
     - the start is ignored and the running sequence goes on with the tile
       mask that it started with; the written tile mask is kept for the next
       start
   * - a write of ``SEQ_DWELL`` while the sequencer is busy
     - the new value applies from the next tile's dwell
   * - an access that the tile finishes more than 192 ``ring_clk`` cycles
       after its node took the request
     - the access takes effect, and the node drops its response; the
       requester gets an error response at the timeout
   * - a request for a tile whose ring node still holds a timed-out access
     - dropped; the requester gets an error response at the timeout
   * - ``BT_FLAGS`` write-one-to-clear in the same cycle as a new error on
       that bond
     - the flag stays set
   * - ``BT_COUNT`` write in the same cycle as a new error
     - the count reads 0 afterwards; the error of that cycle is lost
   * - ``BT_COUNT`` read in the same cycle as a new error (revision 2)
     - the read returns the count without that error, and the count restarts
       at 1, so the error is in the next read's value
   * - ``BT_COUNT`` read while no bond of the group is checked, its clock gate
       closed (after the bond test, or with both spares carrying lanes;
       revision 2)
     - the gate opens for the read's edge, and the count restarts at 0
   * - ``BT_COUNT`` read at 0xFFFF (revision 2)
     - the read returns 0xFFFF and the count restarts from the error of that
       cycle
   * - ``BT_COUNT`` read that times out while the tile's fabric clock is
       stopped (revision 2)
     - the host gets an error response at the timeout. The tile performs the
       read once its clock runs, which restarts the count, and the node drops
       the read's response, so no later request gets the first read's value
   * - ``BT_COUNT`` read under way at the tile during a ring reset
       (revision 2)
     - the count restarts and the access is dropped with no response
   * - read of ``REVISION`` while the tile's fabric domain is in reset or its
       fabric clock is stopped
     - error response, as for any access to such a tile
   * - ``CTRL`` write that clears ``tx_enable`` while the tile's fabric clock is
       stopped
     - the host gets an error response at the timeout. The write lands once
       the clock runs again, as the specification gives under Register ring,
       and the transmitter goes down after the training cycle in which it
       lands. The far receiver never runs if that cycle is 24 or less, and
       runs and then counts one link-down if it is 25 or more
   * - ``CTRL`` write that sets ``rx_enable`` while the far transmitter runs
     - the receiver stays in wait down (``STATUS`` receive state 1), delivers
       nothing and sets no sticky bit until the far transmitter's next
       link-down, then trains with it
   * - ``STICKY`` clear in the same cycle as a new event
     - the bit stays set
