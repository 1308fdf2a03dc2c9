Yssingeaux-LRF integration notes
================================

These notes are for the chip team that places ``lrf_strip`` between the core
cluster and the L2 slices. The strip is one hard block that holds eight
hardened ``lrf_tile`` blocks in a row with its own logic in two bands beside
them. Ports and registers are in the *Yssingeaux-LRF interface reference*,
and the floorplan, clock trees and power grid are derived in the
*Yssingeaux-LRF physical design*.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final routed
databases into ``build/handoff/lrf_tile/`` and ``build/handoff/lrf_strip/``.
The routed levels must exist first (``make gds`` at each level), and the tile
is written before the strip, because the strip is timed on the tile's own
views. ``make handoff FLOW_VARIANT=eco`` writes the views of the variant
``eco``, which holds revision 5 at release 1.2's clock; without the variant it
writes release 1.1's. The sizes below are those of release 1.6's layouts
(``make handoff FLOW_VARIANT=eco HANDOFF=build/handoff_eco`` on commit
4b5f3ed, seven minutes on two threads for both levels); the reference
registers are those of release 1.2's layouts.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - tile
     - strip
     - written by
   * - layout
     - ``LEVEL.gds``
     - 64 MB
     - 111 MB, the tile merged in
     - the final stage's stream from the final DEF with the cells' GDS
   * - abstract
     - ``LEVEL.lef``
     - 102 kB
     - 780 kB
     - the routed database, with every occupied layer obstructed over the whole outline
   * - timing model
     - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1.7 MB each
     - none, the strip is the top
     - each corner in a session of its own, on that corner's parasitics
   * - netlist
     - ``LEVEL.v``
     - 5.9 MB, 45,170 instances
     - 2.1 MB, 20,317 instances
     - the routed database, without taps, fill and decap cells
   * - parasitics
     - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 55 MB each
     - 20 MB each
     - each corner in a session of its own, extracted from the routed wires
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - 0.3 MB each
     - 2.1 MB each
     - the project's constraints of the mode, read on the routed level and written back as plain commands

``make handoff GRADE=1250 FLOW_VARIANT=1250 HANDOFF=build/handoff_1250``
writes the views of the 1.25 GHz grade from its own routed levels and its own
functional constraints, the same files under ``build/handoff_1250/``. On the
grade's layouts of release 1.6 (commit 4b5f3ed) both levels took seven
minutes on two threads beside other runs.

.. list-table::
   :header-rows: 1

   * - view, 1.25 GHz grade
     - tile
     - strip
   * - ``LEVEL.gds``
     - 66 MB
     - 113 MB, the tile merged in
   * - ``LEVEL.lef``
     - 102 kB
     - 780 kB
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1.7 MB each
     - none
   * - ``LEVEL.v``
     - 5.9 MB, 45,117 instances
     - 2.2 MB, 21,195 instances
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 55 MB each
     - 20 MB each
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - 0.3 MB each
     - 2.1 MB each

The corners are SS (0.63 V, 100 C), TT and FF of the ASAP7 libraries. The
strip's netlist instantiates ``lrf_tile`` eight times, so the tile's
netlist, LEF, Liberty and SPEF are part of the strip's hand-off. The strip's
SPEF holds the strip's own nets only. Each tile instance takes the tile's
SPEF under its own path (``u_tile_0`` to ``u_tile_7``) for flat timing.

The kit's extraction rules have one process corner, so the three SPEF files
of a level hold the same wires and the same total capacitance on every net.
They differ only in how a few hundred coupling capacitances are split
between neighbours.

The tile's timing models are written from its functional constraints without
their driving cells, because a model would count a port's driving cell into
every arc. The source latency is set to 0, so each arc carries the tile's own
clock tree. They are the same models on which the strip was built and signed
off.

Constraints
~~~~~~~~~~~

The project's constraint files count every port delay from the register
nearest the mean clock arrival of its clock, which a timer can only find on
the built tree. The hand-off files therefore come from a timer session that
read the routed level with the parasitics of all three corners and then the
project's file of the mode. They name that register for each port delay
(``-reference_pin``), and they hold no sourced script. With all corners
loaded the register is the one nearest the mean at all of them, so that one
file serves every corner.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - reference register
   * - tile
     - ``clk``
     - ``u_tx_group_1.select[107]$_DFF_P_``
   * - tile
     - ``ring_clk``
     - ``u_ring_node.in_valid$_DFF_P_``
   * - strip
     - ``clk``
     - ``u_reset_sync.second$_DFF_PN0_``
   * - strip
     - ``ring_clk``
     - ``u_ring_root.host_header[7]$_DFFE_PP_``
   * - tile, 1.25 GHz grade
     - ``clk``
     - ``u_rx_group_5.data.u_steer.lane[5].select[0]$_DFF_P_``
   * - tile, 1.25 GHz grade
     - ``ring_clk``
     - ``u_ring_node.take_wdata[10]$_DFFE_PP_``
   * - strip, 1.25 GHz grade
     - ``clk``
     - ``u_spine_1.tile_tx_data[117]$_DFF_P_``
   * - strip, 1.25 GHz grade
     - ``ring_clk``
     - ``u_ring_root.ring_out_data[1]$_DFF_P_``

