Release 1.3
===========

Release 1.3 is the 1.25 GHz grade of revision 2 (*1.25 GHz grade: first layouts, tile grid and
strip port hold*). ``make signoff-1250 SIGNOFF_ARGS=--release OWN_THREADS=4`` ran from a clean
clone of commit 3717e30 with an empty build folder, from 01:00 on, beside other runs on the same
machine. It rebuilt release 1.2's layouts, whose final DEFs the grade's ``[frozen]`` tables start
from, beside the grade's tile, then the grade's strip, in 19 minutes on eight threads, and
started the tile's release run and the own checks side by side.

Two faults of the grade's configurations failed that tile run beyond the open bench cases:
its budget entry for chain 7 (``scan_in?7?``) matched no port, because a budget names whole
ports, and its recording run had not written the figure ``timed_endpoints``::

   FAIL  sdc          20 of 21 items passed, 682 s
         fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] scan_in?7? matches no port
   FAIL  record       19 of 20 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints

The strip's release run, which had the same entry for chains 7 and 9, was stopped 14 minutes
in. Commits 811f8fe and 94ec472 give every scan port one functional budget, which caps the
constraints' minimum only, and record the missing figure of each level from a run of the
``sdc`` and ``constrained`` checks with ``--record``. The clone was brought to that commit, which changes
no file that the layouts are built from, and both release runs were made again on the same
layouts by ``make signoff-1250-runs SIGNOFF_ARGS=--release``. The own checks are those of the
first ``make signoff-1250``, on the same layouts. The lines below are those of the runs' logs,
without their notes.

Tile
----

The tile's release run on commit 811f8fe took 26 minutes on eight threads::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  frozen       4 of 4 items passed, 129 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  slack        39 of 39 items passed, 164 s
   PASS  crossings    6 of 6 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 199 s
   PASS  equiv        5 of 5 items passed, 338 s
   PASS  rtl          6 of 6 items passed, 736 s
   PASS  routing      6 of 6 items passed, 856 s
   PASS  constrained  19 of 19 items passed, 879 s
   PASS  clocks       16 of 16 items passed, 879 s
   PASS  exceptions   3 of 3 items passed, 879 s
   PASS  sdc          21 of 21 items passed, 879 s
   FAIL  bench        14 of 16 items passed, 958 s
         fail run/test=bond_test: BENCH FAIL 120000000 watchdog: the run did not finish, ...
         fail run/test=ring: BENCH FAIL 53004000 tile 5 transmitter finished its training after the disable; ...
   ERROR coverage     1 of 2 items passed, 1137 s
   ERROR mutants      1 of 2 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  power        4 of 4 items passed, 1278 s
   PASS  ir           2 of 2 items passed, 1359 s
   FAIL  gatesim      20 of 24 items passed, 1565 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lrf_tile_1250 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
   not applicable: macros, antenna, rebuilt, levels, faults

Every check that judges the layout passes. The four that fail all fail on the two bench cases
that the locked testbench cannot run at 800 ps, ``bond_test`` and ``ring``, which stand in the
pending list with their causes; a release fails an open item. ``coverage`` and ``mutants``
need every run to pass with no mutant on, and ``gatesim`` fails the same two cases on the
synthesized and the final netlist from every start. The other 14 runs pass on the RTL and on
both netlists from every start, and the bench measures 2.000 flits per cycle and latencies of 7
and 8 cycles at 800 ps.

The worst setup path at SS runs from ``u_tx_sched.mode[0]`` to ``u_tx_sched.sched_table[14]``,
+27.3 ps, and the worst hold path at FF from ``u_rx_group_2.bond_q[17]`` to the scan input of
``u_tx_group_5.select[78]``, +3.8 ps. The virus draws 35.61 mW, and the sign-off drop is 2.13 mV
(0.305%) against the tile's 0.6% at that power. Skew is 23.3 ps, SLVT 1.7% of the cells. The
``frozen`` check finds the ports, pins, pin order and outline of release 1.2's final DEF.

