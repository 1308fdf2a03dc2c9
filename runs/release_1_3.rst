Release 1.3
===========

Release 1.3 is the 1.25 GHz grade of revision 2 (*1.25 GHz grade: first layouts, tile grid and
strip port hold*), and it is signed off. ``make signoff-1250 SIGNOFF_ARGS=--release
OWN_THREADS=4`` ran from a clean clone of commit c9190e9 with an empty build folder
from 06:43:57 to 08:31:20 UTC (1 hour 47 minutes), alone on the machine but for a one-thread simulation of ``make bench-trace`` in its first half hour. It exited with status 0: both grade configurations end ``SIGNOFF PASS`` in their release runs, and every own check passes on the grade's layouts

The summary that it printed at its end::

   sign-off:
   SIGNOFF PASS lrf_tile_1250: 30 passed; not applicable: macros, antenna, rebuilt, levels  lrf_tile_1250
   SIGNOFF PASS lrf_strip_1250: 31 passed; not applicable: antenna, rebuilt, faults  lrf_strip_1250
   own checks:
   PASS  scan-shift (413 s)
   PASS  xcheck (7 s)
   PASS  flat-timing (36 s)
   PASS  clock-skew (27 s)
   PASS  cell-mix (2 s)
   PASS  window-power (5096 s)
   PASS  ir-map (302 s)
   PASS  ir-map-strip (12 s)
   exit 0

The layouts are those of the first release runs, bit for bit (the strip's clock report and final
DEFs are unchanged), since the flow is deterministic and no input of the layouts changed. What
changed is the bench, which the grade now patches for its period (next section), and the strip's
power, which now counts each tile at the 35.61 mW of the tile's passed run.

The grade's bench
-----------------

Revision 2's testbench, locked as released, ran two cases only at 888.8 ps. ``make bench-trace``
builds it with a module bound into the testbench that only observes (``tb/own/lrf_bench_trace.sv``)
and runs ``ring`` and ``bond_test`` at 800 and 888.8 ps. ``TRACE_BENCH=1250`` runs the grade's
bench the same way. Fabric cycles below count ``clk`` rising edges from time 0, and ``t`` is tile
5's training cycle.

``ring``: the fabric clock is held in training cycle 2 of tile 5, the disable is written while it
is held and times out, and the clock is released on a ``ring_clk`` edge. The node had taken the
enable's acknowledge before the stop and lowered its request while the clock was held, so the
acknowledge falls on the third ``clk`` edge after the release, the request rises three
``ring_clk`` edges later and ``CTRL`` loads on the fourth ``clk`` edge after that::

   800 ps
   TRACE 51366000 clock held, fabric cycle 45328, ring cycle 10273
   TRACE 51374000 tile 5 node request 0, ring cycle 10275
   TRACE 52759000 clock released, fabric cycle 45328, ring cycle 10552, 0 ps after ring_clk rose
   TRACE 52761000 tile 5 node acknowledge 0, fabric cycle 45331
   TRACE 52774000 tile 5 node request 1, ring cycle 10555
   TRACE 52777000 tile 5 CTRL write 0000 loads on fabric cycle 45351, t = 25, clk edge 23 and ring cycle 3 after the release
   TRACE 52778000 tile 5 far receiver state 3, fabric cycle 45352, t = 26, link-downs 0
   TRACE 52778000 tile 5 transmitter state 0, fabric cycle 45352, t = 26
   TRACE 52781000 tile 5 far receiver state 1, fabric cycle 45355, t = 29, link-downs 1
   BENCH FAIL 53004000 tile 5 transmitter finished its training after the disable

   888.8 ps
   TRACE 51396000 clock held, fabric cycle 40871, ring cycle 10279
   TRACE 52789000 clock released, fabric cycle 40871, ring cycle 10558, 0 ps after ring_clk rose
   TRACE 52791000 tile 5 node acknowledge 0, fabric cycle 40874
   TRACE 52804000 tile 5 node request 1, ring cycle 10561
   TRACE 52807000 tile 5 CTRL write 0000 loads on fabric cycle 40892, t = 23, clk edge 21 and ring cycle 3 after the release
   TRACE 52808000 tile 5 transmitter state 0, fabric cycle 40893, t = 24
   TRACE 52810000 tile 5 far receiver state 1, fabric cycle 40895, t = 26, link-downs 0