``make reference-offsets`` reads a routed level one corner at a time, as
sign-off does, and gives each reference register's offset from its clock's
mean arrival at that corner. On release 1.2's layouts (the release build of
commit 8345555) the four registers above are still those that the hand-off
files name with all three corners loaded, and they lie within 0.035 ps of
the tile's mean and within 1.18 ps of the strip's. On release 1.0's layouts
they lay within 0.02 and 1.33 ps.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - SS
     - TT
     - FF
   * - tile
     - ``clk``
     - -0.035 ps
     - +0.035 ps
     - -0.031 ps
   * - tile
     - ``ring_clk``
     - +0.008 ps
     - -0.003 ps
     - -0.009 ps
   * - strip
     - ``clk``
     - +1.183 ps
     - +0.108 ps
     - -0.778 ps
   * - strip
     - ``ring_clk``
     - +0.281 ps
     - -0.152 ps
     - -0.377 ps
   * - tile, 1.25 GHz grade
     - ``clk``
     - -0.014 ps
     - -0.047 ps
     - +0.055 ps
   * - tile, 1.25 GHz grade
     - ``ring_clk``
     - +0.028 ps
     - +0.027 ps
     - +0.021 ps
   * - strip, 1.25 GHz grade
     - ``clk``
     - -1.153 ps
     - +0.769 ps
     - +2.053 ps
   * - strip, 1.25 GHz grade
     - ``ring_clk``
     - +0.293 ps
     - +0.021 ps
     - -0.149 ps

On the grade's layouts (commit 9896822) the grade's four registers are those
that its hand-off files name, within 0.055 ps of the tile's mean and within
2.05 ps of the strip's.
Sign-off reads each corner alone and takes the register nearest the mean at
that corner, so its port delays can differ from the hand-off files by about
that much.

``make handoff`` holds each file to four conditions, and fails otherwise:

#. It names no helper script or procedure.
#. The same timer reads it on the routed database without a warning, finds the
   same clocks and the same worst setup and hold slack at every endpoint as
   with the project's file, and writes it back unchanged.
#. OpenROAD reads it on the final DEF with the SS parasitics without a
   warning and writes it back unchanged.
#. OpenSTA reads it on the hand-off netlist with the SS parasitics without a
   warning and writes it back unchanged.

Each GDS must have its level as the only top cell, on the outline of the
final DEF, and the strip's GDS must hold the tile's own layout at each of the
eight places that the DEF gives. ``make handoff`` runs no equivalence, DRC or
LVS check of its own. The GDS is the same stream that the level's sign-off
reads, and the tile's LEF and Liberty are those of ``make views``, which the
strip's flow and sign-off read.

Placement
---------

Both levels are placed upright (R0). Each LEF obstructs every layer that the
level uses over its whole outline.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - signal layers
     - supply pins
     - layers free above
   * - tile
     - 230.256 x 59.13 um
     - M2 to M6
     - M6
     - M7 to M9
   * - strip
     - 1950 x 73.17 um
     - M2 to M7
     - M9
     - none

In the strip, tile ``t`` stands at x = 19.008 + 240.24 t um and y = 8.64 um,
so the channels between tiles are 9.984 um wide. A tile's pins lie on the
tracks of its own origin, and each tile must stand on a whole M5 pitch of
0.048 um, or the router finds no access to its pins. Rows are cut from the
channels and from the row along each tile's north and south edge. The strip
routes its signals over the tiles on M7 only.

The chip routes no signal over the strip. The strip's bond pins face the
bond I/O cells to the north, and its flit ports face the mesh stops to the
south.

Tile pins
~~~~~~~~~

