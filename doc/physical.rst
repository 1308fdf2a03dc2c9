Yssingeaux-LRF physical design
==============================

The fabric is built in two levels. ``lrf_tile`` is a hardened block that routes on M1 to M6
and offers its supply as M6 pins. ``lrf_strip`` places eight tiles in one row with its own
logic in two bands beside them, routes on M1 to M7 and carries the supply on M8 and M9 from
the bumps. Both levels are synthesized at the slow corner (SS, 0.63 V, 100 C), floorplanned by
``flow/floorplan.py``, given scan after the floorplan and placed by the stock stages with the
project's hooks. ``make tile-place`` and ``make strip-place`` build them, and
``runs/README.rst`` records the results.

Cells and threshold voltages
----------------------------

Flip-flops, clock gates, lockup latches and clock buffers are LVT. Logic is LVT or SLVT, and
synthesis chooses SLVT only where a path needs it. RVT is barred everywhere. The RTL's clock
gate wrapper instantiates the RVT gate, which the floorplan stage replaces with its LVT twin so
that every cell of the clock network has one threshold. Flip-flops are the rising-edge
``DFFHQN`` cells, whose scan twins are ``SDFH`` of the same drive. ``DFFHQx4`` and the
falling-edge flip-flops have no scan twin and are barred. Only the reset synchronizers keep the
asynchronous ``DFFASRHQNx1``.

Registers keep their names and their own polarity through synthesis, so that the placed
netlist can be proved against the RTL register by register where the RTL leaves no value
unknown.

Tile floorplan
--------------

The outline was fixed from the synthesis of the tile at ``DESKEW_DEPTH`` 2. The netlist held
6,021 um\ :sup:`2` of cells, 6,745 um\ :sup:`2` once every flip-flop is counted as its scan
twin. At 52% this needs 12,971 um\ :sup:`2` of core. At 4:1 the core is 56.97 um high (211
rows), and its width is rounded up to a multiple of 0.432 um, where the site and M5 track grids
meet, giving a core of 228.096 x 56.97 um (4,224 sites by 211 rows, 12,995 um\ :sup:`2`). A
margin of 1.08 um on every side makes the die 230.256 x 59.13 um. The first outline, 237.168 x
61.02 um, came from the synthesis at depth 3 (7,177 um\ :sup:`2` with scan twins). The specification's estimate of 25,000 cells a tile would have given about 190 x 48 um,
and the tile has about 41,000. Later netlists are held to this outline.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - placement
   * - ``bond_tx_*``, ``bond_rx_*``
     - north
     - M5
     - column order, group 0 at the west, control group between groups 3 and 4, transmit and receive bit ``b`` of a group side by side
   * - ``flit_tx_*``, ``flit_tx_credit``, ``flit_tx_ready``
     - south
     - M5
     - west half of a 38.6 um span at the middle, 0.144 um apart
   * - ``rst_n``, ``ring_rst_n``, ``clk``, ``ring_clk``
     - south
     - M5
     - middle of the span
   * - ``flit_rx_*``
     - south
     - M5
     - east half of the span
   * - ``ring_in_*``, ``ring_out_*``
     - west, east
     - M4
     - south band, 0.48 um apart, each output level with its input
   * - ``scan_in``, ``scan_out``
     - west, east
     - M6
     - chain 0 at the north to chain 7 at the south, between the supply straps
   * - ``scan_en``, ``test_mode``
     - west
     - M6
     - above the ring pins

The 308 bond pins divide the core width into slots of 0.741 um, 36 for a data group and 20
for the control group, so a data column is 26.66 um wide and the control column 14.81 um.
The bond port registers, which are the wrapper cells, are held in the top four rows of their
column, and the flit port registers in the bottom eight rows under the flit pins, 20 um beyond
the pins at each end. The floorplan hook finds both kinds by tracing each port through at most
two gates to a flip-flop. The rest of the logic is placed freely. The distributor's deal bus
reaches every transmit group and the merger reads every deskew FIFO, and the placer gathers
the transmit groups near the distributor and the receive groups near the merger instead of
in columns. Placement regions cannot hold whole columns, because the placer keeps every cell
outside a group out of a group's region, repair buffers included.

Strip floorplan
---------------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - die
     - 2000 x 75.06 um
     - eight tiles, seven channels and two ends, 40 bump pitches wide
   * - tiles
     - 237.168 x 61.02 um at y 8.64
     - abutting rows of the strip, orientation R0
   * - channels
     - 9.99 um
     - 185 sites, under the 10 um limit
   * - west and east ends
     - 16.362 um
     - the rest of the width
   * - south band
     - 7.56 um (28 rows)
     - spine registers, flit port buffers, clock trunks, ring root, sequencer, ring reset synchronizer
   * - north band
     - 4.32 um (16 rows)
     - bond port buffers, with the bond pins 4.32 um above the tile's
   * - margins
     - 1.08 um
     - as in the tile

