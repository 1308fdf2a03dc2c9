Yssingeaux-LRF constraints
==========================

The tile and the strip are each timed in two modes, functional (``func``) and
scan shift (``shift``), from one constraint file for each level and mode in
``constraints/``. The files use ps and fF, the units of the ASAP7 libraries.
Sign-off reads them from the project's root, and the flow reads the functional
file of its level.

The 1.25 GHz grade (release 1.3) runs ``clk`` at 800 ps and has a functional
file of its own for each level (``lrf_tile_1250.func.sdc`` and
``lrf_strip_1250.func.sdc``). They differ from release 1.2's files only in
the period and in the budgets derived from it below. Both grades share the
shift files.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``func``, 1.25 GHz grade
     - ``shift``
   * - ``clk``
     - ``clk``, middle of the south edge
     - 888.8 ps
     - 800 ps
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``, beside ``clk``
     - 5000 ps, asynchronous to ``clk``
     - 5000 ps, asynchronous to ``clk``
     - 10 ns, timed together with ``clk``

In the functional mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In the shift mode both are held at 1, and the tester drives both
clocks at 100 MHz from one source, so paths between them are timed as between
two phases of one clock. Every clock takes an uncertainty of 27 ps for setup
and 8 ps for hold, in both modes. In the tile's shift mode, hold from
``ring_clk`` into ``clk`` takes 38 ps: in the strip the two clocks reach each
tile through trees of their own, which share no cell, so the 5% derates part
their arrivals at the tile's pins (up to 25.7 ps at the fast corner in flat
timing of the strip). Cell and net delays are derated by 5% early
and late (0.95 and 1.05) at every corner.

Once the clock tree is built (``clock_tree_built`` set to 1 before the file
is read), every clock is propagated and each port delay counts from the
register nearest the mean clock arrival of its clock. The flow reads the
file again after the tree for this reason. A port delay that already has a
reference pin can't be replaced in the same session, so the file is read at
most once after the tree.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's port registers.
A positive minimum delay demands that the data change no earlier than that
time after the clock. A negative one lets the data change that much before
it.

Strip
~~~~~

The strip's budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input min, max
     - output min, max
   * - ``bond_*``
     - ``clk``
     - 0, 311 ps
     - 0, 311 ps
   * - ``flit_*``
     - ``clk``
     - 0, 445 ps
     - 0, 445 ps
   * - ``ring_in_*``, ``ring_out_*`` (host port)
     - ``ring_clk``
     - 0, 2.0 ns
     - 0, 2.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk`` (``ring_clk`` for chains 7 and 9)
     - 0, T/2 + 270 ps
     - 0, T/2 - 240 ps
   * - ``scan_in`` of chains 0 to 6 and 8, 1.25 GHz grade
     - ``clk``
     - T/2, T/2 + 270 ps
     -
   * - ``rst_n``, ``ring_rst_n`` in ``shift``
     - ``clk``, ``ring_clk``
     - 0, 2.0 ns
     -

Here T is the period of the port's clock in the mode. The specification
gives no scan budget, so the strip's scan budgets follow from the tile's at
chains 0 to 7 (see below), less 40 ps for the strip's port buffer and wire.
In the functional mode the ``clk`` chains' budgets are 444.4 + 270 =
714.4 ps at the inputs and 444.4 - 240 = 204.4 ps at the outputs, and in the
1.25 GHz grade 400 + 270 = 670 ps and 400 - 240 = 160 ps. In that grade the tester
launches scan data on the falling edge of ``clk`` (integration notes, Scan),
so the inputs of the ``clk`` chains change no earlier than T/2 (400 ps). The
bond, flit and host port budgets are set by the bond I/O cells, the mesh
stops and the host, and stay the same in both grades.

Tile
~~~~

