Strip sign-off: the whole run
=============================

The whole sign-off of the strip ran once on the handed-over layout, with the tile's routed
views, its ``final.gds`` and its own whole run in place, which said OPEN. It took 67 minutes on
four threads, most of them in the DRC deck on 312 of the die's 1,560 windows::

   PASS  slack        45 of 45 items passed, 251 s
   FAIL  crossings    5 of 6 items passed, 253 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[6] (asynchronous) to u_tile_0.scan_in[6] (clk), ...
   PASS  clocks       16 of 16 items passed, 503 s
   PASS  lvs          7 of 7 items passed, 510 s
   PASS  ir           2 of 2 items passed, 1380 s
   ERROR mutants      0 of 1 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 3872 s
   OPEN  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lrf_strip (not signed off): 26 passed; failed: mutants, crossings, record; open: levels

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (func SS)
     - +62.2 ps
   * - hold slack, worst (func and shift FF)
     - +4.4 ps
   * - ``clk`` skew over the strip's own registers
     - 44.1 ps
   * - port registers against the mean
     - 28.3 ps
   * - clock slew at the registers, typical
     - 22.3 ps
   * - static drop, worse rail
     - 1.46% (10.2 mV) against 1.8%
   * - power, the tiles' 185.6 mW included
     - 196.8 mW
   * - DRC markers beyond the stock rules
     - 0 (712,682 in 16 stock rules)
   * - router markers
     - 0

Three checks failed, none on the layout. The workload run fails before any mutant on the RTL
as Yosys reads it, as it does at the tile, which is the bench's to mend. The paths from the
strip's scan inputs into tile 0's became asynchronous once the functional constraints took
setup off the scan inputs, and want a [[crossing]] entry in the strip's configuration. Both
stand in the pending list. ``runs/signoff.csv`` had no strip rows, so the figures were recorded
in a run of the design, bench, size, timing and layout groups. The levels check stays open
while the tile's own run is open.
