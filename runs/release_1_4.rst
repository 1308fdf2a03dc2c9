Release 1.4: revision 3 at both clocks
======================================

Revision 3 mends six faults of revision 2 in ``eco/rtl_rev3.patch``, applied after revision 2's
patches, and both levels are laid out again at release 1.2's 888.8 ps (flow variant ``eco``) and
at the grade's 800 ps (variant ``1250``). Every run below was made on this machine from an empty
build folder at the commits named, with the layouts at eight threads.

Revision 3 and its tests
------------------------

Each new case was run on revision 2's RTL and on revision 3's with the same bench, at 888.8 ps
with release 1.2's bench and at 800 ps with the grade's. On revision 2 each fails with the lines
below, and on revision 3 each passes, as do the twelve runs of the sign-off bench at both
periods.

.. list-table::
   :header-rows: 1

   * - fault
     - case, in the run
     - revision 2
   * - receiver enabled under a running far transmitter
     - enable_under_traffic and idle_enable, in resets
     - ``tile 0 receive state 2 after an enable under a running transmitter, expected wait down``, on all eight tiles
   * - ring reset with the fabric clock stopped in a handshake
     - ring_reset_held, in ring_reset
     - ``read 2:042 = 0000, expected 0046``; ``REVISION read after a ring reset with an access held: 0000``
   * - late response after two timeouts
     - two_timeouts, in ring
     - ``read 2:001 after two time-outs of tile 2 got data 00d0, expected 4210``; ``read 3:085 ... got data 0130, expected 0000``
   * - no retraining at depth 4 with the frame-valid lanes L late
     - relink, tile harness at depths 2 to 4 (``tests/test_rx_relink.py``)
     - ``receive state 1 at a lag of 10 cycles on the frame-valid lanes after a 16-cycle link-down``, ``STICKY 0005``
   * - ``tx_drop`` judged by ready of the next cycle
     - ready_edges, in credit_stall
     - ``tile 6 STICKY 0010 after a flit in tile cycle R-1 of a fall of ready, while ready was high``
   * - read data cleared by the fabric reset under the acknowledge
     - checker bound into every node, ring_reset and resets (``make ring-hold-check``)
     - ``read data 0000 and error flag 0 changed under the synchronized acknowledge``

The five bench cases first ran as runs of their own; the sign-off command's design check then
refused seventeen runs (at most twelve) and the bound checker (no reference into the design), so
each case now follows a run of its kind from a bench restart, and the checker is built into the
bench by make only. On revision 2 the folded ring_reset run fails in its own first part, and its
twenty printed failures hide whether ring_reset_held fails as well; it failed when it ran alone.

Layouts
-------

