Rebuild from an empty build folder, and drop over the virus's full traffic
=========================================================================

Both levels were built again from the committed scripts into an empty build folder, and both
whole sign-off runs were repeated. The virus's power is now taken over its 1,600 cycles of
full traffic, which puts the tile's drop over its share.

Rebuild
-------

``make synth gds views tile-clocks LEVEL=lrf_tile`` took 6 min 48 s on 8 threads, and the
strip's ``make synth gds check-clocks`` 6 min 6 s on 6 threads. Both gave the handed-over
layouts: the tile's ``clk`` mean of 175.4 ps at SS and 104.2 ps at FF, 47,143 cells, and the
strip's 18,392 cells with the same clock report. A second build of the tile on 4 threads gave the
same clock and slack reports as one on 8.

The tile's whole run on commit c116370, ``signoff run signoff/lrf_tile.toml -j 8``, took
49 minutes and ended ``SIGNOFF PASS lrf_tile: 27 passed``. Mutants caught 26 of 30 over all
modules and 19 of 20 in control logic. The survivors were::

   survivor 3 (all): rtl/lrf_rx_merge.sv:82: the case match for 'state_next = RX_WAIT_DOWN;' stuck at 1
   survivor 10 (all): rtl/lrf_ring_node.sv:204: u_ring_node.pass_data stuck at 1
   survivor 16 (all): rtl/lrf_rx_train.sv:54: bit 0 of a constant inverted in 'arm_count == SKEW_LIMIT'
   survivor 24 (all): rtl/lrf_ring_node.sv:228: u_ring_node.u_request_sync.rst stuck at 0
   survivor 110 (control): rtl/lrf_regs.sv:231: bit 0 of a constant inverted in 'if (rst) begin'

The mutant check was also run without the schedule builder's ``[[mutants.keep]]`` entry, in a
copy of the project. With no mutant on, the workload run failed on the RTL as Yosys reads it,
at the first received flit of tile 3, as before, so the entry stays.

Power over the virus's full traffic
-----------------------------------

Until this run, power and drop were taken over the whole virus run, whose first 1,678 ns are
power-on, map agreement and training, and whose last part is the drain. The bench now prints
the start and end of the 1,600 cycles of full traffic (1,678 ns and 3,099 ns), and both
configurations take them as the ``[power]`` window. On the same tile, commit ad82b77::

   PASS  power        4 of 4 items passed, 2558 s
   FAIL  ir           1 of 2 items passed, 2978 s
           fail drop/VDD: 0.60457 % (at most 0.6), 4.23 mV at clkbuf_leaf_72_clk (128.304, 3.51)
   SIGNOFF FAIL lrf_tile (not signed off): 25 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure
     - whole virus run
     - full traffic only
     - limit
   * - tile power (mW)
     - 23.20
     - 33.99
     -
   * - tile drop on ``VDD``
     - 0.344%
     - 0.605% (4.23 mV)
     - 0.6%

The drop is worst in the south rows between x = 60 and 170 um, where the flit ports' input
buffers, their hold cells and the clock leaf buffers of the flit registers crowd. Along the
rows of y under 10 um it reads 4.2 mV there and under 1.6 mV elsewhere. The M6 pair at
y = 3.4 um lies right above those rows, so the drop is in the M1 and M2 rails, which carry the
current up to 2.7 um sideways to the M5 pairs every 5.4 um.

Hold padding with the kit's delay cells
---------------------------------------

The tile's hold repair bars the kit's delay cells with the platform's other small cells. In a
trial build with them freed, as the strip has them, the hold cells fell from 3,385 to 1,864
and the routed utilization from 57.0% to 56.0%, still over 52% within 4 points, with the
flow's setup at SS at +38.6 ps against +46.9 ps. The strip synthesized and built on that tile's
views came out with its ``clk`` tree 85 ps deeper (latency 403 to 641 ps at SS against 319 to
562 ps), 3,885 hold cells against 2,951, and the final report's setup at +1.3 ps against
+7.5 ps. Flat timing then missed setup by 13.0 ps and hold in shift by 10.2 ps. The change
was reverted in commit ad82b77.

Flat timing
-----------

The first flat run of the rebuilt strip missed functional setup by 154.0 ps, on chain data
from one tile's scan-output latch into the next tile's scan flip-flops. The tile's own
constraints take setup off its scan inputs, since ``scan_en`` deselects them in this mode,
but linked flat they are not read. The flat run now applies that exception at each tile
instance's scan inputs (commit bfb07c5), after which the worst functional setup is -1.6 ps at
``scan_out[1]``.

