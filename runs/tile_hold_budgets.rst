Hold budgets between the tile and the strip
===========================================

Release 1.0 set the tile's minimum port delays from bounds that needed nothing of the strip
(bond ports -20 ps at both ends, flit inputs -40 ps, flit outputs -70 ps, ring and scan inputs
-100 ps). Its routed tile (commit 16d4978) carried 3,487 hold cells and filled 57.2% of its
rows against 52% within 4 points. The change gives the tile the minimum delays that the strip
guarantees at each pin, derives each from a target that the strip's clock report checks, and
lets the strip pad on its own side for what its wires and clocks fall short of. The budgets
and their derivation are in the constraints reference (Port budgets, Tile), and the targets in
the integration notes (Port budgets).

Every figure below comes from layouts built with ``make synth gds views tile-clocks
LEVEL=lrf_tile`` and ``make synth gds check-clocks LEVEL=lrf_strip`` at 8 threads, from the
inputs of the commit named, and from ``make flat-timing`` on them. Hold cells are counted by
``scripts/hold_classes.py``, which traces each hold cell of the routed netlist back to the
ports and registers behind it and forward to those it feeds; on the release 1.0 tile it gives
classes within a few percent of the record of hold cells by class, which traced endpoints
through the timer instead.

Changes
-------

- Tile budgets: bond inputs -5 ps and outputs -10 ps, flit inputs +5 ps and outputs -25 ps,
  ring and scan inputs -40 ps, in both modes and in the sign-off configuration.
- Strip targets, checked in its clock report at every stage: each tile's mean within 20 ps of
  the strip's (as before), each of the 263 spine registers under a tile within 15 ps of that
  tile's mean at FF and 20 ps at SS, at least 15 ps at FF from each bond input port to its
  tile pin and 10 ps from each tile bond output pin to its port.
- The strip balances each tile's ``clk`` to the middle of its own spine's arrivals instead of
  the strip's mean, and its tree builder spends no skew on purpose.
- The tile's repair on the global routes pads only the ends under the hold margin; the margin
  stays 10 ps.
- Tile placement is no longer timing-driven, and its 607 port buffers are ``BUFx2`` in place of
  ``BUFx3``.

Hold cells of the tile by class
-------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (16d4978)
     - this change (f55a156)
   * - bond inputs
     - 810
     - 391
   * - flit inputs
     - 650
     - 213
   * - flit outputs
     - 837
     - 130
   * - ring inputs
     - 144
     - 44
   * - bond outputs
     - 164
     - 0
   * - shift paths within chains
     - 457
     - 284
   * - crossings from ``ring_clk`` in shift
     - 212
     - 212
   * - chain heads from ``scan_in``
     - 82
     - 62
   * - register to register
     - 122
     - 7
   * - resets
     - 9
     - 15
   * - all, after the tree and on global routes
     - 3,487 (2,790 and 697)
     - 1,358 (1,318 and 40)

The bond inputs remain the largest class. Their registers' clocks arrive about 20 ps after
the tile's mean, so even at -5 ps each bond input still takes two or three buffers. The
crossings in shift are untouched, since their 38 ps of hold uncertainty is the strip's two
trees and not a port budget.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (16d4978)
     - this change (f55a156)
   * - tile utilization, placed and routed
     - 53.9%, 57.2%
     - 53.4%, 55.6%
   * - tile cells, cell area
     - 47,260, 7,388.9 um2
     - 44,973, 7,188.8 um2
   * - tile setup at SS, hold at FF, the flow's final report
     - +60.0 ps, +2.7 ps
     - +49.8 ps, +5.6 ps
   * - strip's own cells, cell area
     - 19,659, 2,244.9 um2
     - 21,696, 2,417.4 um2
   * - strip hold cells: north band, south band, channels
     - 378, 3,170, 25
     - 2,349, 4,031, 43
   * - flat timing, setup at SS, hold at FF, both modes
     - +1.8 ps, +2.2 ps
     - +3.5 ps, +3.7 ps

