Strip clock trees: trunks, taps and the tiles' latency
======================================================

The strip's clock targets are 100 ps of skew across the strip, the tiles' registers included,
each tile's mean arrival within 20 ps of the strip's, and the port registers within 44 ps of
the mean. The figures below come from ``clock_strip.tcl``. A tile's registers lie between its
pin's arrival plus its view's shortest and longest clock tree path, and its mean is its pin's
arrival plus the mean latency of the tile's own clock report.

The first tree was the tree builder's own, on the views of the placed tile. Those views have
no tree of their own, so the tile's clock pin loads 735 fF and carries no latency, and the tree
builder balanced the spine registers against pins with a slew near 1 ns::

   [INFO CTS-0901]  Latency 728.1 - 791.4 ps, skew 63.3 ps, largest slew at a register 985.8 ps, wire 9904 um
   [INFO RSZ-0046] Found 5811 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3319 buffers

Nothing could be judged on such views, so the later runs used views written from the tile's
clock tree stage, and from its routed database as soon as that existed.

A trunk for both clocks came next: a binary tree of ``BUFx12f`` every 100 um along the south
band from the port to a tap under each tile's clock pin, every sink moved to its nearest tap
and the tree builder given the taps alone. It balances each tap's tree against the tile pin on
that tap, but not the taps against each other, and the latest registers of two taps lay 94 ps
apart. The tree builder's own tree for ``clk`` met every target. For ``ring_clk`` it put tile
0's pin 92 ps before the mean of the ring root and sequencer registers at the west end, so
``ring_clk`` kept its trunk, and buffers at the head of the taps of tiles 1 to 7 bring each
within 15 ps of tap 0, on which those registers hang (25 ps, and early, since the last run).

Routed, the tile offsets moved by up to 29 ps from the estimates that the tree was built on. A
second balance on the global routes, with buffers ahead of early tiles' pins, then overshot:
the extracted tiles 3 to 6 came out 20 to 31 ps late, because each tile's branch took other
layers in the routes than in the estimates. Held to M6 and M7, the clock nets gave offsets
within 15 ps. The tile's mean had so far been taken as the middle of its view's shortest and
longest latency, which lies 12.6 ps below the mean that the tile's own report gives at SS and
3.3 ps at FF, so the tiles were in fact that much later. The report now reads the tile's mean.

After the placement was redone for a new grid, the tree builder left tiles late by up to 35.6
ps, which buffers ahead of a pin can't mend. Taking a late tile's clock from one level higher
up the tree loaded the registers' branches there, and the port registers spread to 60.9 ps
from the mean. The tree builder now sees the tile views' latency 25% longer, so every tile's
pin comes early, the balance on the global routes leaves the tiles 20 ps early, and a last
balance on extracted parasitics after detailed routing brings each to the mean. Detailed
routing had moved single tiles by up to 33 ps against the global routes.

.. list-table::
   :header-rows: 1

   * - run
     - parasitics
     - ``clk`` skew, SS and FF (ps)
     - worst tile offset, SS and FF (ps)
     - ``ring_clk`` worst tile offset, SS and FF (ps)
   * - trunks and taps for both clocks
     - placement estimate
     - 105.9, 62.0
     - 39.6, 16.5
     - 84.0, 48.9
   * - tree builder's ``clk`` tree, its own ``ring_clk`` tree
     - placement estimate
     - 44.4, 39.6
     - 15.2, 10.2
     - 92.0, 53.7
   * - ``ring_clk`` trunk with the taps balanced
     - placement estimate
     - 44.9, 39.5
     - 14.2, 10.4
     - 11.6, 10.4
   * - the same, routed
     - extracted
     - 53.8, 38.4
     - 28.7, 13.8
     - 23.5, 19.3
   * - tiles balanced again on the global routes, clocks on M4 to M7
     - extracted
     - 90.7, 48.4
     - 31.4, 19.0
     - 33.5, 24.0
   * - clocks on M6 and M7
     - extracted
     - 48.6, 40.9
     - 10.0, 14.9
     - 8.9, 10.5
   * - placement redone, tiles' own mean
     - extracted
     - 64.9, 55.4
     - 35.6, 33.0
     - 15.4, 8.6
   * - late tiles raised one level
     - extracted
     - 101.6, 81.5
     - 13.7, 21.8
     - 19.1, 15.8
   * - view latency 25% longer for the tree, balance after routing
     - extracted
     - 48.5, 44.2
     - 9.2, 9.1
     - 14.5, 13.8
   * - ``ring_clk`` taps left 25 ps early, M9 within the deck's width (handed over)
     - extracted
     - 54.4, 45.6
     - 12.1, 16.4
     - 15.5, 12.8

The report counts the targets missed on its last line, which read ``clock targets missed: 2``
on the first routed run and ``clock targets missed: 0`` on the last. The sign-off's own clock
check, which holds the port registers to 5% of the period at every corner, passed all 16 items
on the routed strip with the tree builder's ``clk`` tree and the ``ring_clk`` trunk.