``make all-layouts`` from an empty build folder at commit 133596e built release 1.1's tile and
strip (the frozen tables' start) and revision 3's tile at both clocks in 11 minutes; every tile
met its flow's clock and slack reports. Both strips then missed the flow's own clock targets
(``make check-clocks``), which no strip of revisions 1 and 2 had. The tiles' positions against
their spines' middle in the flow's clock reports, at SS on ``clk``, show why::

  grade, tile latency 1.25 times    grt      route
  u_tile_0                          +10.4    +22.5
  u_tile_1                          +10.3    +22.3
  u_tile_4                          -22.4     -4.1

Two tiles stood after their spines' middle on the global routes, where the balance needs every tile
early, and detailed routing moved them 12 ps later still; only an early tile can be mended once
the strip is routed. With the tiles set early by a longer latency, detailed routing moved them
20 to 38 ps later at SS in every run, so the global routes' aim went from 20 to 35 ps early.
Each strip run below took 7 to 15 minutes at eight threads, several side by side; the factor is
``CLOCK_TILE_GUARD`` and the aim ``CLOCK_GRT_AIM`` (flow/scripts/prects_strip.tcl,
flow/scripts/grt_strip.tcl).

.. list-table::
   :header-rows: 1

   * - tile latency factor, aim on the global routes
     - release 1.2's clock strip
     - grade strip
   * - 1.25, 20 ps (release 1.1's)
     - 1 target missed: spine 20.1 ps at SS (20)
     - 4 missed: tile offsets 22.5 ps SS and 21.4 ps FF, spine 24.1 and 24.9 ps
   * - 1.5, 20 ps
     - 4 missed, among them tile 1 at +23.0 ps SS and 21.1 ps FF and spine 15.9 ps FF
     - 1 missed: spine 20.9 ps at FF (15)
   * - 1.25, 35 ps
     - the same as 1.25 and 20 ps: no tile was early enough for a buffer
     - 4 missed, as before
   * - 1.5, 35 ps (both clocks)
     - 3 missed: tile offset 20.8 ps and spine 16.5 ps at FF
     - 3 missed: spine 21.5 ps SS and 19.9 ps FF, ``ring_clk`` tile 21.0 ps
   * - 1.35, 35 ps on ``clk``
     - 1 missed: spine 15.1 ps at FF
     - 1 missed: tile offset 21.1 ps at FF
   * - 1.3, 35 ps on ``clk``
     - none missed: tile offset 18.6 ps SS, spine 16.0 ps SS and 12.5 ps FF
     - 2 missed: tile offset 22.0 ps and spine 20.3 ps at SS
   * - 1.38, 1.4, 1.45, 1.5 with 35 ps on ``clk``
     -
     - 1, 1, 2 and 3 missed; at 1.4 only spine register ``u_spine_1`` at 15.1 ps at FF

The strip at release 1.2's clock takes 1.3. The grade's miss at 1.4 was 0.1 ps on tile 1, whose
clock pin its own balance buffer drives, and a buffer step moves a tile by about 10 ps. The
routing hook therefore now tries each size of such a buffer for a tile that still misses a
target, routed and extracted each time, and keeps the best::

  [INFO FLW-0917] Clock resize u_tile_1/clk: clock_balance_u_tile_1_clk_015775 as BUFx4_ASAP7_75t_L, margin -2.5 ps.
  [INFO FLW-0917] Clock resize u_tile_1/clk: clock_balance_u_tile_1_clk_015775 as BUFx8_ASAP7_75t_L, margin 2.8 ps.
  [INFO FLW-0917] Clock resize u_tile_1/clk: clock_balance_u_tile_1_clk_015775 as BUFx12f_ASAP7_75t_L, margin 0.5 ps.
  [INFO FLW-0918] Clock resize u_tile_1/clk: clock_balance_u_tile_1_clk_015775 kept as BUFx8_ASAP7_75t_L, margin -0.1 to 2.8 ps.

The grade's strip then met every clock target (tile offset 14.7 ps SS, spine 18.7 ps SS and 12.8
ps FF), and rebuilt in its own variant it gave a final DEF byte for byte equal to the trial's.
Its slack check then failed::

  FAIL  slack        44 of 45 items passed, 195 s
        fail setup/func/SS: -0.014545 ns (at least 0), flit_tx_data[793] to u_spine_6.tile_tx_data[25]$_DFF_P_/D; 49 of 7137 endpoints miss, by 0.3782 ns in all

The path carries four hold cells (about 180 ps at SS) after its port buffer, which spine 6's inputs
need at FF, and spine 6's registers arrive up to 18.7 ps before tile 6's mean at SS. The flow's
own final report had shown -11.5 ps. The grade's strip was not taken further this release.

At release 1.2's clock the trial with revision 2's RTL at the start of this work had shown 12 bond
receive inputs of tiles 0 and 7 up to 0.4 ps under hold at FF with the base port hold margin of
5 ps; that strip takes the grade's 10 ps.

Release runs
------------

The tiles' figures were recorded first, from runs of the bench, size, placement, routing, power,
slack, sdc, constrained and exceptions checks with ``--record`` on the layouts above (commit
777f59a). Both tiles' release runs (``make signoff-tile-eco-run`` and
``signoff-tile-1250-run`` with ``SIGNOFF_ARGS=--release SIGNOFF_THREADS=5``) ran side by side from
21:56 on a clone of commit 777f59a whose build folder held those layouts; the clone was brought
to commit ddae77e at 22:35, which changed only the strip's flow files. The tile at release 1.2's
clock took 63 minutes and the grade's 85, beside the strips' trial layouts and the own checks::

   PASS  frozen       4 of 4 items passed, 147 s
   PASS  crossings    6 of 6 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 249 s
   PASS  slack        39 of 39 items passed, 1378 s
   PASS  bench        16 of 16 items passed, 1985 s
   PASS  power        4 of 4 items passed, 2380 s
   PASS  coverage     3 of 3 items passed, 2431 s
   PASS  ir           2 of 2 items passed, 2555 s
   PASS  drc          3 of 3 items passed, 2731 s
   PASS  gatesim      24 of 24 items passed, 3327 s
   PASS  mutants      3 of 3 items passed, 3642 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 150 s
   PASS  crossings    6 of 6 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  slack        39 of 39 items passed, 1765 s
   PASS  power        4 of 4 items passed, 2276 s
   PASS  bench        16 of 16 items passed, 2551 s
   PASS  coverage     3 of 3 items passed, 2648 s
   PASS  ir           2 of 2 items passed, 2796 s
   PASS  drc          3 of 3 items passed, 2808 s
   PASS  gatesim      24 of 24 items passed, 3457 s
   PASS  mutants      3 of 3 items passed, 3774 s
   PASS  faults       4 of 4 items passed, 1327 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile_1250: 30 passed; not applicable: macros, antenna, rebuilt, levels