The height of 75.06 um meets the 70 um that two bump rows need and leaves the south band 28
rows. The channels carry wires only, and their rows are removed, since rows as short as a
channel get no taps. The ends keep their rows beside the tiles.

Strip bond ports stand straight above the tile bond pins and strip flit ports straight below
the tile flit pins, on the same layers. The host port is on M4 at the west end of the south
band. Scan chains 0 to 7 enter and leave level with the tiles' chains, and chains 8 and 9 in
the south band. Clocks and resets enter at the middle of the south edge, between tiles 3 and
4. The reset synchronizers were first placed at the west end, but from there the fabric
reset tree (a stage and two levels of branches) could not reach tile 7 in its two clocks, and the
asynchronous reset ports could not reach tile 7 within their 2 ns bound. The fabric reset
stage is held beside its synchronizer at the entry, each branch halfway to its farthest tile
and each tile's reset register under its tile. The ring reset synchronizer and its stages stay
at the west end with the root and the sequencer.

Scan
----

After the floorplan every ``DFFHQN`` but the synchronizer stages (``*_sync.*``) is replaced by
its ``SDFH`` twin with ``SE`` on ``scan_en``. After global placement the flip-flops are sorted
into horizontal stripes of equal count, chain 0 at the north, and each stripe is stitched from
west to east. The ``ring_clk`` flip-flops head the last chain, a ``DLLx1`` lockup latch on the
launching clock follows at the change to ``clk``, and another ends every chain before its
output buffer. ``SDFH`` has only ``QN``, so each stage of a chain inverts. The tile has eight
chains of 1,343 to 1,346 flip-flops, the strip two of 1,177 (chains 8 and 9). The
constraints name the lockup latches, so the flow reads them again before repair and detailed
placement. Repair builds a buffer tree on ``scan_en`` of about 32 loads a buffer.

Clocking
--------

``clk`` and ``ring_clk`` enter each tile at the middle of its south edge, beside the flit
ports, and the strip at the middle of its south edge. Placement times both clocks as ideal.
The clock tree is built later with flip-flops and clock gates already in LVT.

