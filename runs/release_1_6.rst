Release 1.6: revision 4
=======================

Revision 4 mends the ring node's handshake after a ring reset alone, in ``eco/rtl_rev4.patch``,
applied after revision 3's patches, and both levels are laid out again at release 1.2's 888.8 ps
(flow variant ``eco``) and at the grade's 800 ps (variant ``1250``). Every run below was made on
this machine, the layouts at eight threads.

The fault and its case
----------------------

Revision 3's node raised the request of the first access after a ring reset once the ``clk``
side's acknowledge and busy flag were low, one edge later than other accesses, and loaded the
request fields on the edge of the access's data word. It did not wait for a request that the
``clk`` side had seen and not yet started: with the fabric clock stopped after the second ``clk``
edge of an access, that side's synchronized request stays high through a ring reset alone. If
the clock runs again after the node has loaded the next access's fields and before it raises
its request, the ``clk`` side starts that access at once from the stale request, drops it when
it sees the request low, and performs it again when the node's own request comes.

The new case ``count_read_behind_seen_request`` follows ``read_cut_behind_held_write`` in the
run ``ring_reset``. Tile 1 is in receive bond test with spare 16 of group 0 stuck at 1, so the
group's count runs in every cycle. A ``CTRL`` write (``rx_bond_test`` and ``tx_enable``) is held
with the fabric clock stopped after its second ``clk`` edge, a ring reset alone follows, and 16
ring cycles after the release the host reads ``BT_COUNT`` 0 while the clock runs again 1.0 ns
(early) or 3.5 ns (late) after each of the 12th to 17th ``ring_clk`` edges of that read. The read
must get a normal response, and its value and that of the next read, after the bond is freed,
must sum to the errors that the bench counted at the pins.

The case was run on benches built with Verilator from revision 3's and revision 4's patched
sources (the ``ring_reset`` run alone, 11 to 16 s each). A first window of ring cycles 8 to 13
passed on revision 3: traced, the node raised that read's request on the 16th edge, and each
release came before the read reached the node, so the held ``CTRL`` write was performed at the
release. With the window at 12 to 17, the committed case (``eco/bench_rev4.patch``) fails four
trials on revision 3 at each period::

  888.8 ps
  BENCH FAIL 83734000 tile 1 group 0 count reads 12 and 131 over 243 error cycles, with a CTRL write held before a ring reset and the clock back early in ring cycle 14 of the first read
  BENCH FAIL 84759000 tile 1 group 0 count reads 10 and 131 over 239 error cycles, with a CTRL write held before a ring reset and the clock back late in ring cycle 14 of the first read
  BENCH FAIL 85784000 tile 1 group 0 count reads 7 and 132 over 239 error cycles, with a CTRL write held before a ring reset and the clock back early in ring cycle 15 of the first read
  BENCH FAIL 86809000 tile 1 group 0 count reads 4 and 133 over 237 error cycles, with a CTRL write held before a ring reset and the clock back late in ring cycle 15 of the first read
  800 ps
  BENCH FAIL 83554000 tile 1 group 0 count reads 14 and 143 over 262 error cycles, with a CTRL write held before a ring reset and the clock back early in ring cycle 14 of the first read
  BENCH FAIL 86599000 tile 1 group 0 count reads 4 and 147 over 254 error cycles, with a CTRL write held before a ring reset and the clock back late in ring cycle 15 of the first read
  (two more at 800 ps, 10 and 8, in the same cycles)

Revision 4 passes all twelve trials and the whole run at both periods, on a bench of the same
case before its last edit, which only changed a comment and how the early and late words are
formatted; the release runs below run the committed case on revision 4.

Revision 4 passes the ``clk`` side's synchronized request back to the ring side through a
synchronizer of its own and raises a request only while the acknowledge, the busy flag and that
request are all low; the request fields load on the edge that raises the request, with the data
word held in the response data register until then, and the response names the header's address.
The one-edge wait of the first request after a ring reset is gone, since the synchronizers show
the ``clk`` side as of an edge after the release before a request can rise. That moved the
bench's timeline: the workload run takes 5,423 cycles at 888.8 ps against 5,468 on revision 3,
and the virus window starts at 1,678 ns against 1,718.

Tile layouts
------------

Each tile was laid out from synthesis with the flow of release 1.5, then again from the clock
tree or the global routes with one setting changed; the figures are the own cell-mix check's
utilization (cells and taps over rows) and the flow's final report at SS (setup) and FF (hold).
Release 1.5's tiles filled 55.9% (release 1.2's clock) and 56.02% (grade).