Mutants 2 and 10 of the draw over all modules and 106 and 110 of the control draw survive in both
tile runs; revision 3's RTL moved the draw, and none of them has a better test yet. The grade
tile's faults check planted its four bench faults, and each was caught.

The strip's figures at release 1.2's clock were recorded in two runs with ``--record``: the bench,
size, placement, routing, slack, sdc, constrained and exceptions checks, and, once the tile's
release run had passed, the power, ir and levels checks (commit 6c15f66). The strip's release run
(``make signoff-strip-eco-run SIGNOFF_ARGS=--release SIGNOFF_THREADS=8``) ran from 23:13 to 00:01
on the same clone, brought to commit 6c15f66::

   PASS  slack        45 of 45 items passed, 51 s
   PASS  frozen       4 of 4 items passed, 87 s
   PASS  lvs          7 of 7 items passed, 623 s
   PASS  power        4 of 4 items passed, 733 s
   PASS  coverage     3 of 3 items passed, 765 s
   PASS  bench        16 of 16 items passed, 792 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  gatesim      24 of 24 items passed, 1210 s
   PASS  mutants      3 of 3 items passed, 2459 s
   PASS  drc          3 of 3 items passed, 2771 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_strip_eco: 31 passed; not applicable: antenna, rebuilt, faults

The strip's mutants pass at exactly 26 of 30; survivors 10, 13, 15 and 22 and 101, 104 and 106
include the node's request fields loaded in a ring reset and bit 5 of its response count
inverted, revision 3's own logic.

Own checks at release 1.2's clock, from ``make own-run`` on a copy of these layouts, beside the
release runs::

   PASS  scan-shift (611 s)
   PASS  xcheck (10 s)
   PASS  flat-timing (85 s)
   PASS  clock-skew (58 s)
   PASS  cell-mix (2 s)

Flat timing: setup +32.7 ps at SS and hold +7.4 ps at FF in both modes. Clock skew 28.0 ps in the
tile and 68.3 ps in the strip with its tiles at SS. Tile utilization 55.9%, SLVT 1.1%. The window
power check ran from 22:15 past 00:01 at three threads beside the release runs without reaching a
verdict, so the per-tile drop maps and the drop per instance in the strip, which read its
activity, were not run. The grade's own checks on its layouts gave flat timing -11.8 ps setup at
SS (functional) and -2.1 ps hold at FF (shift), and cell mix failed on the tile's 56.0%; the
grade's window power was stopped at 23:14 to free the machine.

Not run or unchecked: ``make ring-hold-check`` and ``make ring-hold-rev2`` end to end (stopped at
23:18 when the machine's memory ran short beside the release runs); the grade strip's sign-off
run; the hand-off views of these layouts; ``make bench-trace`` on revision 3. The README's
picture is ``make picture-final LEVEL=lrf_tile LEVEL_SUFFIX=_eco FLOW_VARIANT=eco`` on these
layouts.
