Tile clock tree, repair and routing
===================================

The depth-2 tile was taken from placement through the clock tree, repair at both corners,
global and detailed routing, fill and the GDS. Each change below was judged on the clock tree
and the global routes before the tile was routed in detail.

Functional constraints alone
----------------------------

The first tree came from the tree builder with LVT buffers and no other setting. It held the
skew of ``clk`` to 15 ps at SS over 9,842 sinks. The repair after it read the functional
constraints again on the built tree and left ``scan_en`` and ``test_mode`` free, so that scan
paths would be repaired too. It inserted 6,536 hold buffers, 7.4% of the cell area, and 3,469
of the scan inputs that they feed were the ``SI`` of a chain's next flip-flop. The kit's scan
flip-flop has an unconditional hold check on ``SI``, so these paths are timed in the
functional mode anyway, and freeing ``scan_en`` added nothing.

Both modes
----------

Repair then timed the functional and the shift constraints together, at SS and FF each. The
shift mode showed hold misses that the functional one cannot see::

   u_reset_sync.first$_DFF_PN0_/RESETN    -226.4 ps   (shift, FF)
   reset_stage$_DFF_P_/D                  -170.2 ps   (shift, FF)
   ring_reset_stage$_DFF_P_/D              -32.7 ps   (shift, FF)

In shift the resets come straight from the tester, against the clock's edge, and reach
registers whose clock arrives some 100 ps later at FF. Repair closed them, with 5,043 hold
buffers in all.

Chains stitched again by clock leaf
-----------------------------------

The chains are stitched by location after global placement, before the tree exists. Adjacent
flip-flops of a chain then hang on different leaves, and a shift path from ``QN`` at FF (about
28 ps) meets hold with 10 ps of margin only where the capture clock comes no more than a few
picoseconds after the launch clock. The clock tree hook now stitches each chain again within
its own flip-flops before the repair, leaf after leaf from west to east, which moved 8,054 scan
inputs.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers at the tree
     - at global routing
     - hold endpoints found at the tree
   * - functional constraints, 15 ps margin
     - 6,536
     -
     - 4,095
   * - both modes, 10 ps margin
     - 5,043
     - 886
     - 2,666
   * - chains stitched again by leaf
     - 3,025
     - 738
     - 839

Global routing
--------------

With the platform's adjustment of 0.25 on M2 to M6, the reroute after the repair left one
gcell edge a track over, at (130.5, 31.9) um in the middle of the tile. Detailed routing cleaned
it, but the global routes were not free of overflow. With 0.2 every global route of the stage
ended without overflow, and detailed routing again ended without a marker. Setup at global
routing was +17.5 ps after the repair there, hold missed only at the seven chain heads below.

Routed tile
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - cells
     - 43,398
     - 47,439
   * - of them hold buffers, clock buffers
     -
     - 3,757, 498
   * - cell area (um2)
     - 6,969.5
     - 7,371.4
   * - utilization
     - 53.6%
     - 56.7%
   * - SLVT
     - 1.7%
     - 0.9%
   * - worst setup slack at SS (ps)
     - -6.5 (ideal clocks)
     - +22.6
   * - worst hold slack (ps)
     - -92.4 (ideal clocks)
     - -127.1 (chain heads)
   * - skew of ``clk`` at SS, TT, FF (ps)
     -
     - 18.7, 16.1, 16.7
   * - port registers from their mean, SS, TT, FF (ps)
     -
     - 8.6, 7.6, 7.5
   * - router markers, antenna violations
     -
     - 0, 0

The flow's own report on the extracted parasitics (``make tile-clocks``) shows that only seven
endpoints miss hold, in both modes and at every corner::

   func SS setup worst 22.6 ps, total 0.0 ps; hold worst -127.1 ps, total -860.5 ps
   shift FF setup worst 107.3 ps, total 0.0 ps; hold worst -122.7 ps, total -848.2 ps

They are the heads of chains 0 to 6, whose ``SI`` takes ``scan_in`` through its port buffer.
The constraints give ``scan_in`` a functional budget of -100 ps to T/2 + 310 ps, 754 ps at
the functional period. At SS the path from the port to the head has 54 ps once the
uncertainty, the setup time and the clock tree's latencies with their 5% derates are taken,
and the 27 ps of the port buffer leave it +26.8 ps, the tile's worst setup slack. At FF hold
needs 133 ps on the same path: the 100 ps of the minimum, the head's clock 18.7 ps after the
reference register's, the uncertainty and the hold time. The same cells are about twice as slow
at SS as at FF, so no delay on the path meets both, and repair keeps setup. The head of chain 7
is on ``ring_clk``, whose tree is short, and meets hold.

The shift mode has the same minimum and a 10 ns period, so there hold alone binds. In the
functional mode ``scan_en`` holds every ``SI`` unused, but the kit's check on ``SI`` holds in
every mode. A functional-mode exception ``set_false_path -setup -from`` the scan inputs, with
that reason, would let repair add the 133 ps in both modes. This is left to the constraints.