In the tile the tree builder grows both trees from their pins with ``BUFx4``, ``BUFx8`` and
``BUFx12f`` in LVT. ``clk`` reaches 9,842 sinks through 492 buffers, 432 of them leaves, in
four to six levels, and the 28 clock gates of the transmit and receive groups are balanced
against the free branches. ``ring_clk`` reaches its 95 sinks through six leaves. The tile's
clock targets, and what the routed tile shows on its extracted parasitics at each corner, are
these.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - SS
     - TT
     - FF
   * - skew of ``clk`` over its registers
     - 80 ps (the specification's)
     - 18.7 ps
     - 16.1 ps
     - 16.7 ps
   * - port registers against their clock's mean arrival
     - 44 ps (5% of the period)
     - 8.6 ps
     - 7.6 ps
     - 7.5 ps
   * - insertion delay of ``clk``, mean
     -
     - 171.1 ps
     - 126.4 ps
     - 102.0 ps

The port registers are those on a timed path from or to a port, 612 in the functional mode.
The bond registers hang on 30 leaf buffers, 1 to 18 registers each, spread from x 7.8 to 217.4
um with no gap over 19 um, two to five in each data column and none in the control column,
whose 20 registers take leaves of its neighbours. The tree builder places a leaf amid its own
registers, so these buffers do not gather at one point of the north edge. Registers of one
column lie behind the transmit or receive clock gate of their group, which keeps the leaves of
a column apart from those of the next.

``make tile-clocks`` reports these figures for each mode and corner in a session of its own.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width (um)
     - pitch (um)
     - purpose
   * - tile
     - M1, M2
     - 0.018
     - 0.54 a net
     - rails on every row
   * - tile
     - M5
     - 0.12
     - 5.4 a net
     - vertical straps
   * - tile
     - M6
     - 0.288
     - 2.7, 8.1 and 5.4 a net
     - block pins over the north 30%, the middle and the south 20%
   * - strip
     - M1, M2
     - 0.018
     - 0.54 a net
     - rails in the bands and ends
   * - strip
     - M7
     - 0.544
     - 10.8 a net
     - over the whole strip, onto the tiles' M6 pins (cuts 0.34 x 0.08 um apart)
   * - strip
     - M8
     - 1.6
     - 6.4 a net
     - east-west over half the height
   * - strip
     - M9
     - 1.6
     - 50 a pair
     - VSS 3.6 to 2.0 um west and VDD 2.0 to 3.6 um east of each bump column

The bumps are 50 um apart in two rows at y 12.53 and 62.53, centred on the strip's height,
the first column 25 um from the west edge. The rails alternate in a checkerboard, so each rail
has 40 bumps and one every 50 um along the strip, and a bump near each end. The 20 um length
of each bump's own M9 strap under its pad is a supply pin of the strip, and these are the
only feed points.

The limit of 3% at 1.25 times the virus power is 2.4% at the virus power, of which the tile
holds 0.6% (4.2 mV) against its M6 pins. At 25 mW a tile draws 36 mA a rail, 45 mA at 1.25
times, or 3.3 uA/um\ :sup:`2` over its 13,615 um\ :sup:`2`. Along an M2 rail (46 ohm/um) a row
carries 0.89 uA/um between M5 straps 5.4 um apart, a drop of 0.15 mV. An M5 strap (3.9 ohm/um)
collects 18 uA/um between M6 pins of its net, 0.06 mV at a pitch of 2.7 um, 0.26 mV at 5.4 and
0.58 mV at 8.1. The tile's own drop is therefore about 0.7 mV (0.1%) in the middle band and
under that in the north band, where the bond registers and serializers may draw three times
the mean. M6 straps there take 25% of the M6 tracks, in the middle band 8%, where the flit
buses run. The M5 straps keep one pitch, because a vertical strap crosses every band and the
grid generator draws it over the whole core. The north band's density comes from its M6
pairs, which cut each M5 segment there to 2.7 um.

A static analysis of the placed tile of depth 3 at the typical corner, fed at its M6 pins, with an
activity of 0.25 on every net (36.8 mW), gave a mean drop of 0.75 mV on ``VDD``, as the
estimate above. Its worst point, 21.4 mV, lies at the receive clock gates, which before the
clock tree drive their group's several hundred clock pins alone, so the figure is repeated once
the tree is built. On the routed tile with its tree, sign-off reads a worst drop of 3.2 mV
(0.46%) at 23.4 mW of the virus workload, fed at the tile's M6 pins, within its 4.2 mV.

In the strip each rail's M8 covers a quarter of the height, 18.8 um of width. At about
0.4 ohm a square this is 0.021 ohm/um east-west. The eight tiles draw 360 mA a rail at 1.25
times the virus power, 9 mA a bump, so M8 carries 0.18 mA/um between bumps 50 um apart and
drops 1.2 mV (0.17%), which leaves most of the strip's 1.8% for the pads, the via stacks, M7
and the north-edge hot spots.

Placement
---------

.. list-table::
   :header-rows: 1

   * - setting
     - tile
     - strip
   * - target density
     - 0.62
     - 0.30
   * - routing layers
     - M2 to M6
     - M2 to M7
   * - guides
     - bond and flit port registers
     - fabric and ring reset trees

M1 carries the rails and the cell pins, and signals start on M2. The strip's target density is
low because its cells fill only the bands and ends, 5.7% of the core outside the tiles.
Timing at placement is measured at SS with the constraints' 5% derates and 27 ps of setup
uncertainty, with ideal clocks, scan flip-flops and clock gate checks in place.

Tile repair and routing
-----------------------

After the clock tree the tile's constraints are read again with ``clock_tree_built`` set, so
that every port budget counts from the mean arrival on the built tree. Both modes are timed
together, the functional one and scan shift, each at the slow and the fast corner, and repair
meets setup with 10 ps and hold with 10 ps to spare in all four. The shift mode brings the
hold paths that the functional mode lacks: the resets into their synchronizers, which in shift
come straight from the tester, and the crossings between ``clk`` and ``ring_clk``, which the
tester drives from one source.

Before the repair each scan chain is stitched again within its own flip-flops. Stitched by
location before the tree, neighbours in a chain hang on different leaves, and each such shift
path needed hold buffers. Once the tree stands, the flip-flops of one leaf follow each other
and the leaves follow from west to east, which took the hold buffers at the tree from 5,043 to
3,025. Chains keep their length and their ends.

.. list-table::
   :header-rows: 1

   * - setting
     - tile
   * - corners and modes repaired
     - SS and FF, functional and shift
   * - setup and hold margin
     - 10 ps and 10 ps
   * - signal layers
     - M2 to M6
   * - clock layers
     - M4 to M6
   * - global routing capacity
     - 80% of the tracks on every layer
   * - fill
     - fill and decap cells of each Vt, in every free site

Global routing is judged before detailed routing. With the platform's 75% of the tracks the
reroute after repair left one gcell edge a track over, and at 80% every global route of the
tile ends without overflow. Repair runs again on the global routes in both modes. Detailed
routing ends without a marker, and the final report extracts the
parasitics and streams the GDS from the final DEF with KLayout. ``make gds`` builds the tile
from its netlist to ``build/lrf_tile/final.def`` and ``final.gds`` in about two and a half
minutes on six threads, and ``make views`` writes its LEF and its Liberty at SS, TT and FF
from the routed database, each corner in a session of its own, from the constraints without
their driving cells.

.. image:: images/lrf_tile_routed.png
   :alt: the routed tile, with the M6 supply pins dense over the bond registers at the north

The picture of the routed tile is made by ``make picture-final`` and shows the wiring on M3
to M6 over the cells, with the M6 supply pins in their three bands.