In the functional mode, case analysis on ``scan_en`` removes the 39,672 scan input arcs that the
kit's scan flip-flop conditions on its scan enable, four a flip-flop, and the timer keeps the
unconditioned setup and hold arcs of the scan input (``make scan-input-arcs`` on the grade's
tile)::

   scan_in[0]: hold to u_tx_group_0.select[18]$_DFF_P_/SI, slack 488.7 ps; setup paths timed: 0
   scan_in[3]: hold to u_tx_group_0.select[85]$_DFF_P_/SI, slack 490.9 ps; setup paths timed: 0
   scan_in[6]: hold to u_tx_group_3.data.slot[0][10]$_DFFE_PP_/SI, slack 486.0 ps; setup paths timed: 0
   scan_in[7]: hold to u_ring_node.in_data[0]$_DFF_P_/SI, slack 61.2 ps; setup paths timed: 0

The hold paths from the fabric chains' inputs have 486 to 491 ps to spare with the minimum of
T/2 - 40 ps. Setup from the scan inputs is not timed in the functional mode, by the project's
false path with its equivalence proof, and the shift mode times it at 10 ns. The shift mode's
minimum of -40 ps still pads each chain head, with seven buffers on ``scan_in[0]``.

Strip
-----

The strip's release run on commit 94ec472, alone on the machine but for the own checks' last
steps, took 39 minutes on eight threads. A run started at 02:37 beside a CI run was killed
after five minutes (exit 137) and is not counted::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 50 s
   PASS  electrical   13 of 13 items passed, 53 s
   PASS  slack        45 of 45 items passed, 54 s
   PASS  corners      11 of 11 items passed, 62 s
   PASS  crossings    7 of 7 items passed, 63 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  frozen       4 of 4 items passed, 91 s
   PASS  rtl          6 of 6 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  clocks       16 of 16 items passed, 374 s
   PASS  exceptions   3 of 3 items passed, 375 s
   PASS  constrained  19 of 19 items passed, 375 s
   PASS  sdc          21 of 21 items passed, 391 s
   PASS  grid         7 of 7 items passed, 428 s
   PASS  macros       7 of 7 items passed, 535 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  power        4 of 4 items passed, 725 s
   FAIL  bench        14 of 16 items passed, 738 s
   FAIL  gatesim      20 of 24 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  routing      6 of 6 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 2337 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail lrf_tile: build/signoff/lrf_tile_1250/report.json says FAIL [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lrf_strip_1250 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim,
   levels; not applicable: antenna, rebuilt, faults

Coverage and mutants fail as at the tile. ``levels`` fails because the tile's run did not pass.
Setup is +38.4 ps and hold +6.9 ps. The strip draws 323.03 mW with each tile counted at 37.0 mW
(``power.macro_mw``; the tile's run measured 35.61 mW), and its drop at that power is 12.48 mV,
1.78% against 1.8%. The ``frozen`` check finds the ports, pins, pin order and outline of
release 1.2's final strip. The clock report on the grade's tile views missed no target: spine
registers within 11.9 ps of their tile's mean at FF (limit 15) and 19.2 ps at SS (limit 20),
port registers within 19.6 ps of the mean (limit 40).

Own checks
----------

The summary that the first ``make signoff-1250`` printed at its end::

   PASS  scan-shift (495 s)
   PASS  xcheck (10 s)
   PASS  flat-timing (45 s)
   PASS  clock-skew (34 s)
   PASS  cell-mix (2 s)
   PASS  window-power (6563 s)
   PASS  ir-map (387 s)
   FAIL  ir-map-strip (0 s)
         FAIL  strip drop: missing voltage file build/signoff/lrf_strip_1250/ir/VDD.voltage.csv

``ir-map-strip`` reads the voltage files of the strip's release run, which that ``make`` never
got to, and make exited with status 2 after 2 hours 18 minutes. The check was run again once
the strip's release run had written them (below). Lines of the own checks:

::

   PASS  chain 0: 96 of 96 bits out at scan_out[0] after 9920 shifts
   PASS  chain 7: 112 of 112 bits out at scan_out[7] after 9904 shifts
   PASS  chain 8: 8839 of 8839 bits out at scan_out[8] after 1177 shifts
   XCHECK PASS final netlists
   setup 9.9 ps (0.0 ps total), hold 19.2 ps (0.0 ps total)          [flat, func, SS]
   setup 93.0 ps (0.0 ps total), hold 3.7 ps (0.0 ps total)          [flat, func, FF]
   PASS  lrf_tile clk SS: 9842 registers, arrival 182.0 to 204.4 ps, skew 22.4 ps (limit 80 ps)
   PASS  lrf_strip clk SS: 80855 registers, arrival 485.7 to 554.3 ps, skew 68.6 ps (limit 100 ps)
   PASS  tile utilization 55.7%: 7241.7 um2 of cells and taps in 12994.6 um2 of rows (target 52% within 4 points)
   PASS  tile SLVT 1.7% of 44941 cells (L 44175, SL 766; limit 28%)
   PASS  strip with 8 tiles SLVT 1.7% of 379914 cells (L 373461, SL 6453; limit 28%)
   PASS  tile 0: virus 36.330 mW from 1663.000 to 2943.000 ns (cycles 2079 to 3679); every window at most 35.650 mW (starts 3500 to 3750, bound of the span from cycle 3500 to 4750), ratio 1.019; highest timed window 32.002 mW from 2400.000 to 3200.000 ns (cycles 3000 to 4000)
   PASS  whole strip: virus 314.047 mW from 1663.000 to 2943.000 ns (cycles 2079 to 3679); every window at most 301.190 mW (starts 2625 to 2750), ratio 1.043; highest timed window 270.629 mW from 2400.000 to 3200.000 ns (cycles 3000 to 4000)
   PASS  worst of 8 tiles: u_tile_0 VDD 2.17 mV (0.310%) at FILLER_9_2685, 1.25 times the power 2.71 mV, limit 4.20 mV (0.6%)

After the strip's release run had written its voltage files, ``make own-run
OWN_CHECKS=ir-map-strip`` with the same variables gave::

   worst u_tile_3 VDD 17.81 mV (2.544%) against 21.00 mV
   STRIP DROP PASS
   PASS  ir-map-strip (14 s)

Flat timing's worst setup path at SS ends at the strip's ``scan_out[1]``, from the tile's lockup
latch, at +9.9 ps (release 1.2: +3.4 ps at the same kind of path), and its worst hold path at FF
at the scan input of ``u_tx_group_5.select[78]`` in tile 0, +3.7 ps. The virus and the workload
ran at 800 ps, and every 1,000-cycle window of the workload is bounded under the virus's power
on every tile and on the whole strip. The drop map of tile 0 (all eight read alike):

.. image:: ../doc/images/lrf_tile_1250_ir.png
   :width: 600
   :alt: own drop of the grade's tile on VDD and VSS at the virus power

The grade beside release 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (888.8 ps)
     - release 1.3 (800 ps)
   * - tile setup at SS, worst path
     - +37.0 ps, ``u_regs.rx_map[19]`` to ``u_rx_sched.mode[2]``
     - +27.3 ps, ``u_tx_sched.mode[0]`` to ``u_tx_sched.sched_table[14]``
   * - tile hold at FF, worst path
     - +6.9 ps
     - +3.8 ps, ``u_rx_group_2.bond_q[17]`` to ``u_tx_group_5.select[78]/SI``
   * - strip setup at SS, hold at FF
     - +74.4 ps, +2.1 ps
     - +38.4 ps, +6.9 ps
   * - flat setup at SS, hold at FF
     - +3.4 ps, +3.7 ps
     - +9.9 ps, +3.7 ps
   * - tile cells after synthesis, routed
     - 41,265, 45,156
     - 41,020, 44,941
   * - tile utilization, SLVT
     - 55.8%, 1.1%
     - 55.7%, 1.7%
   * - tile virus power (sign-off)
     - 31.775 mW
     - 35.613 mW
   * - tile drop at the virus power (sign-off)
     - 0.421%
     - 0.305% (2.13 mV)
   * - tile's own drop, worst of 8, at 1.25 times the virus power (own map)
     - 3.75 mV
     - 2.71 mV
   * - strip power, strip drop at the virus power (sign-off)
     - 279.37 mW, 1.53%
     - 323.03 mW with each tile counted at 37.0 mW, 1.78%
   * - worst instance at 1.25 times the virus power (own)
     - 17.17 mV
     - 17.81 mV (``VDD`` of tile 3)
   * - window power ratio, tile and strip
     - 1.006, 1.030
     - 1.019, 1.043
   * - spine window at FF, SS
     - 14.0 ps, 17.8 ps
     - 11.9 ps, 19.2 ps

The grid change is the tile's M5 pitch of 2.7 um west and east of the flit ports as well (commit
9896822); the strip's grid is release 1.2's. The grade's tile draws 12% more under the virus
than release 1.2's, and its own drop fell by a third all the same.