Coordinates are the centres of the pins from the tile's origin, in um.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - position
   * - ``bond_tx_data``, ``bond_tx_ctrl``, ``bond_rx_data``, ``bond_rx_ctrl``
     - 308
     - north
     - M5
     - x 1.45 to 228.83, group 0 at the west, control group at x 108.1 to 122.2
   * - ``flit_tx_valid``, ``flit_tx_data``
     - 130
     - south
     - M5
     - x 95.96 to 114.54
   * - ``flit_tx_credit``, ``flit_tx_ready``
     - 3
     - south
     - M5
     - x 114.68 to 114.97
   * - ``rst_n``, ``ring_rst_n``, ``clk``, ``ring_clk``
     - 4
     - south
     - M5
     - x 115.12, 115.26, 115.40 and 115.55
   * - ``flit_rx_valid``, ``flit_rx_data``
     - 130
     - south
     - M5
     - x 115.69 to 134.27
   * - ``ring_in_valid``, ``ring_in_data``
     - 17
     - west
     - M4
     - y 2.08 to 9.76
   * - ``ring_out_valid``, ``ring_out_data``
     - 17
     - east
     - M4
     - y 2.08 to 9.76, each level with its input
   * - ``scan_in``
     - 8
     - west
     - M6
     - chain 0 at y 54.48 to chain 7 at y 4.62
   * - ``scan_out``
     - 8
     - east
     - M6
     - level with ``scan_in``
   * - ``scan_en``, ``test_mode``
     - 2
     - west
     - M6
     - y 7.44 and 8.08
   * - ``VDD``, ``VSS``
     - 11 straps each
     - inside
     - M6
     - see below

The bond pins are 0.741 um apart, and bit ``b`` of a group's transmit and
receive bonds stand side by side. Ring and scan ports of neighbouring tiles
meet straight across a channel, so the strip joins them with short wires in
the channel.

Strip pins
~~~~~~~~~~

The strip's bond ports stand straight above the tile bond pins and its flit
ports straight below the tile flit pins, on the same layers, so each port of
tile ``t`` is at the tile's x plus 19.008 + 240.24 t um.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - position
   * - ``bond_*``
     - 2,464
     - north
     - M5
     - x 20.46 to 1929.52, above each tile
   * - ``flit_*``
     - 2,104
     - south
     - M5
     - x 114.97 to 1834.96, below each tile
   * - ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``
     - 4
     - south
     - M5
     - x 974.27, 974.75, 975.23 and 975.71, in the channel between tiles 3 and 4
   * - ``ring_in_valid``, ``ring_in_data``
     - 17
     - west
     - M4
     - y 2.08 to 9.76
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - 18
     - west
     - M4
     - y 10.24 to 18.40
   * - ``scan_in``, ``scan_out``
     - 10 each
     - west, east
     - M6
     - chains 0 to 7 at y 63.12 to 13.26, level with the tiles' chains, chains 8 and 9 at y 3.66 and 4.94
   * - ``scan_en``, ``test_mode``
     - 2
     - west
     - M6
     - y 16.08 and 16.72
   * - ``VDD_bump_X_Y``, ``VSS_bump_X_Y``
     - 39 each
     - inside
     - M9
     - one at each bump, see below

Supply
------

The supply is 0.7 V on ``VDD`` and ``VSS`` and enters the strip only from
the bumps above it. The specification's limit of 3% static drop at 1.25 times
the virus power is 2.4% at the virus power, of which 0.6% is the tile's share
against its M6 pins and 1.8% is the strip's, from the bumps to the tiles'
pins.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - straps
     - connection
   * - tile
     - M6
     - 11 of each rail, 0.288 um wide, across the core from x 1.08 to 229.176 um
     - the tile's supply pins
   * - strip
     - M7
     - 0.544 um every 2.7 um a rail, over the whole strip
     - onto the tiles' M6 pins, with cuts 0.34 and 0.08 um apart
   * - strip
     - M8
     - 2.0 um every 6.4 um a rail, east-west over five eighths of the height
     -
   * - strip
     - M9
     - 2.0 um, VSS and VDD in turns every 3.125 um
     - three straps of the rail under each bump pad

The tile's straps lie in three bands, densest over the bond registers at the
north. ``VDD`` is at y 42.36 to 55.86 um every 2.7 um, then at 32.77, 24.67
and 16.57 um, then at 9.23 and 3.83 um. Each ``VSS`` strap lies 0.384 um
south of its ``VDD`` strap. The tile's share of the drop holds only where
every M6 strap is joined from above along its length, as the strip's M7
straps join them every 2.7 um.

The bumps are 50 um apart in two rows at y 11.585 and 61.585 um, the first
column at x 25 um and the last at x 1925 um, VDD and VSS in a checkerboard
with VDD at the south-west corner. Each pin ``VDD_bump_X_Y`` or
``VSS_bump_X_Y`` is named for its bump's centre and holds the segments of
the rail's three M9 straps under that bump's 20 um pad. These pins are the
strip's only supply connections, and each must be fed by its bump. The
routed tile reads 0.401% of drop on ``VDD`` and 0.398% on ``VSS``, and the
strip 1.43% and 1.47%, both under the virus load.

