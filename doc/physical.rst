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
     - 1950 x 73.17 um
     - eight tiles, seven channels and two ends, 39 bump pitches wide
   * - tiles
     - 230.256 x 59.13 um at y 8.64
     - one row, orientation R0, each on a whole M5 pitch of 0.048 um
   * - channels
     - 9.984 um
     - 208 M5 pitches, under the 10 um limit
   * - west and east ends
     - 19.008 and 19.056 um
     - the rest of the width, the west end on whole sites and whole M5 pitches
   * - south band
     - 7.56 um (28 rows, 27 used)
     - spine registers, flit port buffers, ``ring_clk`` trunk, ring root, sequencer, ring reset synchronizer
   * - north band
     - 4.32 um (16 rows, 15 used)
     - bond port buffers, with the bond pins 4.32 um above the tile's
   * - margins
     - 1.08 um
     - as in the tile

The height of 73.17 um meets the 70 um that two bump rows need and leaves the south band 28
rows. The channels carry wires only, and their rows are removed, since rows as short as a
channel get no taps. The ends keep their rows beside the tiles. The row along each tile's
north and south edge is cut as well, because its rail would lie on the edge of the tile's
obstruction, where the grid generator places no via up to the straps.

A tile's pins lie on the tracks of its own origin, so each tile stands on a whole M5 pitch and
its pins on M4, M5 and M6 stay on the strip's tracks. With the channel at 185 sites, tiles 1 to
7 stood off the pitch and the router found no access point on 4,025 of their pins.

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
chains of 1,238 to 1,240 flip-flops, the strip two of 1,177 (chains 8 and 9). The
constraints name the lockup latches, so the flow reads them again before repair and detailed
placement. Repair builds a buffer tree on ``scan_en`` of about 32 loads a buffer.

Clocking
--------

``clk`` and ``ring_clk`` enter each tile at the middle of its south edge, beside the flit
ports, and the strip at the middle of its south edge. Placement times both clocks as ideal.
The clock tree is built later with flip-flops and clock gates already in LVT.

In the tile the tree builder grows both trees from their pins with ``BUFx4``, ``BUFx8`` and
``BUFx12f`` in LVT. ``clk`` reaches 9,842 sinks through 497 buffers, 440 of them leaves, in
five or six levels, and the 28 clock gates of the transmit and receive groups are balanced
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
     - 21.7 ps
     - 16.4 ps
     - 15.6 ps
   * - port registers against their clock's mean arrival
     - 44 ps (5% of the period)
     - 8.4 ps
     - 7.5 ps
     - 7.8 ps
   * - insertion delay of ``clk``, mean
     -
     - 175.4 ps
     - 129.5 ps
     - 104.2 ps

The port registers are those on a timed path from or to a port, 605 in the functional mode,
where the scan inputs have no setup path. The bond registers hang on 29 leaf buffers, 1 to 18
registers each, spread from x 7.0 to 219.1 um with no gap over 23 um, two to five in each data
column and none in the control column, whose 20 registers take leaves of its neighbours. The
tree builder places a leaf amid its own registers, so these buffers do not gather at one point
of the north edge. Registers of one column lie behind the transmit or receive clock gate of
their group, which keeps the leaves of a column apart from those of the next.

``make tile-clocks`` reports these figures for each mode and corner in a session of its own.

Strip clock trees
-----------------

The strip's ``clk`` sinks are its 2,117 flip-flops and lockup latches, nearly all of them spine
registers in the south band under the middle of each tile, and the eight tile clock pins. Each
tile's registers see its pin's arrival plus the tile's own tree, which its Liberty views give
as the shortest and longest clock tree path. The views give no mean, so a tile's mean arrival
is its pin's arrival plus the mean latency that the tile's own clock report gives for its
registers (175 ps at SS and 104 ps at FF on the routed tile). The trees are balanced so that
the spine registers wait for the tiles.

``clk`` takes the tree builder's own tree from the port, which balances the tile pins against
the registers by the views' latency. ``ring_clk`` has its own trunk, because the tree builder's
tree put tile 0's pin 92 ps before the mean of the ring root and sequencer registers at the
west end, and tiles 1 to 7 up to 40 ps after it. The trunk is a binary tree of ``BUFx12f`` in
LVT, one every 100 um along the south band, from the port at the middle of the south edge to a
tap under each tile's ``ring_clk`` pin. Every branch of one level has the same length and the
same buffers. The ring root, the sequencer and the ring reset synchronizer hang on the tap of
tile 0. The tree builder grows only the trees below the taps, and buffers at the head of the
taps of tiles 1 to 7 bring each to within 25 ps before tap 0, whose tree is the deepest, which
leaves those tiles early for the later balance. A trunk with taps for ``clk`` as well was
tried first, but the tree builder balances each tap alone, and the taps' trees came out up to
94 ps apart.