Denser M5 pairs over the flit ports
-----------------------------------

A second set of M5 pairs, halfway between the first, was added between x = 57 and 165 um
(commit 5bd5d4a), so that no row there lies more than 1.35 um along its rail from a strap.
The tile was rebuilt from its floorplan and the strip from its synthesis on the new views;
builds on 4 and 8 threads gave the same reports. The tile's whole run on commit 48b984b,
``signoff run signoff/lrf_tile.toml -j 8 --record``, took 59 minutes::

   PASS  slack        39 of 39 items passed, 328 s
   PASS  drc          3 of 3 items passed, 2717 s
   PASS  power        4 of 4 items passed, 3099 s
   PASS  ir           2 of 2 items passed, 3274 s
   PASS  mutants      3 of 3 items passed, 3518 s
   SIGNOFF PASS lrf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - one M5 pitch (ad82b77)
     - denser pairs (48b984b)
     - limit
   * - drop on ``VDD``
     - 0.605% (4.23 mV)
     - 0.401% (2.81 mV)
     - 0.6%
   * - drop on ``VSS``
     -
     - 0.398% (2.79 mV)
     - 0.6%
   * - power over full traffic (mW)
     - 33.99
     - 34.33
     -
   * - setup at SS (ps)
     - +69.5
     - +47.7
     - 0
   * - hold, worst corner (ps)
     - +6.9
     - +3.1
     - 0
   * - port registers from the mean, SS (ps)
     - 9.5
     - 12.8
     - 44
   * - cells
     - 47,143
     - 47,234
     - 50,000
   * - utilization of the rows
     - 57.0%
     - 57.1%
     - 52% within 4 points

The worst ``VDD`` point moved to x = 47.5 um, y = 21.3 um, west of the denser pairs, and the
worst ``VSS`` point to the bond registers of receive group 6 on the north edge. Setup lost
22 ps in the transmit schedule table and hold 3.8 ps on ``ring_in_data[11]`` at FF, both still
met. Mutants caught 26 of 30 over all modules and 19 of 20 in control logic. The ring run's new
check of a node that takes a frame caught the former survivor on ``pass_data``, and a new draw
left one on the transmit group's slot table write (``memwr_v2`` in ``u_tx_group_0.data.slot``).
Coverage is 99.3% of lines and 99.2% of branches.

The strip's whole run on the same commit, ``signoff run signoff/lrf_strip.toml -j 6 --record``,
took 123 minutes beside other runs::

   PASS  slack        45 of 45 items passed, 147 s
   PASS  crossings    7 of 7 items passed, 1164 s
   PASS  ir           2 of 2 items passed, 2335 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail lrf_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL lrf_strip (not signed off): 28 passed; failed: levels

It meets setup by 68.2 ps and hold by 6.3 ps, catches 27
of 30 and 17 of 20 mutants, and has no DRC marker beyond the stock rules, no LVS fault and no
router marker. The levels check failed because the strip's run started 14 minutes before the
tile's run on the same GDS ended with ``SIGNOFF PASS``; the strip's run is to be repeated alone.
An earlier strip run, beside the continuous-integration trial and two other runs, was ended by
the machine's memory limit.

The drop of 0.446% that this run printed leaves out the tiles: the tile's run on the same GDS
had emptied its folder when the strip's run looked for each tile's power, so the strip counted
its own cells alone (``power_mw`` 24.27). The same layouts, run again with
``signoff run signoff/lrf_strip.toml --only power,ir`` once the tile's report was in place,
count each tile at the 34.33 mW of its own run::

   PASS  power        4 of 4 items passed, 622 s
           note: each lrf_tile counts with the 34.33 mW of its own run
   FAIL  ir           0 of 2 items passed, 1403 s
           fail drop/VDD: 2.1043 % (at most 1.8), 14.7 mV at u_tile_3 (854.856, 43.341)
           fail drop/VSS: 2.1656 % (at most 1.8), 15.2 mV at u_tile_4 (1095.1, 42.957)
   figures: power_mw=298.88

The strip's grid therefore misses its share at the virus power; the hot spot and its fix are
recorded under *Runs*, strip grid where the tiles draw their current.