Clocks
------

``clk`` is the cache die's clock, 888.8 ps (800 ps in the 1.25 GHz grade), and must reach the strip's
``clk`` port in phase with the bond I/O cells, which retime receive data to
it. ``ring_clk``, 5 ns, is unrelated to ``clk``. In scan shift, the tester
drives both from one source at 100 MHz, and the two are timed together.
Inside a tile, shift paths from ``ring_clk`` into ``clk`` registers hold
against 38 ps of uncertainty, which leaves 30 ps for the late ``clk`` arrival
at the tile's pins after the early ``ring_clk`` arrival. The strip's trees
gave up to 25.7 ps at FF; a top that drives the tiles otherwise must keep
within that.

Both clocks enter the strip at the middle of its south edge and each tile at
the middle of its own south edge, beside the flit ports. The strip's trees
bring each tile's mean arrival to within 20 ps of the strip's. The port
budgets count from the mean clock arrival at the strip's own registers, so
the chip's clock to the bond I/O cells and the mesh stops must be balanced
against it.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS
     - TT
     - FF
   * - ``clk``
     - 2,117
     - 577 ps
     - 442 ps
     - 365 ps
   * - ``ring_clk``
     - 241
     - 474 ps
     - 372 ps
     - 314 ps
   * - ``clk``, 1.25 GHz grade
     - 2,117
     - 540 ps
     - 419 ps
     - 349 ps
   * - ``ring_clk``, 1.25 GHz grade
     - 241
     - 473 ps
     - 371 ps
     - 313 ps

These are the mean arrivals after the strip's clock port at the strip's own
registers, as the sign-off command measures them in release 1.2's run of the
strip (commit 8345555) and in the grade's release run of the strip (commit
94ec472), on the routed strip's extracted parasitics. The skew
across the strip, tile registers included, is 57.5 ps for ``clk`` at SS
against the specification's 100 ps (the project's clock skew check on the
same layouts).

Port budgets
------------

The strip's budgets are the specification's. Each counts from the mean clock
arrival at the strip's own registers, which the hand-off constraints give by
the reference registers above.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - min, both
   * - ``bond_*``
     - ``clk``
     - 311 ps
     - 311 ps
     - 0
   * - ``flit_*``
     - ``clk``
     - 445 ps
     - 445 ps
     - 0
   * - ``ring_in_*``, ``ring_in_ready``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - 0
   * - ``scan_in``, ``scan_out``
     - ``clk`` (``ring_clk`` for chains 7 and 9)
     - T/2 + 270 ps
     - T/2 - 240 ps
     - 0

Here T is the period of the clock in the mode. In the 1.25 GHz grade the
inputs of chains 0 to 6 and 8 take a minimum of T/2 (400 ps) instead of 0,
because the tester launches their data on the falling edge (section Scan);
every other budget is the same. A bond input may thus arrive
up to 311 ps after the strip's mean clock arrival, and a bond output must be
valid 311 ps before the next edge. In the functional mode the scan inputs
have no setup path, and ``rst_n`` and ``ring_rst_n`` are bounded to 2 ns
from the port to their synchronizers. The tile's own budgets,
which the strip meets at its tiles' pins, are derived in the *Yssingeaux-LRF
constraints*, section Port budgets.

Targets that the tile's budgets rest on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's minimum port delays are what the strip guarantees at each tile
pin, so they hold only where the tile sits in a top that meets the targets
below. The strip is built to them, and its clock report
(``make check-clocks LEVEL=lrf_strip``) fails where one is missed. A top that
reuses the tile elsewhere must meet them too, or pad on its own side.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - tile budgets that rest on it
   * - each tile's mean clock arrival against the top's mean, ``clk`` and ``ring_clk``
     - 20 ps at SS and FF
     - bond inputs -5 ps and outputs -10 ps; ring and scan inputs -40 ps
       (two neighbouring tiles at most 40 ps apart)
   * - each register that faces a tile's flit pins (``u_spine_k`` under tile k), clock against that tile's mean
     - 15 ps at FF, 20 ps at SS
     - flit inputs +5 ps, flit outputs -25 ps
   * - shortest delay from each bond input port to its tile pin, at FF
     - 15 ps
     - bond inputs -5 ps
   * - shortest delay from each tile bond output pin to its port, at FF
     - 10 ps
     - bond outputs -10 ps
   * - ring and scan outputs feeding a tile change no earlier than the
       driving tile's clock edge (a tile's own output budget), or than the
       top's clock edge for a top's own port
     - 0 ps
     - ring and scan inputs -40 ps

