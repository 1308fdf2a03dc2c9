Release 1.2
===========

Release 1.2 holds revision 2 of the tile, made as an ECO on release 1.1's routed tile. ``make
signoff SIGNOFF_ARGS=--release OWN_THREADS=4`` ran from a clean clone of commit 8d5e262 with an
empty build folder. It rebuilt release 1.1's layouts of both levels, made the ECO of the tile,
put the strip of release 1.1 around the new tile and compared its final DEF with release 1.1's
byte for byte, all in 8 minutes on eight threads. It then ran the tile's release run, which ended ``SIGNOFF
PASS`` after 32 minutes, with the own checks beside it.

The strip's release run needs its figures in the run record, and the strip's ECO configuration
had none yet. A first recording run beside the tile's release run, on a copy of the same build
folder, counted each tile without power (25.2 mW for the whole strip), because the tile report in that
copy came from a run of the tile's power check alone, which does not pass. It was not kept. Once the tile's release run had passed, the strip's release
run that ``make signoff`` had started was stopped, the tile's release report was copied into the
build copy, and a run of the strip's bench, size, placement, routing, slack, power and exception
checks with ``--record`` wrote the figures in 11 minutes on six threads. The strip's release run
below was then made on commit 8345555, which adds those figures and two run records to 8d5e262,
on the same layouts (``make signoff-strip-eco-run SIGNOFF_ARGS=--release``). The lines below are
those of the runs' logs, without their notes.

Tile
----

``signoff run signoff/lrf_tile_eco.toml -j 8 --release`` on commit 8d5e262::

   signoff 1.6d: lrf_tile_eco (block, asap7); logs in build/signoff/lrf_tile_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  frozen       7 of 7 items passed, 168 s
   PASS  slack        39 of 39 items passed, 169 s
   PASS  corners      11 of 11 items passed, 172 s
   PASS  crossings    6 of 6 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  equiv        5 of 5 items passed, 284 s
   PASS  routing      6 of 6 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 490 s
   PASS  clocks       16 of 16 items passed, 490 s
   PASS  constrained  19 of 19 items passed, 490 s
   PASS  sdc          21 of 21 items passed, 491 s
   PASS  rtl          6 of 6 items passed, 1104 s
   PASS  bench        16 of 16 items passed, 1206 s
   PASS  coverage     3 of 3 items passed, 1232 s
   PASS  power        4 of 4 items passed, 1325 s
   PASS  ir           2 of 2 items passed, 1463 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  gatesim      24 of 24 items passed, 1698 s
   PASS  mutants      3 of 3 items passed, 1965 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_flits_per_cycle=2 bench_cycles=5423 bench_virus_start_ns=1678 bench_virus_end_ns=3099 bench_tx_latency_cycles=7 bench_rx_latency_cycles=8 synth_cells=41265 die_area_um2=13615 core_area_um2=12995 cell_area_um2=7204.5 wire_length_um=2.8498e+05 power_mw=31.775 period_ns=0.8888 setup_slack_ns=0.036981 hold_slack_ns=0.006853 timed_endpoints=40234 exceptions=9 excepted_endpoints=118 max_delays_ns=2.8888
   SIGNOFF PASS lrf_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Strip
-----

``signoff run signoff/lrf_strip_eco.toml -j 8 --release`` on commit 8345555, 46 minutes::

   signoff run signoff/lrf_strip_eco.toml -j 8 --release
   signoff 1.6d: lrf_strip_eco (block, asap7); logs in build/signoff/lrf_strip_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  frozen       3 of 3 items passed, 38 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  parasitics   3 of 3 items passed, 49 s
   PASS  electrical   13 of 13 items passed, 51 s
   PASS  slack        45 of 45 items passed, 51 s
   PASS  corners      11 of 11 items passed, 56 s
   PASS  crossings    7 of 7 items passed, 56 s
   PASS  rtl          6 of 6 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  clocks       16 of 16 items passed, 416 s
   PASS  exceptions   3 of 3 items passed, 417 s
   PASS  constrained  19 of 19 items passed, 417 s
   PASS  grid         7 of 7 items passed, 431 s
   PASS  sdc          21 of 21 items passed, 434 s
   PASS  macros       7 of 7 items passed, 634 s
   PASS  lvs          7 of 7 items passed, 642 s
   PASS  bench        16 of 16 items passed, 685 s
   PASS  coverage     3 of 3 items passed, 704 s
   PASS  power        4 of 4 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 894 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  routing      6 of 6 items passed, 1126 s
   PASS  mutants      3 of 3 items passed, 2297 s
   PASS  drc          3 of 3 items passed, 2744 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_flits_per_cycle=2 bench_cycles=5423 bench_virus_start_ns=1678 bench_virus_end_ns=3099 bench_tx_latency_cycles=7 bench_rx_latency_cycles=8 synth_cells=7286 die_area_um2=1.4268e+05 core_area_um2=1.3832e+05 cell_area_um2=2417.4 wire_length_um=1.636e+05 power_mw=279.37 period_ns=0.8888 setup_slack_ns=0.074394 hold_slack_ns=0.002129 timed_endpoints=18930 exceptions=10 excepted_endpoints=90 max_delays_ns=2.8888
   SIGNOFF PASS lrf_strip_eco: 31 passed; not applicable: antenna, rebuilt, faults

