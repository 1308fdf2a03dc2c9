Hold cells of the routed tile by class
======================================

The routed tile of commit 5bd5d4a holds 57.1% of its rows against the tile's 52% within
4 points. It carries 3,457 hold cells, 287.5 um\ :sup:`2` or 2.2 points of the rows. The
repair after the clock tree inserted 2,762 of them and the repair on the global routes 695.
Both repairs time the functional and the shift mode at SS and FF and keep 10 ps of hold
margin on top of the constraints' 8 ps of hold uncertainty.

Method
------

The clock tree stage was run again from the handed-over placement up to its setup repair,
which gave the same moves as the flow's run (1,169 cells sized in the first step, worst
setup +38.1 ps). Every endpoint with hold slack under the 10 ps margin at either corner and
in either mode was listed there with its startpoint, on placement estimates. The same was
done on the handed-over clock tree database after global routing, before its repair. Each
hold cell of the routed database was traced forward through the hold cells behind it to the
endpoints that it feeds, and counted for the one among them with the worst slack. Cells
present in the clock tree database were counted to the first repair, the others to the
second. The slack at sign-off is read from the sign-off's own endpoint figures at FF.

Classes
-------

Slack before repair is the worst over both corners and modes. Endpoints are those under the
margin after the tree, with those that only the second repair padded added, and the slack at
sign-off is that of the same endpoints. 31 cells after the tree feed no endpoint under the
margin.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - cells after the tree
     - cells on global routes
     - slack before repair, worst and median (ps)
     - slack at sign-off, worst and median (ps)
   * - bond inputs, minimum -20 ps
     - 154
     - 672
     - 132
     - -38.8, -33.3
     - +14.6, +22.6
   * - flit inputs, minimum -40 ps
     - 130
     - 626
     - 1
     - -50.3, -45.7
     - +9.5, +15.0
   * - flit outputs, minimum -70 ps
     - 132
     - 589
     - 288
     - -37.3, -33.0
     - +39.0, +67.3
   * - ring inputs, minimum -100 ps
     - 17
     - 136
     - 8
     - -64.0, -63.0
     - +3.1, +10.8
   * - bond outputs, minimum -20 ps
     - 123
     - 79
     - 80
     - -1.0, +6.5
     - +26.9, +38.9
   * - shift paths within chains
     - 386
     - 333
     - 104
     - -7.8, +5.6
     - +9.8, +20.3
   * - crossings between ``ring_clk`` and ``clk`` in shift
     - 27
     - 194
     - 2
     - -98.4, -75.2
     - +24.3, +27.8
   * - chain heads from ``scan_in``, minimum -100 ps
     - 8
     - 76
     - 5
     - -130.5, -122.6
     - +7.5, +20.7
   * - register to register
     - 75
     - 17
     - 75
     - +4.0, +6.4
     - +21.9, +27.8
   * - resets in shift, minimum -20 ps
     - 6
     - 9
     - 0
     - -53.7, -37.7
     - +13.7, +18.5

Causes
------

The port budgets carry most of the cells. Bond, flit and ring ports took 2,102 cells after
the tree and 509 on the global routes, three quarters of the total. Each of their minimum
delays stands at the least that the tile's sign-off configuration accepts, so none can be
eased without changing that configuration. The budgets are derived in the constraints
reference from guaranteed bounds, such as 64 ps between a spine register and the tile's mean
clock arrival. In the routed strip, timed flat at FF with each tile's routed netlist and
parasitics, the strip delivers much more than these bounds:

.. list-table::
   :header-rows: 1

   * - tile pins, all eight tiles
     - budget (ps)
     - measured in the strip at FF (ps)
   * - bond inputs, earliest arrival after the tile's mean clock
     - -20
     - -10.8
   * - flit inputs, earliest arrival
     - -40
     - +13.2
   * - ring inputs, earliest arrival
     - -100
     - -13.0
   * - bond outputs, latest hold requirement after the tile's mean clock
     - +20
     - +15.8
   * - flit outputs and credits, latest hold requirement
     - +70
     - +9.1

