Release 1.1
===========

Release 1.1 is commit 6ee7e84. ``make signoff SIGNOFF_ARGS=--release OWN_THREADS=4`` ran once
as one command, from a clean clone of that commit with an empty build folder, and took 146
minutes. It built both levels, ran the tile's release run, built the strip beside it, ran the
strip's release run with the own checks beside it, and ended with the drop per instance in
the strip. Both release runs end ``SIGNOFF PASS`` and every own check passes. The whole runs
of both levels and the release runs are the same two runs. The record that their ``record``
checks compare was written before them on the same layouts (*Runs*, hold budgets between the
tile and the strip). The lines below are those of that run's log.

Tile
----

::

   signoff 1.6d: lrf_tile (block, asap7); logs in build/signoff/lrf_tile
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 357 s
   PASS  electrical   13 of 13 items passed, 360 s
   PASS  corners      11 of 11 items passed, 374 s
   PASS  slack        39 of 39 items passed, 379 s
   PASS  equiv        5 of 5 items passed, 430 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  rtl          6 of 6 items passed, 860 s
   PASS  exceptions   3 of 3 items passed, 1138 s
   PASS  clocks       16 of 16 items passed, 1139 s
   PASS  constrained  19 of 19 items passed, 1139 s
   PASS  sdc          21 of 21 items passed, 1140 s
   PASS  crossings    6 of 6 items passed, 1203 s
   PASS  routing      6 of 6 items passed, 1301 s
   PASS  bench        16 of 16 items passed, 1870 s
   PASS  power        4 of 4 items passed, 2249 s
   PASS  drc          3 of 3 items passed, 2418 s
   PASS  coverage     3 of 3 items passed, 2438 s
   PASS  ir           2 of 2 items passed, 2466 s
   PASS  gatesim      24 of 24 items passed, 3080 s
   PASS  mutants      3 of 3 items passed, 3272 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_flits_per_cycle=2 bench_cycles=5423 bench_virus_start_ns=1678 bench_virus_end_ns=3099 bench_tx_latency_cycles=7 bench_rx_latency_cycles=8 synth_cells=40976 die_area_um2=13615 core_area_um2=12995 cell_area_um2=7188.8 wire_length_um=2.8046e+05 power_mw=31.759 period_ns=0.8888 setup_slack_ns=0.062541 hold_slack_ns=0.006852 timed_endpoints=40234 exceptions=9 excepted_endpoints=118 max_delays_ns=2.8888
   SIGNOFF PASS lrf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults


Strip
-----

::

   signoff 1.6d: lrf_strip (block, asap7); logs in build/signoff/lrf_strip
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  parasitics   3 of 3 items passed, 84 s
   PASS  electrical   13 of 13 items passed, 86 s
   PASS  slack        45 of 45 items passed, 86 s
   PASS  corners      11 of 11 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  grid         7 of 7 items passed, 460 s
   PASS  crossings    7 of 7 items passed, 509 s
   PASS  exceptions   3 of 3 items passed, 805 s
   PASS  clocks       16 of 16 items passed, 805 s
   PASS  constrained  19 of 19 items passed, 806 s
   PASS  sdc          21 of 21 items passed, 850 s
   PASS  rtl          6 of 6 items passed, 860 s
   PASS  macros       7 of 7 items passed, 907 s
   PASS  lvs          7 of 7 items passed, 1109 s
   PASS  power        4 of 4 items passed, 1115 s
   PASS  routing      6 of 6 items passed, 1476 s
   PASS  bench        16 of 16 items passed, 1768 s
   PASS  coverage     3 of 3 items passed, 1785 s
   PASS  ir           2 of 2 items passed, 2020 s
   PASS  gatesim      24 of 24 items passed, 2192 s
   PASS  mutants      3 of 3 items passed, 3544 s
   PASS  drc          3 of 3 items passed, 4460 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_flits_per_cycle=2 bench_cycles=5423 bench_virus_start_ns=1678 bench_virus_end_ns=3099 bench_tx_latency_cycles=7 bench_rx_latency_cycles=8 synth_cells=7286 die_area_um2=1.4268e+05 core_area_um2=1.3832e+05 cell_area_um2=2417.4 wire_length_um=1.636e+05 power_mw=279.24 period_ns=0.8888 setup_slack_ns=0.074459 hold_slack_ns=0.002538 timed_endpoints=18930 exceptions=10 excepted_endpoints=90 max_delays_ns=2.8888
   SIGNOFF PASS lrf_strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

The summary that ``make signoff`` printed at its end::

   PASS  scan-shift (989 s)
   PASS  xcheck (20 s)
   PASS  flat-timing (94 s)
   PASS  clock-skew (68 s)
   PASS  cell-mix (4 s)
   PASS  window-power (3427 s)
   PASS  ir-map (483 s)
   PASS  ir-map-strip (19 s)