The tiles' pins are then set in three steps, because each step of the layout moves them by up
to 30 ps against the registers and only an early tile can be mended with a buffer:

#. The tree builder reads the tile views with their clock tree latency 25% longer, so that it
   puts every tile's pin early.
#. On the global routes, buffers ahead of the pins bring each tile's ``clk`` to 20 ps before
   the middle of its own spine's arrivals, and its ``ring_clk`` to 20 ps before the strip's
   mean. Each buffer is routed before the next is judged.
#. After detailed routing, on extracted parasitics, further buffers bring each tile to the
   middle of its spine (``clk``) or to the strip's mean (``ring_clk``). Each is placed beside
   the tile's pin with every other cell held, routed, and extracted before the next is judged.

A buffer goes ahead of a pin only while it makes the tile's worst offset over both corners
smaller. The tile's flit budgets rest on each spine register standing within 15 ps of its
tile's mean at FF and 20 ps at SS (*Yssingeaux-LRF constraints*, Port budgets), so the tree
builder is held to no skew on purpose: left free, it spread one spine's registers over 34 ps
at FF. The clock report checks the window at every stage. The clock nets are routed on M6 and M7 only, because on M4 to M7 each tile's branch
took other layers in the routes than in the estimates. Once the tree stands, its cells are
fixed in place, so that the hold cells added later do not push them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - ``clk`` SS
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` FF
   * - skew across the strip, tile registers included
     - 100 ps (the specification's)
     - 54.4 ps
     - 45.6 ps
     - 33.9 ps
     - 20.2 ps
   * - each tile's mean against the strip's
     - 20 ps
     - 12.1 ps
     - 16.4 ps
     - 15.5 ps
     - 12.8 ps
   * - port registers against the mean
     - 44 ps for ``clk``, 250 ps for ``ring_clk`` (5% of the period)
     - 19.7 ps
     - 21.3 ps
     - 0.9 ps
     - 1.1 ps
   * - mean insertion delay
     -
     - 496.0 ps
     - 319.9 ps
     - 437.8 ps
     - 291.6 ps

These are the routed strip's figures on its extracted parasitics, with the tile's routed views.
The final report writes them to ``build/lrf_strip/clock_final.rpt``, with each tile's pin
arrival, latency and offset, and its last line counts the targets missed. The global route
and detailed route stages write the same report as ``clock_grt.rpt`` and ``clock_route.rpt``.
``make check-clocks LEVEL=lrf_strip`` fails unless the final report counts no target missed,
as it does on the global-route report, where the tiles are still held 20 ps early.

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
     - 5.4 a net, 2.7 between x 57 and 165
     - vertical straps, twice as dense over the flit ports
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
     - 2.7 a net
     - over the whole strip, onto the tiles' M6 pins (cuts 0.34 x 0.08 um apart)
   * - strip
     - M8
     - 2.0
     - 6.4 a net
     - east-west over five eighths of the height
   * - strip
     - M9
     - 2.0
     - 6.25 a net
     - VSS and VDD in turns every 3.125 um, a pair centred on each bump column, three straps of each rail under each pad

The bumps are 50 um apart in two rows at y 11.585 and 61.585, centred on the strip's height,
the first column 25 um from the west edge and the last 25 um from the east edge. The rails
alternate in a checkerboard, so each rail has 39 bumps and one every 50 um along the strip,
and a bump near each end. The 20 um length of each bump's own M9 strap under its pad is a
supply pin of the strip, and these are the only feed points. The M9 straps run from y 4.28 to
70.28, so the pads of the south row reach 2.7 um past their straps' ends. The sign-off
configuration feeds the three straps of the pad's rail at five points each along the pad.

The limit of 3% at 1.25 times the virus power is 2.4% at the virus power, of which the tile
holds 0.6% (4.2 mV) against its M6 pins. At 25 mW a tile draws 36 mA a rail, 45 mA at 1.25
times, or 3.3 uA/um\ :sup:`2` over its 13,615 um\ :sup:`2`. Along an M2 rail (46 ohm/um) a row
carries 0.89 uA/um between M5 straps 5.4 um apart, a drop of 0.15 mV. An M5 strap (3.9 ohm/um)
collects 18 uA/um between M6 pins of its net, 0.06 mV at a pitch of 2.7 um, 0.26 mV at 5.4 and
0.58 mV at 8.1. The tile's own drop is therefore about 0.7 mV (0.1%) in the middle band and
under that in the north band, where the bond registers and serializers may draw three times
the mean. M6 straps there take 25% of the M6 tracks, in the middle band 8%, where the flit
buses run. A vertical M5 strap crosses every band, because the grid generator draws it over
the whole core, so the north band's density comes from its M6 pairs, which cut each M5 segment
there to 2.7 um. Between x 57 and 165 um a second set of M5 pairs stands halfway between the
first, so that the south rows under the flit ports, whose input buffers, hold cells and clock
leaf buffers draw most under the virus, reach a strap within 1.35 um along their rails.

A static analysis of the placed tile of depth 3 at the typical corner, fed at its M6 pins, with an
activity of 0.25 on every net (36.8 mW), gave a mean drop of 0.75 mV on ``VDD``, as the
estimate above. Its worst point, 21.4 mV, lies at the receive clock gates, which before the
clock tree drive their group's several hundred clock pins alone, so the figure is repeated once
the tree is built. On the routed tile with its tree and one M5 pitch, sign-off read a worst
drop of 2.4 mV (0.34%) at 23.2 mW averaged over the whole virus run, bring-up included, and
4.23 mV (0.605%) at 34.0 mW over its 1,600 cycles of full traffic, in the south rows between
x 60 and 170 um. With the denser M5 pairs there, it reads 0.401% on ``VDD`` (2.81 mV at 34.3 mW, worst at x 47.5, y 21.3 um, west of the denser pairs) and 0.398% on ``VSS`` at the bond registers of receive group 6.

In the strip each rail has eleven M8 straps of 2.0 um, 22 um of width. At about 0.4 ohm a
square this is 0.018 ohm/um east-west. The eight tiles draw 360 mA a rail at 1.25 times the
virus power, 9.2 mA a bump, so M8 carries 0.18 mA/um between bumps 50 um apart and drops
1.0 mV (0.15%), which leaves most of the strip's 1.8% for the pads, M9, the via stacks, M7 and
the north-edge hot spots.

The sign-off's static analysis of the routed strip, fed at the pads alone, with each tile
drawing the 23.4 mW of its own virus run and the strip's own cells 11.7 mW, first gave 3.35% on
``VDD`` and 3.39% on ``VSS``. That grid had M9 pairs of 1.6 um under the bump columns only and
M7 straps every 10.8 um a net. The worst points lay on the tiles' pins about 20 um from the
nearest pad, and the largest currents ran north and south along the M9 strap from each pad.
Wider M9 straps, a second M9 pair midway between columns, and M7 four times as dense took the
drop to 1.46%. The deck then allowed M9 no wider than 2 um, so M9 became straps of 2 um in
turns of VSS and VDD every 3.125 um, nearly as much metal, with a drop of 1.43% on ``VDD`` and
1.47% on ``VSS``, against the strip's share of 1.8%.

.. list-table::
   :header-rows: 1

   * - grid
     - ``VDD`` drop
     - ``VSS`` drop
   * - M9 pairs of 1.6 um every 50 um, M8 of 1.6 um, M7 every 10.8 um a net
     - 3.35%
     - 3.39%
   * - M9 of 8 um, M8 of 2.0 um, fifteen points a pad
     - 2.68%
     - 2.74%
   * - M9 pairs every 25 um, M7 every 5.4 um a net
     - 1.89%
     - 1.95%
   * - M9 of 9.5 um, M7 every 2.7 um a net
     - 1.46%
     - 1.45%
   * - M9 of 2 um in turns every 3.125 um, M7 every 2.7 um a net
     - 1.43%
     - 1.47%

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
tester drives from one source. In the functional mode the scan inputs have no setup path,
because ``scan_en`` deselects them there, so repair pads the heads of chains 0 to 6 for hold
at FF. A functional setup budget of 754 ps on ``scan_in`` had left no delay there that met
both.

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
tile ends without overflow. Repair runs again on the global routes in both modes, in a hook
in place of the flow's step, and pads only the ends under the hold margin; the flow's step
also padded ends that met it against coupling, which sign-off does not count. Placement is
not timing-driven: under ideal clocks it buffered about 1,900 nets (1.3 points of the rows),
and the routed tile came out 0.1 points smaller and 3.8 ps faster with setup repaired on the
built tree alone. The 607 port buffers are ``BUFx2``. Detailed
routing ends without a marker, and the final report extracts the
parasitics and streams the GDS from the final DEF with KLayout. ``make gds`` builds the tile
from its netlist to ``build/lrf_tile/final.def`` and ``final.gds`` in about two
minutes on six threads, and ``make views`` writes its LEF and its Liberty at SS, TT and FF
from the routed database, each corner in a session of its own, from the constraints without
their driving cells.

.. image:: images/lrf_tile_routed.png
   :alt: the routed tile, with the M6 supply pins dense over the bond registers at the north

The picture of the routed tile is made by ``make picture-final`` and shows the wiring on M3
to M6 over the cells, with the M6 supply pins in their three bands.

Strip repair, routing and hand-off
----------------------------------

The strip is repaired after its trees in both modes at both corners, as the tile is, with the
tile's routed views at SS and FF. Every port path of the strip needs hold padding at the fast
corner. A port's budget counts from the mean clock arrival, and with 5% derates the early
arrival of the reference register and the late arrival of the capturing one lie about 0.1
times the insertion delay apart, 33 ps on a tree of 330 ps, with no common path to credit.
Before padding the median flit input missed hold by 55 ps. The kit's delay cells
(``HB2xp67`` to ``HB4xp67``), which the flow bars with the other small cells, are allowed for
this padding in the strip's hooks, and they took the padding after the tree from 9,621 buffers
to 4,028. Repair after the tree keeps 10 ps of hold margin. On the global routes the strip's
own hook repairs again in place of the flow's step, with a margin just under zero, which keeps
the repair from padding paths that meet hold narrowly against coupling, which sign-off does
not count. The routed strip has 18,392 cells of its own, 2,951 of them hold cells and 329 in
the clock trees, in 2,155.4 um\ :sup:`2`.

.. list-table::
   :header-rows: 1

   * - setting
     - strip
   * - corners and modes repaired
     - SS and FF, functional and shift
   * - hold margin after the tree and on the global routes
     - 10 ps and -0.1 ps
   * - signal layers
     - M2 to M7
   * - clock layers
     - M6 and M7
   * - supply layers
     - M1, M2 and M7 to M9
   * - fill
     - fill and decap cells of each Vt, in every free site of the bands and ends

Global routing uses 6.6% of the tracks on M2 to M7 and leaves two edges over capacity, which
detailed routing resolves without a marker. The final report extracts the parasitics, and
KLayout streams the GDS from the final DEF with the tile's ``final.gds`` merged in. ``make gds
LEVEL=lrf_strip`` builds the strip from its netlist to ``build/lrf_strip/final.def`` and
``final.gds`` in under three minutes on four threads, with the tile's views, its ``final.gds``
and its clock reports from ``build/lrf_tile``, which must be those of the routed tile. ``make
picture-final LEVEL=lrf_strip`` draws the routed strip, its west end and its middle.

.. image:: images/lrf_strip_routed.png

.. image:: images/lrf_strip_routed_west.png

The west end above shows tile 0 under the M9 straps, with the three strap segments under each
pad (the supply pins) at the north and south rows in turn, the dense M7 straps over the tile
and the ring root and sequencer at the far west. Below, the middle of the south band without the supply layers:
the clock and reset entry under the channel between tiles 3 and 4, the spine registers and
hold cells of both tiles, and the scan and ring wires that cross the channel.

.. image:: images/lrf_strip_routed_middle.png

Revision 3 to 5 layouts
-----------------------

Release 1.4 lays out revision 3 of both levels again, release 1.6 revision 4 and release 1.7
revision 5, once for
release 1.2's 888.8 ps ``clk``
(flow variant ``eco``, level folders ``build/LEVEL_eco``) and once for the 1.25 GHz grade's 800
ps (variant ``1250``, see below). Each keeps release 1.1's outline, pins and pin order at the tile
and its outline, tile positions, ports and bumps at the strip, which releases 1.2 and 1.3 kept, so
the floorplan scripts run unchanged. ``make signoff`` first builds release 1.1's layouts from the
locked RTL, because the ``[frozen]`` tables of all four configurations compare with their final
DEFs. The variant ``eco`` takes release 1.1's settings, and the grade's tile those of release 1.3,
but for the settings of revision 4's and 5's tiles given below. Both strips change three settings
(``flow/lrf_strip_eco/``, ``flow/lrf_strip_1250/``):

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.1
     - revisions 3 to 5
   * - port hold margin after the last balance
     - 5 ps (10 ps in the grade of release 1.3)
     - 10 ps
   * - tile clock tree latency as the strip's tree builder sees it
     - 1.25 times the view's
     - 1.4 times (1.3 times at release 1.2's clock on revision 3)
   * - tiles' offset from their spines' middle on the global routes
     - 20 ps early
     - 35 ps early

The strip's tree builder sets each tile's clock pin by the latency in the tile's view, and only an
early tile can be mended once the strip is routed, by buffers ahead of its clock pin. On revision
3's tile views the release 1.1 settings left tiles up to 10 ps after their spines' middle on the
global routes, and detailed routing then moved the tiles 20 to 38 ps later at SS, so tiles 0 and
1 ended up to 23 ps late against the 20 ps limit. A longer latency sets the tiles earlier after
the tree (each 10% moves them about 19 ps at SS), and the balance on the global routes leaves them
35 ps early for detailed routing. Which latency factor leaves every tile early without
spreading a spine cannot be told beforehand: of the trial layouts at 1.25 to 1.5 times, the strip at
release 1.2's clock met every target at 1.3 on revision 3's views and came closest at 1.4 on
revision 4's, and the grade's came closest at 1.4 on revision 3's and met every target at 1.4 on
revision 4's. A buffer step moves a tile by about 10 ps, so after the buffer balance on the routed
strip a tile that still misses a target, where its pin is driven by a balance buffer of its own,
takes the size of that buffer (``BUFx4`` to ``BUFx12f``) that leaves it the largest margin over
both corners, each size routed and extracted before it is judged. Where every size still misses,
the buffer is taken out, the pin joining the buffer's input net, and stays out if that leaves the
larger margin; otherwise it goes back at its place with the best size. In revision 3's grade strip
tile 1's buffer became a ``BUFx8``, which took its margin from -0.1 to +2.8 ps; in revision 4's
strip at release 1.2's clock tile 1's buffer missed its spine window at FF at every size (-3.2 ps
at best) and was taken out, which left +6.6 ps.

Two more steps follow the balance on the routed strip. Each change is routed and extracted
before it is judged, and neither changes the strip at release 1.2's clock, which has no tile and
no port path that they act on.

In shift both clocks come from the tester's one source, and the tiles are identical, so a path
from ``ring_clk`` to ``clk`` inside a tile loses hold one for one with the lead of the tile's late
``clk`` pin arrival over its early ``ring_clk`` pin arrival at FF. The tile's own constraints allow
30 ps for this lead. In the grade's strip tile 1 led by 54.4 ps, after its ``clk`` balance buffer
had become a ``BUFx8``, and flat timing missed hold by 2.1 ps on such a path inside it, so these
paths of the grade's tile hold up to a lead of about 52 ps. A tile that leads by more than 45 ps
(``CLOCK_RING_LEAD``) takes a buffer ahead of its ``ring_clk`` pin. One buffer took tile 1 to
43.0 ps.

The tree stage repairs hold before the tiles' clocks are balanced, and the balance and the
routes then move a spine's registers against the register that the port delays count from. A
port path can therefore keep hold cells that it no longer needs at FF and miss setup at SS. In
the grade's strip 49 flit inputs of spine 6 missed setup by up to 14.5 ps with about 180 ps of
hold cells each, where the flow read 34 ps of hold to spare at FF. On each port path under 10 ps of
setup (``PORT_SETUP_MARGIN``), each hold cell takes the smaller size (``HB4xp67`` down to
``HB1xp67``, then ``BUFx2``) that gives the most setup while every path through it keeps the 10
ps hold margin. Setup and hold are judged here without credit for the clock path that a port
path shares with the register of the port delays, because which register stands nearest the
mean turns on fractions of a picosecond: flat timing, with its register on spine 0, read flit
outputs of spine 4 35 ps under setup that had 40 ps against the constraints' register. In the
grade's strip 274 hold cells changed size, and every port path then had at least 10 ps of
setup and hold in the flow's timing, except six ``scan_out`` outputs in the functional mode,
which carry no hold cell and which sign-off and flat timing pass.

On the same views the strip at release 1.2's clock
left 12 bond receive inputs up to 0.4 ps under hold at FF, where the flow's last port hold round
had seen 5 ps or more, so both strips buffer every port under 10 ps.

Revision 4's tiles take setup repair on the global routes a few cells at a time (``-few_cells``,
through ``LRF_GRT_SETUP_ARGS`` in ``flow/lrf_tile_eco/`` and ``flow/lrf_tile_1250/``), so that the
cells of paths that met keep their sizes; the repair that sizes every cell together had left the
tile at release 1.2's clock at 56.1% of its rows. The repair after the tree still sizes every cell
together. Limited on the tree as well (``LRF_CTS_SETUP_ARGS``), the tile at release 1.2's clock
filled 55.8%, but the strip around its views left the spine registers of tiles 2 to 5 80 to 130 ps
after their tiles on the global routes at every tile latency factor from 1.25 to 1.4: a leaf clock
net of spine 3 ran 60 um from the south band over tile 3 and took 104 ps. Those settings are not
used.

Revision 5's tiles take one step more after detailed routing (``flow/scripts/route_tile.tcl``,
through ``POST_DETAIL_ROUTE_TCL`` in ``flow/lrf_tile_eco/`` and ``flow/lrf_tile_1250/``). The
hold repair on the global routes leaves every end at least 10 ps over hold, but detailed routing
took the ring input ports' paths to the node's input register up to 12 ps faster, below hold at
FF. On parasitics extracted from the routed tile, each end under 6 ps of hold
(``ROUTE_HOLD_MARGIN``) with at least 30 ps of setup takes a ``BUFx2`` of its own ahead of its
register's pin; the cells in place stay put, only the new buffers are legalized, and each round
is routed and extracted before it is judged again. An end without that much setup, or at a
port, is left and listed in the layout log.

Revision 2 ECO
--------------

Revision 2 of the tile (release 1.2) was made on the routed tile of release 1.1, whose outline,
pins, placement and clock tree stayed. Since revision 3 lays both levels out again, the ECO's make
rules (``tools/eco.mk``, ``mk/eco_rev2.mk``) and scripts stay in the tree but are not part of the
build, and they run at commit 47ba272. ``make eco-tile`` built the tile in
``build/lrf_tile_eco`` from release 1.1's final database and the revised RTL, in five steps that
each restart on their own.

1. The revised RTL is synthesized by the same script as release 1.1.
2. The equivalence checker compares the synthesized netlists of the two RTLs, register by
   register with registers paired by name, and lists every compare point whose next state
   differs. There are 155: the 144 bits of the nine error counts, the read data bit 1
   (``REVISION`` reads 0x0002 and every other read word is unchanged), the access's error flag
   and the enables of the nine group clock gates. No point is left undecided.
3. The logic of those points is taken from the revised netlist and matched bottom up against
   the netlist of release 1.1. A net of the revised logic is not copied where release 1.1 still
   routes a net of the same function: either its driver has the same function and inputs
   (another drive strength or Vt counts as equal), or the net rests on the same registers and
   inputs and takes the same values over 16,384 random patterns of them, with at least 512 of
   each value. Half the patterns give each bit a one at a chance of 1/64 to 63/64, so that
   values which differ only in a corner, such as a count at 0xFFFF, are told apart. The
   equivalence check of the final netlist against the revised synthesis proves every match.
   What is left, 464 cells, is new. The 281 cells of release 1.1 that fed only the old
   next-state functions are removed, and are listed as the exceptions of the ECO's
   ``[frozen]`` table.
4. The new cells start where their neighbours pull them and are legalized into free sites by
   the detailed placer with every cell of release 1.1 locked. Repair then works on the new cells
   and on the nets that they load, with every other cell and net under ``dont_touch``. The nets
   whose pins changed are routed again, incrementally at global level and then in detail, with
   the clock nets routed first.
5. Fill, the final report, the views and the GDS follow from the flow's own stages.

The router still shifted the wire of one of the 536 clock nets, a leaf of a gated clock in the
bond test unit, by 0.162 um to make way for a new pin nearby, so the clock tree's cells, places
and sinks are held but not every wire. Every clock sink's latency at SS and FF
is compared with release 1.1's (``make eco-clock-arrivals``). The mean of each clock may move by
no more than the strip's spine window had to spare in release 1.1: 2.4 ps at SS and 1.1 ps at
FF. The strip then runs its clock report on the new tile's views, and flat timing at SS and FF
judges single sinks.

The ECO cost the tile about 25 ps of setup at SS, from +62.5 ps to +37.0 ps (the tile's
release run on commit 8d5e262 against release 1.1's tile timed on the same build, run record
*Release 1.2*, section Release 1.1 and 1.2). The new read-data cell ``eco_53570`` loads the
``QN`` net of ``u_regs.rx_map[19]`` with two of its inputs, which slows that register's path to
``u_rx_sched.mode[2]``, now the tile's worst, and repair touched only the ECO's own paths. In
release 1.1 that path was not among the 15 worst. A later ECO therefore counts every path from
a start net that gains a load as one of its own, and times and repairs it. Release 1.2 is not
rebuilt for this.

The map below (``make eco-picture``, on the layouts of commit 11b1291) shows the 464 cells
that the ECO added in red and the 281 that it removed in blue, on the tile's outline. Most sit in
one cluster just west of the tile's middle, among the cells that they replace, and the rest
spread to the east and north-east.

.. image:: images/lrf_tile_eco_cells.png

The strip keeps its netlist, placement, clock tree and wires. ``make eco-strip`` runs the
flow's final report and GDS again on release 1.1's filled strip with the new tile's views, LEF
and GDS, and its clock report must count no target missed.

1.25 GHz grade
--------------

The 1.25 GHz grade lays out the tile's revision (revision 2 in release 1.3, revision 3 in
releases 1.4 and 1.5, revision 4 in release 1.6, revision 5 in release 1.7) again for an 800 ps
``clk`` in release 1.2's
slot. The tile keeps its outline, pins and pin order, and the strip its outline, tile positions,
ports and bumps, so both levels' floorplan scripts run unchanged. ``make signoff-1250`` builds
each level in ``build/LEVEL_1250`` and the flow variant ``1250``, with the grade's functional
constraints and the settings in ``flow/LEVEL_1250/``, which include release 1.2's and change the
two below, and at the strip also the two clock settings given under Revision 3 to 5 layouts:

.. list-table::
   :header-rows: 1

   * - level
     - setting
     - release 1.2
     - 1.25 GHz grade
   * - tile
     - M5 pairs
     - 5.4 um a net, 2.7 between x 57 and 165 um
     - 2.7 um a net over the whole tile
   * - strip
     - port hold margin after the last balance
     - 5 ps
     - 10 ps

Synthesis for 800 ps takes the placed tile's worst path from 955.6 to 913.1 ps with ideal clocks
and before repair, and the flow's repair after the tree meets the period with SLVT on 1.7% of the
cells, against 1.1% in release 1.2. The virus draws 36.1 mW a tile at 800 ps against 31.8 mW at
888.8 ps, and under it the tile's own drop rose to 3.40 mV in the zones where M5 stood 5.4 um
apart: the bond registers of the north rows and the clock leaves and slew buffers of the
middle band west of x = 57 um and east of x = 165 um. M5 pairs halfway between the others there
took the worst point to 2.17 mV, 2.71 mV at 1.25 times the power against the tile's 4.20 mV.
An M6 pair over the north rows took the bond registers' spots 0.2 to 0.35 mV lower still, but
not the tile's worst, and it is left out to keep the M6 tracks of the buses. The run record
*1.25 GHz grade: first layouts, tile grid and strip port hold* lists each hot spot and its
figures. The strip's M8 and M9 straps are unchanged.

At FF sign-off counts the strip's port delays from the lockup latch ``scan_lockup_9_out``, nearest
the mean there, and the flow's port hold rounds compare edge-triggered registers only, which left
74 flit inputs of spine 6 up to 1.5 ps under hold on the grade's first strip. The grade's strip
buffers every port under 10 ps of hold.

The grade's tile drop map at the virus power (``make signoff-1250``, own check ``ir-map``, on the
layouts of commit 3717e30), ``VDD`` above ``VSS``, on a scale from 0 to the tile's 4.20 mV:

.. image:: images/lrf_tile_1250_ir.png
   :width: 600