.. list-table::
   :header-rows: 1

   * - tile, setup repair on the tree / on the global routes
     - utilization
     - setup, hold in the flow
     - strip around its views
   * - 888.8 ps, release 1.5's (every cell sized together on both)
     - 56.1% (7,291.5 um2)
     - +41.6, +5.0 ps
     -
   * - the same, with ``repair_timing -recover_power`` after the repair on the global routes
     - 56.1% (7,290.0 um2); the recovery changed no cell
     - +39.3, +6.6 ps
     -
   * - 888.8 ps, a few cells at a time on the global routes (kept)
     - 56.02% (7,280.2 um2)
     - +28.0, +4.4 ps
     - clock targets met at a tile latency factor of 1.4 with the buffer step below
   * - 888.8 ps, a few cells at a time on both
     - 55.7% (7,242.8 um2)
     - -0.7, +2.6 ps
     -
   * - 888.8 ps, a few cells at a time on the tree
     - 55.8% (7,253.0 um2)
     - +38.1, +1.6 ps
     - spine registers of tiles 2 to 5 80 to 130 ps late on the global routes at 1.25 to 1.4
   * - 800 ps, release 1.5's with the recovery step
     - 55.8% (7,248.7 um2)
     - +24.9, +5.9 ps
     -
   * - 800 ps, a few cells at a time on the global routes (kept)
     - 55.8% (7,255.0 um2)
     - +27.0, +3.8 ps
     - every clock target met at 1.4

On the tree, the repair limited to a few cells at a time changed no cell, with 345 ends up to
193 ps short at placement parasitics, and left all of setup to the global routes. The sizing of
every cell together there, for slack and area, resized 7,619 cells of the tile at 888.8 ps, 2,546
of them up, and added 383 buffers, mostly on paths that met. The tile kept at 888.8 ps is 0.02
points over its utilization target.

Around the views of the tile limited on the tree, the strip at 888.8 ps put the spine registers
of tiles 2 to 5 80 to 130 ps after their tiles' means on the global routes at tile latency factors
of 1.25, 1.3, 1.35 and 1.4, and up to 54 ps once routed (1.3). Timed on the routed strip at SS, the
latest register of spine 3 took its clock through ``clkbuf_16_0__f_clk`` in the south band, whose
net of 41 fF ran 60 um north over tile 3 to the leaf buffer ``clkbuf_leaf_101_clk`` beside the
register, 104 ps for that stage. The global router had dropped that net's non-default rule for
congestion. Around the views of the tile limited on the global routes, the same strip stayed
within 23 ps on every spine, so that tile is kept.

Strip layouts
-------------