The tile is a partition of the strip. Its maximum delays are derived from the
strip's budgets and from the logic on the far side of each port. Its minimum
delays are the earliest changes and the latest hold requirements that the
strip guarantees at each tile pin, counted from the tile's own mean clock
arrival. A measured arrival is no guarantee, so each minimum rests on a
target that the strip is built to and that its clock report checks (see the
integration notes). Each mode's constraints are read at both corners, and the
sign-off configuration keys budgets by mode, so a minimum delay is the worse
of its values at SS and FF. The figures below are the ASAP7 LVT cells at SS
0.63 V with the 5% late derate, and at FF with the early derate for minimum
delays.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - origin
   * - strip port buffer and wire, maximum
     - 40 ps
     - ``BUFx4`` into 3 fF, 35 ps at SS, and a few micrometres of wire in the north band
   * - offset between the tile's mean clock and the strip's
     - 20 ps at most
     - strip target, each tile's mean at both corners
   * - bond input delay through the strip, port to tile pin, at FF
     - 15 ps at least
     - strip target, the port buffer and any hold cell beside it (17.3 ps shortest on the routed strip of commit 16d4978)
   * - bond output delay through the strip, tile pin to port, at FF
     - 10 ps at least
     - strip target, the port buffer (15.4 ps shortest on the same strip)
   * - spine register's clock against its own tile's mean
     - within 15 ps at FF, 20 ps at SS
     - strip target for each of the 263 registers of ``u_spine_k`` under tile k, the same in both grades
   * - spine register clock to output, early
     - 27 ps at FF, 50 ps at SS
     - ``SDFHx1``, 28.8 and 53.1 ps at the smallest load, with the 0.95 derate
   * - spine register hold
     - -3 ps at FF, -4 ps at SS at most
     - ``SDFHx1`` data pin
   * - spine register and wire, clock to tile pin, late
     - 100 ps
     - ``SDFHx1`` into 8 fF, 96 ps at SS
   * - spine register setup at SS
     - 31 ps
     -
   * - strip's share of on-chip variation at a tile pin
     - 5 ps at FF, 8 ps at SS
     - 5% of the strip's clock paths that the tile and its spine do not share
   * - wire from a tile pin to the spine
     - 5 ps
     - the spine lies under the tile's flit pins
   * - port registers against their clock's mean
     - 44.4 ps
     - sign-off's bar, 5% of the period of ``clk``
   * - the same, 1.25 GHz grade
     - 40 ps
     - 5% of 800 ps
   * - flat skew between a spine register and the tile's mean, maximum
     - 64 ps
     - spine registers within 44 ps of the strip's mean (5% of the period), plus the 20 ps above
   * - the same, 1.25 GHz grade
     - 60 ps
     - spine registers within 40 ps of the strip's mean, plus the 20 ps above
   * - offset between the mean clocks of two neighbouring tiles
     - 40 ps at most
     - twice the 20 ps above, on ``clk`` and on ``ring_clk``
   * - a tile's own share of a ring period
     - 2.0 ns
     - on each side of a port between two tiles
   * - lockup latch to scan output
     - 200 ps
     - latch clock to output and the scan output buffer, 78 ps at SS on the placed tile, with the latch's clock offset from the mean and the wire

The bond budgets start from the strip's, 0 to 311 ps at the strip's ports.
The maximum is 311 + 40 + 20 = 371 ps at both ends. A bond input changes no
earlier than 0 + 15 - 20 = -5 ps after the tile's edge, and a bond output must
change no earlier than 20 - 10 = 10 ps after it, so its minimum output delay
is -10 ps. Both bind at FF, where the strip's buffers are fastest. None of
these figures depends on the fabric period, so the 1.25 GHz grade keeps the
bond budgets.

The flit ports face a spine register. An input arrives at most 100 + 64 =
164 ps after the tile's mean clock, rounded to 170 ps. At the earliest it
arrives 27 - 15 - 5 = +7 ps after it at FF (50 - 20 - 8 = +22 ps at SS),
rounded down to +5 ps. An output must reach the spine register 5 + 31 + 64
= 100 ps before the next edge. It must change no earlier than 15 - 3 + 5 =
17 ps after the tile's edge at FF and 20 - 4 + 8 = 24 ps at SS, rounded up to
25 ps, so its minimum output delay is -25 ps.

In the 1.25 GHz grade only the setup-side skew term follows the period. An
input arrives at most 100 + 60 = 160 ps after the tile's mean clock, and an
output must reach the spine register 5 + 31 + 60 = 96 ps before the next
edge. The minimum delays rest on the hold-side window of 15 ps at FF and
20 ps at SS, which does not depend on the period, so they stay +5 and
-25 ps. A window scaled to 40 ps would move a flit input's earliest change
at FF to 27 - 40 - 5 = -18 ps and an output's hold requirement at FF to
40 - 3 + 5 = 42 ps.

Ring ports face another tile, the ring root (``ring_in`` of tile 0) or the
strip's wire back to the root (``ring_out`` of tile 7). Each tile may spend
2.0 ns on its side of such a port, so a budget is T - 2.0 ns on both inputs
and outputs. The two shares leave 1.0 ns of the 5 ns period for the channel
wire, the skew between tiles and the uncertainty. An output changes no
earlier than the tile's edge, so an input changes no earlier than the 40 ps
by which its neighbour's clock may lead, -40 ps. The ring budgets count
against ``ring_clk``, which keeps its 5 ns in the 1.25 GHz grade, so they do
not change with the fabric period.