The handshake takes the same three ``ring_clk`` cycles at both periods, which are 18.75 fabric
cycles at 800 ps and 16.9 at 888.8 ps, so the disable lands in training cycle 25 at 800 ps and 23
at 888.8 ps. The last checksum bit is sent in cycle 24. At 800 ps the far receiver therefore
trains, runs for three cycles and counts one link-down; at 888.8 ps it sees the link-down in wait
marker and never runs. Both follow the specification (*Yssingeaux-LRF specification*, Register
ring), and no trace shows the design doing anything else. The locked case expects the second
outcome at any period.

``bond_test``: ``align_to_clk`` waits for a ``ring_clk`` rising edge 0.40 to 0.55 ns after a
``clk`` edge. At 800 ps the rising edges fall on four phases only, and the edge at 400 ps is
taken or missed by rounding, since its phase is computed from real times::

   TRACE period 0.8000 ns, ring_clk rising edges at ps after clk: 400 600 0 200 400 600 0 200 ...
   TRACE period 0.8888 ns, ring_clk rising edges at ps after clk: 732 404 76 636 308 868 540 212 ...

Tile 0's aligned reads happened to find it, and their register access loaded 54 pin cycles after
the launch edge at every phase. Tile 1's read at 0xFFFF never did, and the run waited for its
watchdog at 120 us. Tile 0's node raises its request 8 ``ring_clk`` cycles after the host launches
the header, and tile 1's 10 cycles after. At 800 ps, a launch at 400 ps puts tile 1's request on a
``clk`` edge (40 cycles are exactly 50 fabric cycles, 50 are 62.5), where the access edge follows
the simulator's event order.

The patch
~~~~~~~~~

``eco/bench_1250.patch`` is applied after revision 2's three patches, into a copy of its own that
only the grade's configurations read (``designs/lrf_tile_1250.json``, ``designs/lrf_strip_1250.json``).
Release 1.2's configurations run revision 2's bench as released. The patch changes three places:

- ``align_to_clk`` takes a window of 0.10 to 0.45 of the measured ``clk`` period. At 800 ps it holds
  the phase at 200 ps, and at 888.8 ps the phases from 89 to 400 ps, so that tile 0's and tile 1's
  requests rise at least 80 ps from a ``clk`` edge at both periods and each read's access lands on
  a fixed edge. The window holds a phase whenever the ``ring_clk`` edges take three or more
  phases of ``clk``. After 256 ``ring_clk`` edges without one it fails and prints the phases it
  saw.
- ``ring`` runs the disable with the clock stopped twice. Written with the clock stopped, as
  before, it prints its training cycle and is checked against the window that the handshake gives
  (6 fabric cycles plus two ``ring_clk`` cycles to 9 plus three, after the stop) and against the
  specification's outcome for that cycle: from cycle 24 on, the far receiver runs once, counts one
  link-down and returns to wait down; before it, the far receiver never runs and counts none. Let
  through to the node first (the clock runs four cycles so that the enable's handshake ends, and
  stops again before the write), it lands in training cycle 10 at any ratio, and keeps the locked
  check: the far receiver never in run, no further link-down.
- ``ring_reset`` probes the reads under a fabric reset again from the three other phases of
  ``clk`` (see Coverage and mutants below).

Each run of the patched bench at both periods::

   tile 5 disable written with the clock stopped lands in training cycle 25, ...    [800 ps]
   tile 5 disable let through to the node lands in training cycle 10, ...          [800 ps]
   tile 5 disable written with the clock stopped lands in training cycle 23, ...    [888.8 ps]
   tile 5 disable let through to the node lands in training cycle 10, ...          [888.8 ps]

Every case of the patched bench passes at 888.8 ps as well as at 800 ps (``make bench-trace
TRACE_BENCH=1250`` and the ``run/test=ring``, ``ring_reset`` and ``bond_test`` runs by hand at
both periods).

Faults
~~~~~~

Each changed check is seen to fail on a design fault of its own, a ``[[fault]]`` of the grade's tile
configuration with its patch under ``tests/faults/``. The ``faults`` check of the sign-off command
ran them (``--only faults``, 685 s for the first three)::

   count_read_keeps_count           BENCH FAIL 29459000 tile 0 group 0 read 3395 with 1 errors before its access
   disable_deferred_after_checksum  BENCH FAIL 53009000 tile 5 disable landed in training cycle 32, expected 19 to 29
   disable_ignored_in_training      BENCH FAIL 54794000 tile 5 disable let through to the node landed in training cycle 32
   acknowledge_kept_in_fabric_reset (ring_reset, below)

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