.. list-table::
   :header-rows: 1

   * - strip
     - tile latency factor
     - clock targets after routing
   * - 888.8 ps
     - 1.3 (release 1.5's)
     - 2 missed: spine registers 22.3 ps from their tile's mean at SS (tile 1; limit 20) and
       17.0 ps at FF (15)
   * - 888.8 ps
     - 1.4
     - 1 missed: tile 1's spine 18.2 ps at FF (15); its balance buffer as ``BUFx4``, ``BUFx8``
       and ``BUFx12f`` left margins of -23.4, -9.4 and -3.2 ps
   * - 888.8 ps
     - 1.5
     - 2 missed: tile offset 20.6 ps on ``clk`` and 23.7 ps on ``ring_clk`` at SS
   * - 888.8 ps, kept
     - 1.4, with the buffer taken out where every size misses
     - none missed: tile 1's buffer out, margin +6.6 ps; tile offsets 11.4 ps SS and 8.2 ps FF,
       spine registers within 13.5 and 9.3 ps, ``ring_clk`` tiles within 14.6 ps
   * - 800 ps, kept
     - 1.4 (release 1.5's)
     - none missed, without a resize; spine registers within 17.0 ps at SS and 12.2 ps at FF,
       tile offsets 9.2 and 18.1 ps

Rebuilt in its own variant, the strip at 888.8 ps gave a final DEF equal to the trial's, and so
did the tile at 888.8 ps. The strip at 888.8 ps has 20,309 cells of its own after routing, 3,999
of them hold cells and 306 in its clock trees (2,326.0 um2); the grade's 21,187, 4,762 and 279
(2,396.4 um2).

Records and release runs
------------------------

Each tile's figures were recorded first, from a run of the bench, size, placement, routing, power,
slack, sdc, constrained and exceptions checks with ``--record`` on its layout: the grade's tile on
commit 45385f0's layout (setup +35.1 ps, hold +4.9 ps, 35.60 mW) and the tile at release 1.2's
clock on commit f6e74ed's (+38.9 ps, +6.5 ps, 32.57 mW). Each strip's were recorded in two runs:
the bench, size, placement, routing, slack, sdc, constrained and exceptions checks (grade +8.0 ps
and +4.9 ps; release 1.2's clock +80.6 ps and +7.7 ps), and, once its tile's release run had
passed, the power, ir and levels checks (313.13 mW and 285.49 mW). The strip at release 1.2's
clock drew 2.0% more than its record of release 1.5 (279.83 mW), since each tile now draws
32.57 mW against 31.99.

The release runs ran in the project's working folder, the tiles' with ``SIGNOFF_THREADS=5`` and
the strips' with 6, beside the records and the own checks::

   make signoff-tile-1250-run SIGNOFF_ARGS=--release     (from 08:25 on commit f6e74ed, 84 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  frozen       4 of 4 items passed, 103 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 397 s
   PASS  corners      11 of 11 items passed, 397 s
   PASS  slack        39 of 39 items passed, 399 s
   PASS  equiv        5 of 5 items passed, 434 s
   PASS  crossings    6 of 6 items passed, 586 s
   PASS  bench        16 of 16 items passed, 1599 s
   PASS  rtl          6 of 6 items passed, 1653 s
   PASS  power        4 of 4 items passed, 1900 s
   PASS  routing      6 of 6 items passed, 1910 s
   PASS  exceptions   3 of 3 items passed, 1959 s
   PASS  clocks       16 of 16 items passed, 1960 s
   PASS  constrained  19 of 19 items passed, 1960 s
   PASS  sdc          21 of 21 items passed, 1960 s
   PASS  ir           2 of 2 items passed, 2317 s
   PASS  coverage     3 of 3 items passed, 2364 s
   PASS  drc          3 of 3 items passed, 2418 s
   PASS  gatesim      24 of 24 items passed, 3163 s
   PASS  mutants      3 of 3 items passed, 3555 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1476 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile_1250: 30 passed; not applicable: macros, antenna, rebuilt, levels

   make signoff-tile-eco-run SIGNOFF_ARGS=--release      (from 08:45 on commit 0685312, 58 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  frozen       4 of 4 items passed, 154 s
   PASS  equiv        5 of 5 items passed, 216 s
   PASS  lvs          7 of 7 items passed, 225 s
   PASS  grid         7 of 7 items passed, 284 s
   PASS  crossings    6 of 6 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 407 s
   PASS  electrical   13 of 13 items passed, 408 s
   PASS  corners      11 of 11 items passed, 408 s
   PASS  slack        39 of 39 items passed, 410 s
   PASS  exceptions   3 of 3 items passed, 1294 s
   PASS  constrained  19 of 19 items passed, 1294 s
   PASS  clocks       16 of 16 items passed, 1295 s
   PASS  sdc          21 of 21 items passed, 1295 s
   PASS  routing      6 of 6 items passed, 1590 s
   PASS  rtl          6 of 6 items passed, 1678 s
   PASS  coverage     3 of 3 items passed, 2027 s
   PASS  bench        16 of 16 items passed, 2162 s
   PASS  power        4 of 4 items passed, 2394 s
   PASS  ir           2 of 2 items passed, 2602 s
   PASS  drc          3 of 3 items passed, 2707 s
   PASS  gatesim      24 of 24 items passed, 3178 s
   PASS  mutants      3 of 3 items passed, 3505 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   make signoff-strip-1250-run SIGNOFF_ARGS=--release    (from 10:04 on commit ded05c3, 63 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 46 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  electrical   13 of 13 items passed, 50 s
   PASS  slack        45 of 45 items passed, 51 s
   PASS  corners      11 of 11 items passed, 59 s
   PASS  crossings    7 of 7 items passed, 73 s
   PASS  placement    4 of 4 items passed, 76 s
   PASS  frozen       4 of 4 items passed, 86 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  grid         7 of 7 items passed, 245 s
   PASS  rtl          6 of 6 items passed, 341 s
   PASS  clocks       16 of 16 items passed, 352 s
   PASS  exceptions   3 of 3 items passed, 353 s
   PASS  constrained  19 of 19 items passed, 354 s
   PASS  sdc          21 of 21 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 674 s
   PASS  macros       7 of 7 items passed, 849 s
   PASS  power        4 of 4 items passed, 923 s
   PASS  coverage     3 of 3 items passed, 954 s
   PASS  bench        16 of 16 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1257 s
   PASS  routing      6 of 6 items passed, 1705 s
   PASS  gatesim      24 of 24 items passed, 1745 s
   PASS  mutants      3 of 3 items passed, 2817 s
   PASS  drc          3 of 3 items passed, 3826 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_strip_1250: 31 passed; not applicable: antenna, rebuilt, faults

   make signoff-strip-eco-run SIGNOFF_ARGS=--release     (from 10:09 on commit cfcc93b, 64 minutes)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  crossings    7 of 7 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 83 s
   PASS  slack        45 of 45 items passed, 84 s
   PASS  corners      11 of 11 items passed, 87 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  frozen       4 of 4 items passed, 100 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 558 s
   PASS  exceptions   3 of 3 items passed, 558 s
   PASS  constrained  19 of 19 items passed, 559 s
   PASS  sdc          21 of 21 items passed, 566 s
   PASS  grid         7 of 7 items passed, 579 s
   PASS  rtl          6 of 6 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 704 s
   PASS  bench        16 of 16 items passed, 1118 s
   PASS  power        4 of 4 items passed, 1128 s
   PASS  macros       7 of 7 items passed, 1173 s
   PASS  coverage     3 of 3 items passed, 1237 s
   PASS  ir           2 of 2 items passed, 1450 s
   PASS  routing      6 of 6 items passed, 1642 s
   PASS  gatesim      24 of 24 items passed, 1684 s
   PASS  mutants      3 of 3 items passed, 2930 s
   PASS  drc          3 of 3 items passed, 3849 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_strip_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both tiles' mutant runs left mutant 2 of the draw over all modules and 107 and 111 of the control
draw alive. Revision 4's ring node moved the control draw's numbering by one against release
1.5: 107 is release 1.5's 106 (the alignment shift's marked term, ``T106`` in the proofs) and 111
its 110 (the register file's access-done flag reset high). ``make mutant-proofs`` on revision 4
proved ``T2``, ``T106``, ``S10``, ``S101`` and ``S104`` equivalent and the control mutant not::

   PASS  T2 lrf_rx_merge: EQUIVALENT
   PASS  T106 eq_group_merge: EQUIVALENT
   PASS  S10 lrf_btu: EQUIVALENT
   PASS  S101 eq_group_merge: EQUIVALENT
   PASS  S104 lrf_ring_root: EQUIVALENT
   PASS  control lrf_ring_root: NOT-EQUIVALENT

Both strips' mutant runs left mutant 11 of the draw over all modules (a bond test group's clock
gate held open, ``S10`` in the proofs, release 1.5's 10) and 101 and 104 of the control draw (a
deserializer's done flag reset high and the ring root's owner flag reset high), each proved
equivalent above. Mutant 111 of the tiles is argued equivalent in the run record of release 1.5
(as 110) and not proved. The strips' runs report 29 of 30 and 18 of 20 mutants killed, lines
98.9% (release 1.2's clock) and 99.0% (grade), branches 98.8%.

``make ring-hold-check`` on revision 4 passed its four runs (ring_reset and resets at 888.8 and
800 ps, 9.9 to 22.8 s each), and the project's tests passed (195 in 224 s).

Own checks
----------

Own checks, from ``make own-run`` on copies of these layouts (``make own-inputs``) beside the
records and release runs, with the drop maps run on their own once the virus activity was
written and the strips' release runs had ended::

   release 1.2's clock                    1.25 GHz grade
   PASS  scan-shift (542 s)               PASS  scan-shift (460 s)
   PASS  xcheck (8 s)                     PASS  xcheck (9 s)
   PASS  flat-timing (75 s)               PASS  flat-timing (61 s)
   PASS  clock-skew (54 s)                PASS  clock-skew (39 s)
   FAIL  cell-mix (2 s)                   PASS  cell-mix (1 s)
   PASS  ir-map (648 s)                   PASS  ir-map (659 s)
   PASS  ir-map-strip (14 s)              PASS  ir-map-strip (21 s)

Flat timing at release 1.2's clock: setup +19.9 ps at SS, hold +7.4 ps at FF; at the grade's,
+13.1 ps and +1.6 ps. Clock skew at SS: tile 23.8 ps and strip with its tiles 56.4 ps at
release 1.2's clock, 19.3 and 72.4 ps in the grade. Cell mix: 56.02% of the rows and 1.2% SLVT
at release 1.2's clock, 55.8% and 2.6% in the grade. Each tile's own drop map at 1.25 times the
virus power: 4.00 mV on ``VDD`` at release 1.2's clock (3.20 mV at the power, against 4.20 mV),
2.61 mV in the grade. The drop per instance in the strip: 17.54 mV (2.51%) on ``VSS`` at tile 4
at release 1.2's clock and 17.55 mV at the grade's, against 21 mV.

The window power check started at 08:59 (release 1.2's clock) and 08:45 (grade). Both had
simulated the workload and the virus on the netlists and cut the workload into 19 start ranges,
and when this release was made they were timing the power of their eighth and sixth rounds of
ranges, after more than two hours each on a machine that ran the four release runs beside them.
They have no verdict.