Every scan chain ends in a lockup latch that opens at the falling edge of the
last flip-flop's clock. A scan output therefore arrives by T/2 + 200 ps, and
the next tile's scan input by T/2 + 200 + 10 + 100 = T/2 + 310 ps, with 10 ps
for the channel wire and 100 ps of skew between tiles. In the functional mode
the ``clk`` chains' budgets are 444.4 + 310 = 754.4 ps at the inputs and
444.4 - 200 = 244.4 ps at the outputs, which leaves the receiving tile 888.8 -
754.4 - 27 = 107 ps from ``scan_in`` to the first flip-flop. That flip-flop
sits beside the pin because chains are stitched west to east. In the 1.25 GHz
grade the budgets are 400 + 310 = 710 ps and 400 - 200 = 200 ps, and the
receiving tile has 800 - 710 - 27 = 63 ps. The slack of a scan output does
not move with the period, because its path starts at a latch that opens at
T/2.
Minimum delays are those of the ring ports: a scan output changes no earlier
than the tile's edge, and a scan input no earlier than -40 ps, whether it
comes from the neighbour or from the strip's own port (0 - 20 ps). The chains
whose head flip-flops are on ``ring_clk`` (chain 7 of the tile, chains 7 and 9
of the strip) take their scan input against ``ring_clk``.

In the 1.25 GHz grade a minimum of -40 ps cannot stand beside the maximum of
710 ps. To meet it at FF each chain head needs about 48 ps of hold pad, and
that pad takes about 84 ps at SS, more than the 63 ps left. The grade's
functional minimum on the ``clk`` chains (0 to 6) therefore rests on the
lockup latch that drives them. The latch opens at the falling edge of its own
tile's clock, which may lead the receiving tile's by 40 ps, so the input
changes no earlier than T/2 - 40 = 360 ps. Tile 0's inputs come from the
strip's ``scan_in`` ports, where the tester launches on the falling edge. The
tile's mean may trail the strip's by 20 ps, so these inputs change no earlier
than 400 - 20 = 380 ps after it. Chain 7 keeps -40 ps against ``ring_clk``.
Release 1.2 keeps -40 ps on every scan input, and the shift files, shared by
both grades, keep -40 ps at the tile and 0 at the strip.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input min, max
     - output min, max
   * - ``bond_*``
     - ``clk``
     - -5, 371 ps
     - -10, 371 ps
   * - ``flit_*``
     - ``clk``
     - +5, 170 ps
     - -25, 100 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - -40 ps, T - 2.0 ns
     - 0, T - 2.0 ns
   * - ``flit_*``, 1.25 GHz grade
     - ``clk``
     - +5, 160 ps
     - -25, 96 ps
   * - ``scan_in``, ``scan_out``
     - ``clk`` (``ring_clk`` for chain 7)
     - -40 ps, T/2 + 310 ps
     - 0, T/2 - 200 ps
   * - ``scan_in`` of chains 0 to 6, 1.25 GHz grade
     - ``clk``
     - T/2 - 40 ps, T/2 + 310 ps
     -
   * - ``rst_n``, ``ring_rst_n`` in ``shift``
     - ``clk``, ``ring_clk``
     - -20 ps, 2.0 ns
     -

The tile's sign-off configuration holds these budgets, in ns, for both modes,
and the 1.25 GHz grade's configuration holds that grade's. They are the
project's and not part of the locked limits. Release 1.0 held
the tile to bounds that needed no strip target (bond ports -20 ps at both
ends, flit inputs -40 ps, flit outputs -70 ps, ring and scan inputs -100 ps),
and its routed tile carried 3,487 hold cells.

Drivers and loads
-----------------

Every input is driven by a kit buffer of drive 8 at most, and every output
drives at least 2 fF. Loads are the pin and the wire that a port drives, at
0.17 fF for each micrometre of wire.

.. list-table::
   :header-rows: 1

   * - ports
     - driver
     - tile load
     - strip load
   * - ``clk``, ``ring_clk``
     - ``BUFx8_ASAP7_75t_L``
     -
     -
   * - every other input
     - ``BUFx4_ASAP7_75t_L``
     -
     -
   * - bond outputs
     -
     - 2 fF (strip port buffer)
     - 5 fF (bond I/O cell)
   * - flit outputs
     -
     - 8 fF (spine register and 40 um)
     - 10 fF (mesh stop)
   * - ring and scan outputs
     -
     - 4 fF (next tile, channel)
     - 10 fF (host, tester)

Exceptions
----------

Each exception stands in the constraint files with its reason right above it.