These figures belong to one strip layout and include its own hold padding, so they show how
much the budgets hold in hand, not budgets that the tile may assume.

The margin after the tree costs less than it seems. Repaired with hold alone on the database
before repair, a margin of 10 ps took 2,824 cells and a margin of 0 took 2,590, because most
classes miss by far more than the margin. It stays, since the tile's sign-off hold is
+3.1 ps and the flat timing of the strip reads it lower.

The repair on the global routes pads ends that already meet the margin against coupling,
which sign-off does not count. Of its 695 cells, 494 went to endpoints whose slack on the
global routes was 10 ps or more, among them 288 on flit outputs at +16 ps, which end at
+67 ps at sign-off. Run again on the handed-over database with only the ends under the
margin padded, the same step inserted 161 cells and left the worst hold at +10.0 ps on the
global routes.

Shift paths between neighbours in a chain miss the margin where the chain passes from one
leaf of the tree to the next. 300 of the 317 such endpoints after the tree pass between
leaves under different clock gates, where the 5% derates fall on most of the tree, and their
median slack before repair is +5.6 ps. Ordering the leaves of each chain from the latest to
the earliest in runs of four, tried in the clock tree stage alone, took these endpoints from
317 to 281 and the cells from 2,762 to 2,725, so it was not built.

Fix tried
---------

The repair on the global routes runs in a hook after global routing in place of the flow's
step, with the same 10 ps margins, and pads only the ends that miss the hold margin. The
tile was built with ``make synth gds LEVEL=lrf_tile THREADS=4``. Synthesis gave the same
netlist, and the clock tree stage the same 2,762 cells. The repair on the global routes then
inserted 161 cells::

   [INFO RSZ-0046] Found 206 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 161 hold buffers.

Global routing ended without overflow and detailed routing without a marker. Sign-off ran
with ``--only slack,electrical,clocks -j 4``::

   PASS  electrical   13 of 13 items passed, 558 s
   PASS  slack        39 of 39 items passed, 560 s
   PASS  clocks       16 of 16 items passed, 1166 s
   figures: period_ns=0.8888 setup_slack_ns=0.046813 hold_slack_ns=0.002969

.. list-table::
   :header-rows: 1

   * - figure
     - handed over
     - trial
   * - hold cells, after the tree and on global routes
     - 2,762 and 695
     - 2,762 and 161
   * - cells
     - 47,234
     - 46,700
   * - cell area (um2)
     - 7,378.4
     - 7,333.6
   * - utilization, cells and taps in the rows
     - 57.1%
     - 56.7%
   * - setup slack at SS (ps)
     - +47.7
     - +46.8
   * - hold slack, worst corner (ps)
     - +3.1
     - +3.0
   * - endpoints under 10 ps of hold slack at FF
     - 18
     - 27

The worst hold path is the same in both, ``ring_in_data`` into the ring node, which both
repairs pad to the margin. The nine more endpoints under 10 ps are shift paths that the
coupling padding had lifted to about +21 ps and that now end at +7.4 to +9.9 ps. Flit outputs
end at +33.9 ps at worst instead of +39.0 ps.

The change takes 0.4 points, and the tile stays over 56%. The rest lies in the port
budgets, and in the chain order at changes of clock gate. The change was not kept: it would
have meant a new tile and new whole runs of both levels for a figure that still misses, so
the handed-over tile stands and the utilization miss stays listed with its three attempts
(delay cells for padding, padding only under the margin on the global routes, and chains
ordered by clock arrival).

Not checked
-----------

The trial ran only the slack, electrical and clocks checks. Flat timing across the strip,
the strip built on the trial's views, the scan shift simulation, equivalence of the routed
netlist, the static drop and the sign-off's DRC and LVS were not run. Eased port budgets
were measured but not built, and chains ordered by clock gate were neither written nor built.
