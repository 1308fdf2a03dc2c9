Strip repair and timing sign-off
================================

After its trees the strip is repaired at SS and FF, and judged by the sign-off's timing group
with the tile's routed views. Four things decided the repair.

Hold padding of the port paths. Every port's budget counts from the mean clock arrival, and
with 5% derates the early arrival of the reference register and the late arrival of the
capturing one lie about 0.1 times the insertion delay apart, with no common path to credit.
Before padding the median flit input missed hold by 55 ps at FF. Padded with ``BUFx2``, as the
flow's barred cells left it, the repair after the tree took 9,621 buffers. With the kit's delay
cells ``HB2xp67`` to ``HB4xp67`` allowed in the strip's hooks it took 4,028.

Padding against coupling. On the global routes the flow's own repair step bars the delay cells
again and added 4,585 buffers. The strip's own step, with a hold margin of 0, still added
6,194, since the router's repair pads every path that meets hold narrowly against coupling,
which the sign-off does not count::

   [INFO RSZ-9495] 1599 endpoints meet hold too narrowly for coupling and variation.

A margin of -0.1 ps ends that padding, and the step then added 523 cells.

Shift mode. The first sign-off timing run had the flow repair the functional mode alone:

.. code-block:: text

   fail removal/shift/SS: -0.57668 ns (at least 0), rst_n to u_reset_sync.second$_DFF_PN0_/RESETN
   fail hold/shift/SS: -0.48684 ns (at least 0), rst_n to reset_stage$_DFF_P_/D

In shift the resets bypass their synchronizers and come from the tester against the clocks'
source, not their mean. Both modes are now read into the repair session at both corners, and
those misses closed.

Net names. The ``ring_clk`` trunk named each output net after its buffer, and the parasitics
file could not tell a node of such a net from a pin of the buffer::

   fail SS: 18 of 25201 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_ring_clk_00_1, ...

The nets now end in ``_output``.

.. list-table::
   :header-rows: 1

   * - run
     - setup slack, worst (ps)
     - hold slack, worst (ps)
     - missing
   * - functional mode repaired, placed tile's clock stage views
     - -133.2 (``scan_in[1]`` to ``u_tile_0/scan_in[1]``, func SS)
     - -486.8 (shift SS)
     - removal in shift, parasitics of 18 nets
   * - both modes, tile's first routed views
     - -0.8 (``scan_in[5]`` to ``u_tile_0/scan_in[5]``, func SS)
     - -62.7 (``scan_in[0]`` to ``u_tile_0/scan_in[0]``, both modes)
     - shift reset delays in the constraints
   * - handed over, tile's later routed views
     - +83.3 (func SS)
     - +5.6 (func FF)
     -

With the tile's first routed views, the only misses were the paths from the strip's scan
inputs into tile 0's scan inputs. The tile's view asked for 96 to 113 ps of hold at FF on
``scan_in[0]``, about its whole clock latency, so its first flip-flop took the scan input with
almost no delay, against the tile's own budget that lets the input change 100 ps before its
clock. With the functional setup of those paths at zero slack, the strip could not pad them.
The constraints have since taken setup off the scan inputs in the functional mode and time the
shift-mode resets from the mean clock arrival, and the tile's views were written again. On the
handed-over strip the sign-off's timing group passed every check::

   PASS  slack        45 of 45 items passed, 58 s
   PASS  clocks       16 of 16 items passed, 586 s
   PASS  constrained  19 of 19 items passed, 586 s
   PASS  sdc          21 of 21 items passed, 590 s
   figures: period_ns=0.8888 setup_slack_ns=0.083262 hold_slack_ns=0.005631 timed_endpoints=18930

Hold at FF has 5.6 ps to spare, below the 10 ps margin that the repair after the tree kept,
because the global routes and the balance after routing moved the clocks after that repair.