ECO figures
-----------

The tile's ``frozen`` check compares the new routed tile with release 1.1's final DEF, and the
strip's with release 1.1's netlist of the strip, as the configurations of revision 2 set out
(*Yssingeaux-LRF physical design*, Revision 2 ECO). Both runs' ``goals`` bound these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - strip
   * - cells added
     - 464 (goal at most 1,084)
     - 0 (goal 0)
   * - cells removed
     - 281 (at most 556)
     - 0 (0)
   * - cells resized
     - 0 (0)
     - 0 (0)
   * - start cells moved
     - 0 (0)
     - not compared: the strip's start is a netlist
   * - nets routed again
     - 1,417 (at most 2,289)
     - not compared
   * - ports, pins, pin order, outline, clock tree
     - unchanged (the 281 removed cells are listed under ``except``)
     - ports, netlist and clock tree unchanged, and the final DEF equal to release 1.1's byte
       for byte (``make eco-strip``)

Clock arrivals
--------------

The own check ``eco-clock-arrivals`` compares the arrival of every clock sink of the new tile with
release 1.1's, in the functional mode at SS and FF::

   func_SS clk: 9834 sinks, mean shift +0.19 ps, spread of shifts 3.08 ps, largest +1.87 ps at u_regs.rx_map[150]$_DFFE_PP_/CLK
   func_SS ring_clk: 94 sinks, mean shift -0.03 ps, spread of shifts 0.01 ps, largest -0.04 ps at u_ring_node.take_addr[7]$_DFFE_PP_/CLK
   func_FF clk: 9834 sinks, mean shift +0.09 ps, spread of shifts 1.53 ps, largest +0.97 ps at u_regs.rx_map[150]$_DFFE_PP_/CLK
   func_FF ring_clk: 94 sinks, mean shift -0.01 ps, spread of shifts 0.01 ps, largest -0.02 ps at u_ring_node.take_addr[7]$_DFFE_PP_/CLK
   PASS  each clock's mean shift within 2.4 ps at func_SS, 1.1 ps at func_FF

The bounds are the spare of the strip's spine window in release 1.1. The strip's clock report on
the new tile's views, which ``make eco-strip`` runs before the strip's run, found no target
missed. Its worst spine register lies 14.0 ps from its tile's mean at FF (limit 15 ps, release
1.1 13.9 ps) and 17.8 ps at SS (limit 20 ps, release 1.1 17.6 ps).

Release 1.1 and 1.2
-------------------

Release 1.1's figures are those of its release runs (*Runs*, release 1.1).

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile 1.2
     - strip 1.1
     - strip 1.2
   * - checks passed
     - 28
     - 29 (``frozen`` added)
     - 30
     - 31 (``frozen`` added)
   * - cells after synthesis
     - 40,976
     - 41,265
     - 7,286
     - 7,286
   * - cell area
     - 7,188.8 um\ :sup:`2`
     - 7,204.5 um\ :sup:`2`
     - 2,417.4 um\ :sup:`2`
     - 2,417.4 um\ :sup:`2`
   * - wire length
     - 280,460 um
     - 284,980 um
     - 163,600 um
     - 163,600 um
   * - setup slack, SS
     - +62.5 ps
     - +37.0 ps
     - +74.5 ps
     - +74.4 ps
   * - hold slack, FF
     - +6.9 ps
     - +6.9 ps
     - +2.5 ps
     - +2.1 ps
   * - power under the virus
     - 31.76 mW
     - 31.78 mW
     - 279.24 mW
     - 279.37 mW
   * - static drop at the virus power
     - 0.421%
     - 0.421%
     - 1.53%
     - 1.53%

The tile's worst setup path is now ``u_regs.rx_map[19]`` to ``u_rx_sched.mode[2]``, at +37.0 ps.
Its logic is release 1.1's, cell for cell, but the ECO's new read-data cell ``eco_53570``
(``OA331x1``) loads the flip-flop's ``QN`` net with two of its inputs, so that net now carries
5.8 fF, and the ``SDFHx1`` takes 96 ps from clock to output. In release 1.1's tile, timed again by
a ``slack`` run of its own configuration on a copy of the same build folder, that path is not among the 15 that
its report lists, and the worst is ``u_tx_group_2.failed[2]`` to ``u_tx_group_2.select[118]`` at +62.5 ps.
The strip's worst hold path runs from
the port ``bond_rx_data[181]`` into tile 1, whose hold requirement comes from the new tile's fast
view, at +2.1 ps against release 1.1's +2.5 ps.