With the first form of the patch the grade's tile run caught 27 of 30 mutants (90%) and 18 of 20
in control logic, with one survivor more than release 1.2's tile::

   survivor 24 (all): lrf_ring_node.sv:228: u_ring_node.u_request_sync.rst stuck at 0 as the
   condition of 'if (rst) begin', in the logic of u_ring_node.ack

Release 1.2's bench caught it in ``ring_reset``: with the fabric reset leaving the acknowledge high
for one more ``clk`` edge, a read whose acknowledge rose just before the reset reached the tile
gets a normal response with the cleared read data. At 800 ps four ring cycles hold exactly 25
fabric cycles, and every probe of the sweep started its access on one phase of ``clk``, where the
extra edge never met a ``ring_clk`` edge. The patch repeats the probes of the two ring cycles
around the first normal response from the three other phases. The mutant, built by hand, then
fails at both periods, and the fault ``acknowledge_kept_in_fabric_reset`` stands for it::

   BENCH FAIL 30184000 read under a fabric reset in ring cycle 10 of the access: STATUS 0000   [800 ps]
   BENCH FAIL 30174000 read under a fabric reset in ring cycle 10 of the access: STATUS 0000   [888.8 ps]

``ring_reset`` now simulates 39 us instead of 23 us.

Release run
-----------

The layouts took 16 minutes on eight threads. The tile's release run took 38 minutes, of which
the four faults took 10::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  frozen       4 of 4 items passed, 124 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 141 s
   PASS  slack        39 of 39 items passed, 143 s
   PASS  corners      11 of 11 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 219 s
   PASS  equiv        5 of 5 items passed, 525 s
   PASS  exceptions   3 of 3 items passed, 572 s
   PASS  constrained  19 of 19 items passed, 573 s
   PASS  clocks       16 of 16 items passed, 573 s
   PASS  sdc          21 of 21 items passed, 573 s
   PASS  crossings    6 of 6 items passed, 788 s
   PASS  coverage     3 of 3 items passed, 834 s
   PASS  rtl          6 of 6 items passed, 930 s
   PASS  routing      6 of 6 items passed, 1002 s
   PASS  bench        16 of 16 items passed, 1013 s
   PASS  power        4 of 4 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  gatesim      24 of 24 items passed, 1411 s
   PASS  mutants      3 of 3 items passed, 1650 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 619 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile_1250: 30 passed; not applicable: macros, antenna, rebuilt, levels

Setup is +27.3 ps (``u_tx_sched.mode[0]`` to ``u_tx_sched.sched_table[14]``), hold +3.8 ps at FF,
the virus draws 35.61 mW and the sign-off drop is 2.13 mV (0.305%), as in the first runs. The
bench's 16 runs took 56 s. The four faults were caught by their runs::

   count_read_keeps_count caught by bench:run/test=bond_test: BENCH FAIL 22714000 read 0:081 = 2934, expected 0000
   acknowledge_kept_in_fabric_reset caught by bench:run/test=ring_reset: BENCH FAIL 30184000 reads under a fabric reset: error responses up to ring cycle 8, normal ones from 8
   disable_ignored_in_training caught by bench:run/test=ring: BENCH FAIL 53009000 tile 5 disable landed in training cycle 32, expected 19 to 29
   disable_deferred_after_checksum caught by bench:run/test=ring: BENCH FAIL 53009000 tile 5 disable landed in training cycle 32, expected 19 to 29

The strip's release run took 40 minutes, beside the own checks::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  parasitics   3 of 3 items passed, 50 s
   PASS  electrical   13 of 13 items passed, 54 s
   PASS  slack        45 of 45 items passed, 55 s
   PASS  crossings    7 of 7 items passed, 63 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  corners      11 of 11 items passed, 67 s
   PASS  frozen       4 of 4 items passed, 82 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  rtl          6 of 6 items passed, 103 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 329 s
   PASS  exceptions   3 of 3 items passed, 340 s
   PASS  constrained  19 of 19 items passed, 340 s
   PASS  sdc          21 of 21 items passed, 356 s
   PASS  macros       7 of 7 items passed, 526 s
   PASS  bench        16 of 16 items passed, 567 s
   PASS  lvs          7 of 7 items passed, 608 s
   PASS  coverage     3 of 3 items passed, 754 s
   PASS  power        4 of 4 items passed, 855 s
   PASS  routing      6 of 6 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  mutants      3 of 3 items passed, 1871 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_strip_1250: 31 passed; not applicable: antenna, rebuilt, faults