The strip now pads the bond inputs in its north band and more of the flit paths in its south
band: 2,850 more hold cells, 172 um2, in a strip whose bands hold about 29,000 um2 of rows.
Eight tiles shed 2,129 hold cells each.

Spine registers against their tile's mean
-----------------------------------------

The strip's clock report on extracted parasitics (``build/lrf_strip/clock_final.rpt``), the
check of DR-18, offsets in ps:

.. list-table::
   :header-rows: 1

   * - tile
     - tile against the strip's mean, FF
     - spine against the tile's mean, FF
     - spine against the tile's mean, SS
   * - 0
     - +2.7
     - -8.2 to +1.7
     - -14.6 to -2.1
   * - 1
     - +7.2
     - -12.9 to -9.5
     - -17.6 to -12.7
   * - 2
     - -2.5
     - -2.6 to +5.7
     - -1.3 to +8.8
   * - 3
     - -1.1
     - -5.3 to +1.2
     - +0.6 to +8.8
   * - 4
     - +13.0
     - -11.5 to -4.5
     - -8.5 to +0.8
   * - 5
     - +1.9
     - -2.6 to +4.1
     - +5.2 to +16.0
   * - 6
     - +6.1
     - -5.1 to -0.6
     - +2.8 to +7.4
   * - 7
     - +10.8
     - -13.9 to -6.5
     - -13.9 to -2.7

Worst 13.9 ps at FF against 15 and 17.6 ps at SS against 20. The shortest bond input delay is
17.9 ps against 15 and the shortest bond output delay 15.6 ps against 10.

Flat hold through the tiles' pins at FF, worst over all eight tiles and the same in both
modes, the check of DR-19 for the ring: ring inputs +88.5 ps, ring outputs +144.0 ps, bond
inputs +6.9 ps, bond outputs +23.2 ps, flit inputs +36.0 ps, flit outputs +35.5 ps, scan
inputs +41.3 ps.

Trials on the way
-----------------

The review asked for a window of about 10 ps at FF. Four strips were built toward it, each
on the tile of its trial.

.. list-table::
   :header-rows: 1

   * - trial
     - tile
     - worst spine offset, FF and SS (ps)
     - outcome
   * - tiles balanced to their spines, flit budgets +10 and -20 ps
     - 55.6%, 1,257 hold cells
     - 16.4, 22.5
     - the tree builder spread the registers of spine 5 over 34 ps at FF
   * - the same with placement not timing-driven and no skew on purpose in the tree
     - 55.5%, 1,205 hold cells
     - 13.3, 19.1
     - routing moved tiles 1 and 7 up to 13 ps late against their spines after the last balance
   * - early leaves of each spine delayed after routing
     - as above
     - 17.2, 23.6
     - flat hold -4.4 ps at FF on shift paths inside spine 7, which no repair follows there
   * - early leaves delayed on the global routes, ahead of the repair
     - as above
     - 13.1, 25.6
     - routing spread spine 5 over 31 ps at SS

A tile can only be delayed once routed, and a spine delayed then needs hold repair on the
routed strip, which the flow does not have. The window was therefore set to what the
balanced strip holds, 15 ps at FF and 20 ps at SS, the flit budgets were derived from it (+5
and -25 ps instead of +10 and -20 ps), and the leaf delays were taken out. That costs the
tile about 150 hold cells against the second trial.

Chain order and placement
-------------------------

Ordering each chain by clock arrival where it passes from one clock gate's leaves to the next
was measured in the record of hold cells by class at 37 fewer cells and was not built; the
shift class fell from 457 to 284 cells with the new budgets without it. Of the 1.9 points
between the floorplan's 52% and the placed 53.9%, timing-driven placement's buffering under
ideal clocks took 1.3 points (1,912 buffers, 170 um2) and the port buffers 0.4 points. With
placement not timing-driven and smaller port buffers the placed tile fills 53.4%, but the
setup repair after the clock tree adds most of it back: the routed tile of the second trial
filled 55.5% against 55.6% for the first.

Not checked here
----------------

These layouts were timed by the flow, the clock report and the project's flat timing only.
The sign-off command, the drop maps and the scan shift simulation ran on them in the release
runs (*Runs*, release 1.1).
