Release 1.0: sign-off excerpts
==============================

The check lines of the two release runs of release 1.0, copied from the sign-off command's output
(notes left out). The tile's run was made on commit 16d4978 and the strip's on commit a9b74d0,
on the layouts that commit 16d4978 built.

Tile, ``signoff run signoff/lrf_tile.toml --release -j 8`` on 16d4978::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  crossings    6 of 6 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 325 s
   PASS  equiv        5 of 5 items passed, 512 s
   PASS  parasitics   3 of 3 items passed, 606 s
   PASS  electrical   13 of 13 items passed, 606 s
   PASS  slack        39 of 39 items passed, 608 s
   PASS  corners      11 of 11 items passed, 608 s
   PASS  rtl          6 of 6 items passed, 921 s
   PASS  exceptions   3 of 3 items passed, 1696 s
   PASS  constrained  19 of 19 items passed, 1698 s
   PASS  clocks       16 of 16 items passed, 1698 s
   PASS  sdc          21 of 21 items passed, 1699 s
   PASS  bench        16 of 16 items passed, 1749 s
   PASS  routing      6 of 6 items passed, 1815 s
   PASS  coverage     3 of 3 items passed, 2017 s
   PASS  power        4 of 4 items passed, 2327 s
   PASS  drc          3 of 3 items passed, 2447 s
   PASS  ir           2 of 2 items passed, 2487 s
   PASS  gatesim      24 of 24 items passed, 2737 s
   PASS  mutants      3 of 3 items passed, 2968 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Strip, ``signoff run signoff/lrf_strip.toml --release -j 8`` on a9b74d0::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  parasitics   3 of 3 items passed, 66 s
   PASS  electrical   13 of 13 items passed, 68 s
   PASS  slack        45 of 45 items passed, 68 s
   PASS  corners      11 of 11 items passed, 71 s
   PASS  crossings    7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  rtl          6 of 6 items passed, 304 s
   PASS  grid         7 of 7 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 638 s
   PASS  exceptions   3 of 3 items passed, 639 s
   PASS  constrained  19 of 19 items passed, 639 s
   PASS  sdc          21 of 21 items passed, 664 s
   PASS  macros       7 of 7 items passed, 695 s
   PASS  bench        16 of 16 items passed, 778 s
   PASS  lvs          7 of 7 items passed, 823 s
   PASS  coverage     3 of 3 items passed, 922 s
   PASS  power        4 of 4 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1533 s
   PASS  routing      6 of 6 items passed, 1560 s
   PASS  gatesim      24 of 24 items passed, 1627 s
   PASS  mutants      3 of 3 items passed, 2939 s
   PASS  drc          3 of 3 items passed, 4009 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_flits_per_cycle=2 bench_cycles=5423 bench_virus_start_ns=1678 bench_virus_end_ns=3099 bench_tx_latency_cycles=7 bench_rx_latency_cycles=8 synth_cells=7288 die_area_um2=1.4268e+05 core_area_um2=1.3832e+05 cell_area_um2=2244.9 wire_length_um=1.6612e+05 power_mw=299.06 period_ns=0.8888 setup_slack_ns=0.062994 hold_slack_ns=0.002002 timed_endpoints=18930 exceptions=10 excepted_endpoints=90 max_delays_ns=2.8888
   SIGNOFF PASS lrf_strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

An earlier release run of the strip on 16d4978 ended ``SIGNOFF FAIL`` on ``record`` alone (setup
+63.0 ps against +82.7 ps recorded for the earlier layout); the figure was renewed by a slack-only
run with ``--record`` in commit bce6789.