``levels`` reads the tile's passed report, and the strip counts each tile at the 35.61 mW that it
gives. The strip draws 311.93 mW (323.03 mW with the 37.0 mW stand-in of the first runs), and
its drop at the virus power is 11.6 mV (1.66%) on ``VDD`` at tile 3 and 12.0 mV (1.72%) on
``VSS`` at tile 4, against 1.8% (1.78% before). Setup is +38.4 ps and hold +6.9 ps. The spine
window is 11.9 ps at FF and 19.2 ps at SS (limits 15 and 20).

The own checks' lines that differ from the first runs::

   worst u_tile_3 VDD 17.25 mV (2.465%) against 21.00 mV
   STRIP DROP PASS

The drop per instance falls from 17.81 mV to 17.25 mV with the tiles' power from their own run.
Scan shift, x-check, flat timing (setup +9.9 ps, hold +3.7 ps), skew (22.4 ps tile, 68.6 ps
strip), cell mix (55.7%, SLVT 1.7%), window power (1.019 per tile, 1.043 for the strip) and the
tile drop maps (2.17 mV, 2.71 mV at 1.25 times) give the first runs' figures.

Coverage and mutants against release 1.2, release runs:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 (888.8 ps)
     - release 1.3 (800 ps)
   * - tile lines, branches
     - 99.31%, 99.18%
     - 99.42%, 99.18%
   * - tile mutants, all and control
     - 28 of 30, 18 of 20; survivors 3, 16; 107, 111
     - 28 of 30, 18 of 20; survivors 3, 16; 107, 111
   * - strip lines, branches
     - 98.94%, 98.96%
     - 99.03%, 98.96%
   * - strip mutants, all and control
     - 27 of 30, 18 of 20; survivors 9, 12, 22; 102, 104
     - 27 of 30, 18 of 20; survivors 9, 12, 22; 102, 104

The survivors are the same mutants as release 1.2's, and ``runs/bench_mutants.rst`` gives each
its reason. Mutant 24 survived only the grade's first bench patch (above). ``lrf_sched`` still
carries no mutant: without its ``[[mutants.keep]]`` entry the mutants check of release 1.2's tile
on sign-off 1.6d again failed before any mutant, on the workload run at the first received flit
of tile 3, as the entry's reason says.

Continuous integration
----------------------

``.ci/run`` ran alone on the machine on a clean clone of commit fffb9af, with an empty ``HOME``
and build folder, and passed in 814 s (13 minutes 34 s). It now also runs the lock, design and
bench checks of the grade's tile, whose 16 bench runs pass at 800 ps::

   SIGNOFF PARTIAL lrf_tile_1250 (not signed off): 3 passed; not run: coverage, mutants, ...

The grade beside release 1.2
----------------------------

Figures of the release runs above, and of release 1.2's release runs.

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
     - 311.93 mW, 1.72% (``VSS``; first runs 323.03 mW with each tile at 37.0 mW, 1.78%)
   * - worst instance at 1.25 times the virus power (own)
     - 17.17 mV
     - 17.25 mV (``VDD`` of tile 3; first runs 17.81 mV)
   * - window power ratio, tile and strip
     - 1.006, 1.030
     - 1.019, 1.043
   * - spine window at FF, SS
     - 14.0 ps, 17.8 ps
     - 11.9 ps, 19.2 ps

The grid change is the tile's M5 pitch of 2.7 um west and east of the flit ports as well (commit
9896822); the strip's grid is release 1.2's. The grade's tile draws 12% more under the virus
than release 1.2's, and its own drop fell by a third all the same.

First release runs (commit 94ec472)
-----------------------------------

The first release runs of the grade ran revision 2's bench as locked, with the strip counting
each tile at a stand-in power. They are kept below as they were recorded.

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
^^^^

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
^^^^^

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
^^^^^^^^^^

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