Scan
----

Scan shifts with ``scan_en`` and ``test_mode`` at 1, both clocks at 100 MHz
from one source. Every flip-flop of a chain is an ``SDFH`` cell, which has
only an inverted output, so each stage inverts, and the test program must
take each chain's cells in order from the netlist. Every chain ends in a
lockup latch that opens on the falling edge of the last flip-flop's clock.

.. list-table::
   :header-rows: 1

   * - strip chain
     - path
     - flip-flops
     - lockup latches
     - head clock
   * - 0 to 6
     - chain ``k`` of tiles 0 to 7, west to east
     - 9,920 (1,240 a tile)
     - 8, one at each tile's end
     - ``clk``
   * - 7
     - chain 7 of tiles 0 to 7, west to east
     - 9,904 (1,238 a tile)
     - 16, at each tile's change from ``ring_clk`` to ``clk`` and at its end
     - ``ring_clk``
   * - 8
     - the strip's own flip-flops
     - 1,177
     - 1
     - ``clk``
   * - 9
     - the strip's own flip-flops, ``ring_clk`` first
     - 1,177
     - 2
     - ``ring_clk``

Within a tile, chain 0 holds the northern stripe of flip-flops and chain 7
the southern one, and every chain runs from west to east. The reset
synchronizers' stages are in no chain. Chain 7 changes clock between tiles,
from the ``clk`` lockup latch at one tile's ``scan_out[7]`` to the
``ring_clk`` head of the next tile's chain.

In the 1.25 GHz grade the tester must launch scan data on the falling edge
of ``clk`` at the strip's ``scan_in`` ports of chains 0 to 6 and 8. At
800 ps a tile has 63 ps from ``scan_in`` to the first flip-flop of a chain,
and a hold pad for data that changes at the rising edge would take more than
that at SS. With the falling-edge launch the grade's functional constraints
need no hold pad at a chain's first flip-flop: the strip's inputs of these
chains take a minimum delay of T/2 (400 ps), and each tile's inputs of chains
0 to 6 T/2 - 40 = 360 ps (*Yssingeaux-LRF constraints*, Port budgets). Chains 7 and 9 start on
``ring_clk`` and are launched as in release 1.2.

Bring-up
--------

1. Release ``ring_rst_n`` and ``rst_n`` (each low for at least its minimum
   time) and wait for ``ring_in_ready``.
2. For each tile, read ``STATUS`` until a read gets a normal response, then
   read ``REVISION`` (0x006). A normal response of 0x0002 is revision 2, 3,
   4 or 5, which its registers do not tell apart (revision 2 in releases 1.2
   and 1.3, revision 3 in releases 1.4 and 1.5, revision 4 in release 1.6,
   revision 5 in release 1.7), and an error response is revision 1 (release
   1.1). Take the revision
   again in the same way after every fabric reset of the die.
3. With both dies' transmitters disabled, set ``SEQ_CTRL.start`` on this die
   while the far die sends the bond test on every bond; wait for
   ``SEQ_STATUS.done``. Read each tile's ``RX_MAP`` and write it to the far
   die's ``TX_MAP``. Do the same in the other direction.
4. Enable each receiver (``CTRL.rx_enable``), then the far transmitter. The
   receiver trains and ``STATUS`` shows run. ``flit_tx_ready`` rises on the
   transmitting die, with 12 credits.

Recovery
--------

Any receive error (``STICKY.checksum``, ``align`` or ``overflow``) leaves the
receiver waiting for a link-down. Disabling and enabling the far transmitter
retrains the link. A fabric reset of one die takes its transmitter down,
which the far receiver sees as a link-down. The host must then enable this
die's receiver again and restart the far transmitter, in that order. Flits in
flight during a reset or a disable are lost. Order is kept for every flit
that is delivered.

Error counts
------------

On revision 2 the host estimates a bond group's error rate by reading its
``BT_COUNT`` at any interval and summing the values, with no clearing write.
Each read restarts the count, so no error is counted twice or lost while the
reads reach the host. After a read that timed out, or after a ring reset, the
host reads ``STATUS`` of the tile until a read gets a normal response and
counts the ``BT_COUNT`` values of that interval as lost, because a read that
the tile performed without a response has restarted the count. A value of
0xFFFF means the count saturated since the previous read. On revision 1 the
host must clear the count by a write after each read, and errors between the
two are lost.

Mesh stop
---------

The stop clears its transmit credits whenever ``flit_tx_ready`` is low and
sends only while it holds a credit. It must accept every flit on
``flit_rx_*``; end-to-end flow control belongs to the cache die's protocol.