.. list-table::
   :header-rows: 1

   * - exception
     - levels, modes
     - reason
   * - ``scan_en``, ``test_mode`` at 0
     - both, ``func``
     - scan shift, the reset bypass and the receive bond clamp are off in functional operation
   * - ``scan_en``, ``test_mode`` at 1
     - both, ``shift``
     - every scan flip-flop takes its scan input and the resets bypass their synchronizers
   * - ``set_max_delay 2000 -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``
     - both, ``func``
     - the resets assert asynchronously into their synchronizers, and 2 ns is well inside the 30 ns minimum reset
   * - the same bound to ``u_tile_*/rst_n`` and ``u_tile_*/ring_rst_n``
     - strip, ``func``
     - each tile's reset pins lead to its own synchronizers
   * - ``set_false_path -hold`` from the resets
     - both, ``func``
     - the release of a reset is synchronized, so it has no hold relation to either clock
   * - ``set_max_delay`` of one ``clk`` period (888.8 ps, 800 ps in the 1.25 GHz grade) ``-ignore_clock_latency`` between ``clk`` and ``ring_clk``, both ways
     - both, ``func``
     - the ring node's handshake, the fabric reset seen by the ring side and the clock changes in the scan chains cross through two-stage synchronizers, held registers or lockup latches, and are bounded to one fabric cycle
   * - ``set_false_path -hold`` between ``clk`` and ``ring_clk``, both ways
     - both, ``func``
     - the clocks are asynchronous

The strip's own logic has no crossing between the clocks. Its only ones are
the changes of clock in the scan chains, from the ``clk`` lockup latch at a
tile's ``scan_out[7]`` to the ``ring_clk`` head of the next tile's chain 7,
and inside chain 9 from its ``ring_clk`` head to ``clk``. The latter exists
only once the chains are stitched, so the strip bounds it only where a lockup
latch of a clock change (``scan_lockup_*_clock``) is present, and an exception
never stands without a path to match.

Resets are given an input delay of 0 in the functional mode only so that every
input has one. Their bound is the maximum delay. In the shift mode the resets
bypass their synchronizers and are timed as plain inputs from the tester.

Clock-domain crossings
----------------------

The sign-off configurations list each crossing with its scheme. The resets
are of scheme ``reset`` in the functional mode and ``other`` in the shift
mode, where ``test_mode`` passes them straight through the synchronizers. In
the tile the ring node's ``request`` and ``ack``, and ``node_reset`` into the
ring side, each pass a two-stage synchronizer. The access that the ring side
holds (``take_write``, ``take_addr``, ``take_wdata``) and the answer that the
fabric side holds (``ack_rdata``, ``ack_error``) are qualified by them.

At the strip the tiles are macros, so the raw resets reach the tiles' reset
pins and chain 7 passes from one tile's ``scan_out[7]`` on ``clk`` to the
next tile's ``scan_in[7]`` on ``ring_clk``. Both are listed as scheme
``other``, because each tile's own sign-off checks its synchronizers and the
scan path carries data only in shift. The lockup latches (``scan_lockup_*``)
are the only latches of either level.

Supply feed points
------------------

The strip's supply is judged from its bumps alone. Each rail has a bump every
50 um along the strip, in two rows 50 um apart about the strip's middle, the
first 25 um from the west edge, VDD and VSS in a checkerboard with VDD at the
south-west corner. The 20 um pad of each bump lands on the M9 strap of its
rail beneath it, and the sign-off configuration feeds that strap at five
points spread over the pad's length, kept to the strap where the pad passes
its end. ``scripts/bump_points.py`` writes the points from the placed strip's
outline and straps, and they are written again whenever either moves.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed level and its flow settings to
the floorplan and scan targets. It fails on a missing input or a line of the
DEF or the settings that it can't parse.

.. list-table::
   :header-rows: 1

   * - target
     - tile
     - strip
   * - outline
     - 4:1 within 0.2, long edge east-west
     - at least 70 um high
   * - utilization, cells and taps over the rows
     - 52% within 4 points
     -
   * - north edge
     - bond ports on M5
     - bond ports on M5
   * - south edge
     - flit ports on M5, clocks and resets
     - flit ports on M5, clocks and resets
   * - west edge
     - ``ring_in_*``, ``scan_in``, ``scan_en``, ``test_mode``, on M4 or M6
     - host port (``ring_in_*``, ``ring_out_*``), ``scan_in``, ``scan_en``, ``test_mode``, on M4 or M6
   * - east edge
     - ``ring_out_*``, ``scan_out``, on M4 or M6
     - ``scan_out``, on M4 or M6
   * - routing layers
     - signals to M6, supply to M6
     - signals to M7, supply to M9
   * - macros
     - none
     - ``u_tile_0`` to ``u_tile_7`` upright, west to east in one row, channels at most 10 um, north band at least 1.08 um
   * - scan chains
     - 8, each from ``scan_in[k]`` to ``scan_out[k]``, every scan flip-flop on one
     - 10, chains 0 to 7 through all eight tiles