Own checks
----------

The summary that ``make signoff`` printed at its end::

   PASS  scan-shift (532 s)
   PASS  xcheck (12 s)
   PASS  flat-timing (57 s)
   PASS  clock-skew (38 s)
   PASS  cell-mix (2 s)
   PASS  window-power (5870 s)
   PASS  ir-map (358 s)
   PASS  ir-map-strip (14 s)
   PASS  eco-clock-arrivals (0 s)

``make signoff`` itself exited with status 2, because the strip's release run inside it was
stopped as described above. The drop per instance in the strip (``ir-map-strip``) read the
voltage files of the strip's release run on commit 8345555. Lines of the own checks:

::

   PASS  tile utilization 55.8%: 7244.7 um2 of cells and taps in 12994.6 um2 of rows (target 52% within 4 points)
   PASS  tile SLVT 1.1% of 45156 cells (L 44643, SL 513; limit 28%)
   PASS  strip with 8 tiles SLVT 1.1% of 382944 cells (L 378711, SL 4233; limit 28%)
   PASS  lrf_tile clk SS: 9842 registers, arrival 172.4 to 195.4 ps, skew 23.0 ps (limit 80 ps)
   PASS  lrf_strip clk SS: 80855 registers, arrival 526.0 to 583.5 ps, skew 57.5 ps (limit 100 ps)
   PASS  tile 1: virus 32.407 mW from 1678.000 to 3099.000 ns (cycles 1890 to 3490); every window at most 32.208 mW (starts 3000 to 3166, bound of the span from cycle 3000 to 4166), ratio 1.006; highest timed window 28.319 mW from 2664.000 to 3552.000 ns (cycles 3000 to 4000)
   PASS  whole strip: virus 281.197 mW from 1678.000 to 3099.000 ns (cycles 1890 to 3490); every window at most 273.041 mW (starts 3000 to 3166), ratio 1.030; highest timed window 240.085 mW from 2664.000 to 3552.000 ns (cycles 3000 to 4000)
   PASS  worst of 8 tiles: u_tile_0 VSS 3.00 mV (0.429%) at u_rx_group_6.bond_q\[10\]$_DFF_P_, 1.25 times the power 3.75 mV, limit 4.20 mV (0.6%)
   worst u_tile_3 VSS 17.17 mV (2.453%) against 21.00 mV

Flat timing gave setup +3.4 ps at SS and hold +3.7 ps at FF in the functional mode (+3.5 ps and
+3.7 ps in the shift mode), and every chain of both levels shifted through. The window power
check is the first complete run of the span bound (*Yssingeaux-LRF own sign-off checks*, Virus
and workload power). Every window start from cycle 0 to 6,338 of the workload lies in one of 23
start ranges of 125 to 1,000 cycles. Tiles 1 to 7 gave the same figures, and tile 0 32.201 mW
against its virus's 32.403 mW. It timed 241 span figures and 9 window figures of one part each,
78 of them taken from a tile with the same activity, in three rounds on four threads.


One run from a clean clone
--------------------------

Because the release runs above were not one ``make signoff``, the target was run again whole:
``make signoff SIGNOFF_ARGS=--release OWN_THREADS=4`` from a clean clone of commit cfa6f6d, with
an empty build folder and beside other runs on the same machine. Commit cfa6f6d is 4f6df56 with
the 1.25 GHz grade's locked limits added; no file that release 1.2 builds or checks from differs
from commit 8345555. It started at 22:53:46 and ended at 01:12:15 the next day, after 2 hours 18
minutes and 29 seconds, and make exited with status 0. The summary it printed::

   SIGNOFF PASS lrf_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lrf_strip_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks:
   PASS  scan-shift (493 s)
   PASS  xcheck (9 s)
   PASS  flat-timing (51 s)
   PASS  clock-skew (36 s)
   PASS  cell-mix (3 s)
   PASS  window-power (6876 s)
   PASS  ir-map (415 s)
   PASS  ir-map-strip (15 s)
   PASS  eco-clock-arrivals (0 s)

The layouts took 9 minutes on eight threads, the tile's release run 33 minutes (mutants last, at
2,001 s) and the strip's 58 minutes (the deck, at 3,481 s), which started as soon as the tile's
had passed. Both release runs passed their ``record`` check, 21 of 21 figures within 2% of the
run record: the tile's 31.775 mW and the strip's 279.37 mW are those above. The own checks gave
the same figures as above, among them a window bound of 32.208 mW against the virus's 32.407 mW
on tiles 1 to 7 (ratio 1.006), a tile drop of 3.00 mV (3.75 mV at 1.25 times the power), a worst
instance of 17.17 mV against 21 mV, and clock sinks within +1.87 ps of release 1.1's at SS.
