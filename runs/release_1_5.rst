Release 1.5: the grade's strip of revision 3
=============================================

Release 1.4 left the 1.25 GHz grade's strip of revision 3 open on setup at SS and the grade's
flat timing open at SS and FF. Release 1.5 adds two steps to the strip's routing hook and lays
the grade's strip out again on release 1.4's grade tile, which is unchanged. Every layout below
was made on this machine at eight threads.

Cause
-----

The slack check of release 1.4 failed on 49 flit inputs of spine 6::

  fail setup/func/SS: -0.014545 ns (at least 0), flit_tx_data[793] to u_spine_6.tile_tx_data[25]$_DFF_P_/D; 49 of 7137 endpoints miss, by 0.3782 ns in all

The same path in the flow's own timing of the routed strip, at each corner in a session of its
own, read -11.2 ps of setup at SS and +33.7 ps of hold at FF, against a hold margin of 10 ps::

   445.0000 1092.3323 v input external delay
    42.3569 1138.4690 v input2034/Y (HB2xp67_ASAP7_75t_L)
    25.1781 1163.6471 v _10478_/Y (AND2x2_ASAP7_75t_L)
    39.1359 1202.7830 v hold15530/Y (HB2xp67_ASAP7_75t_L)
    59.3328 1262.1157 v hold6797/Y (HB3xp67_ASAP7_75t_L)
    60.1936 1322.3093 v hold6798/Y (HB3xp67_ASAP7_75t_L)
    25.3513 1347.6606 v hold6799/Y (BUFx2_ASAP7_75t_L)
             -11.2379   slack (VIOLATED)
             33.6661   slack (MET)                            [hold at FF]

The tree stage repairs hold (5,059 hold cells) before the tiles' clocks are balanced, and the
balance and the routes then moved spine 6's registers against the register that the port delays
count from, so these inputs kept hold cells that they no longer needed. An input gets no credit
for the clock path that it shares with that register, so the 5% derates of the strip's 600 ps
clock paths cost such a path about 60 ps at SS and 38 ps at FF, and the path has little room
for cells it does not need.

Flat timing's shift hold miss was of another kind. It fell in tile 1 on paths from ``ring_clk``
to ``clk``, such as ``u_ring_node.request`` to ``u_ring_node.u_request_sync.first`` (-2.1 ps at
FF). Tile 1's ``clk`` pin arrives late, after the resize of its balance buffer, and its
``ring_clk`` pin early. At FF the late ``clk`` arrival led the early ``ring_clk`` arrival by
29.3 to 40.8 ps at the other tiles and by 54.4 ps at tile 1.

Trials
------

Each trial is the grade's strip laid out from floorplan in a variant of its own, with the routing
hook changed as the table says, and judged by flat timing with the routed tiles and, in the last
two, by the sign-off command's slack check (``--only``, on a configuration of the trial's files).

.. list-table::
   :header-rows: 1

   * - trial
     - routing hook
     - flow, ports at SS
     - sign-off slack, setup at SS
     - flat timing, worst
   * - release 1.4
     - no port setup step
     - -11.5 ps
     - -14.5 ps
     - -11.8 ps setup (func SS), -2.1 ps hold (shift FF)
   * - 1
     - hold cells of port paths under 10 ps resized, timed with the shared clock path's credit
     - +10.1 ps
     - not run
     - not run
   * - 2
     - as 1, and a buffer ahead of tile 1's ``ring_clk`` pin (lead 54.4 to 43.0 ps)
     - +10.1 ps
     - 45 of 45 items passed
     - -34.4 ps setup (func SS), -3.9 ps (shift SS); hold +8.4 ps at FF
   * - 3
     - as 2, with setup and hold of the port paths timed without that credit
     - +10.0 ps (six ``scan_out`` paths -5.7 ps without the credit)
     - +2.8 ps, hold +5.3 ps
     - +9.6 ps setup (func SS), +8.4 ps hold (FF)

In trial 2 flat timing took its port register on spine 0, the register nearest the mean on its
own extraction, and read flit outputs of spine 4 35 ps under setup that had 40 ps against the
flow's register, which shares their clock path down to spine 4::

  flit_rx_data[611] (output)            894.19  928.57  -34.38 (VIOLATED)

Which register stands nearest the mean turns on fractions of a picosecond, so trial 3 judges
port paths without the credit, as the flow's timing of inputs already does. It resized 274 hold
cells of 278 port paths: 214 to ``BUFx2``, 15 to ``HB1xp67``, 33 to ``HB2xp67`` and 12 to
``HB3xp67``. The six ``scan_out`` outputs of the functional mode that stay under 10 ps without the
credit carry no hold cell; sign-off and flat timing pass them.

The layout of trial 3 is the committed hook (commit adee57a). Rebuilt in the grade's own variant
its final DEF is byte for byte the trial's, and the strip at release 1.2's clock, rebuilt with
the same hook in a variant of its own, gave a final DEF byte for byte equal to release 1.4's
(``Port setup after resizing: 0 port paths under 10 ps``, no tile over the lead limit). The
strip's clock report still meets every target; tile 1's ``ring_clk`` offset moved from -6.1 to
+16.2 ps at SS, against 20 ps.

Records and release run
-----------------------

The strip's figures were recorded in two runs with ``--record`` on the grade's layouts (commit
0960cc8): the bench, size, placement, routing, slack, sdc, constrained and exceptions checks, and
the power, ir and levels checks on the tile's passed release run of release 1.4::

   FAIL  slack        45 of 46 items passed, 110 s
         fail pending/setup/func/SS: nothing fails under the pending row lrf_strip_1250:slack:setup/func/SS: remove the row
   PASS  bench        16 of 16 items passed, 492 s
   PASS  power        4 of 4 items passed, 464 s
         note: each lrf_tile counts with the 36.13 mW of its own run
   PASS  ir           2 of 2 items passed, 955 s
   figures: ... setup_slack_ns=0.002848 hold_slack_ns=0.005297 ... power_mw=318.57

The pending row was removed before the records were committed. The drop at the virus power is
1.69% on ``VDD`` (11.8 mV at tile 3) and 1.74% on ``VSS`` (12.2 mV at tile 4), against the strip's
share of 1.8%.

The strip's release run (``make signoff-strip-1250-run SIGNOFF_ARGS=--release
SIGNOFF_THREADS=6``) ran from 01:53 to 03:08 on commit 5c06530, beside the own checks and the
window power check::

   PASS  slack        45 of 45 items passed, 107 s
   PASS  frozen       4 of 4 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 914 s
   PASS  bench        16 of 16 items passed, 1064 s
   PASS  power        4 of 4 items passed, 1339 s
   PASS  coverage     3 of 3 items passed, 1476 s
   PASS  ir           2 of 2 items passed, 1715 s
   PASS  routing      6 of 6 items passed, 1770 s
   PASS  gatesim      24 of 24 items passed, 1870 s
   PASS  mutants      3 of 3 items passed, 3442 s
   PASS  drc          3 of 3 items passed, 4442 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_strip_1250: 31 passed; not applicable: antenna, rebuilt, faults

Its mutants caught 26 of 30 and 17 of 20, the same draw and survivors as the strip at release
1.2's clock, and lines and branches were covered at 99.0% and 98.8%.

Surviving mutants
-----------------

Each survivor of release 1.4's runs was made by hand in a copy of revision 3's RTL, limited to the
named instance, and each passed all twelve runs of the bench, as the sign-off command had found.
Five change what a user sees, and the bench gained a case for each (``eco/bench_rev3.patch``,
commit 70492df), written from the rule of the specification or the interface reference and run
after the content of a run of its kind. Each fails on its mutant at 888.8 ps and, with the grade's
bench, at 800 ps, and passes on revision 3::

  tile 10, pass_data held high        test=resets      write 0:000 = 8000 in fabric reset got response, data c000, expected an error response with data 0
  strip 13, take_addr loaded always   test=ring_reset  tile 1 RX_MAP word 6 reads 0155 after a read of it cut by a ring reset in its ring cycle 9, with a write of 0155 to word 4 held
  strip 15, spare 10 not checked      test=fallback    tile 0 BT_FLAGS of group 7 bonds 15 to 0 c300 after errors on its unused bonds, expected c700
  strip 22, down_seen held high       test=skew        tile 4 STICKY 0004 after training with group 4 two cycles late, link-down in cycle 43 of the traffic
  strip 106, response_age[5] inverted test=ring        REVISION read of tile 4 answered 208 ring cycles after its node took it got response, data 0002, expected the time-out's error response

The skew case kills strip 22 in two of its three link-downs, so a change of the traffic or the
schedule can move it. The twelve runs took 85.4 s at 888.8 ps (77.0 s before) and 94.3 s at 800
ps, on a shared machine.

Five more change no output, and ``make mutant-proofs`` proves each equal to revision 3 after a
reset, with a control mutant of the ring root that it finds different (``tools/logs``): the
merger's case for its unused states (tile 2), the marked term of the alignment shift (tile 106),
a bond test group's clock gate held open (strip 10), a deserializer's done flag reset high
(strip 101) and the ring root's owner flag reset high (strip 104). Tiles 106 and 101 are proved
on one receive group with the merger, with the group's own clock gate and control lanes left
out, and the proof takes the two power-ups as alike in paired bits; each group alone differs,
which shows the mutant present. Tile 110 (the register file's access-done flag reset high) gave
no verdict in four proofs of up to 1,000 s on the node and the register file. It stays a
survivor, argued equivalent but not proved: the flag differs only during the fabric reset and in
the first cycle after it. The node reads it only together with its own busy flag, which the same
reset clears and which cannot rise before the end of that cycle, and the one extra clock edge
that the flag gives the register file in that cycle comes with no access, so that every register
ends that edge as in revision 3.

Other checks
------------

``make ring-hold-check`` and ``make ring-hold-rev2`` ran end to end for the first time, on the
bench of commit 5c06530, before the five cases above were added. The checker that the node's
read data and error flag hold while its synchronized acknowledge is high passed on revision 3 in
both runs at both periods, and fired on revision 2::

  ring-hold PASS ring_reset 0.8888   7877 ms
  ring-hold PASS resets     0.8888  24176 ms
  ring-hold PASS ring_reset 0.8     10957 ms
  ring-hold PASS resets     0.8     27234 ms
  BENCH FAIL 9835000 lrf_strip_tb.dut.u_tile_0.u_ring_node.u_hold: read data 0000 and error flag 0 changed under the synchronized acknowledge

The window power check and the drop maps at release 1.2's clock, which did not finish in release
1.4, ran from 00:26 on release 1.4's layouts (``make own-run OWN_CHECKS="window-power ir-map
ir-map-strip"`` at four threads, beside the runs above) and passed::

   PASS  window-power (6805 s)
   PASS  ir-map (409 s)
   PASS  ir-map-strip (19 s)

The virus drew 32.625 mW in each tile, and no 1,000-cycle window of the workload more than
32.211 mW (ratio 1.013); the strip drew 282.016 mW against 272.444 mW (1.035). Each tile's own
map read 3.45 mV (0.493%) at 1.25 times the power, against 4.20 mV, and the strip with each tile's
map added 16.95 mV (2.42%) on ``VSS`` of tile 4, against 21 mV.

The grade's own checks ran on its layouts of release 1.5 (``make own-inputs`` and ``make
own-run`` with the grade's settings, at three threads)::

   PASS  scan-shift (586 s)
   PASS  xcheck (12 s)
   PASS  flat-timing (71 s)
   PASS  clock-skew (48 s)
   FAIL  cell-mix (3 s)
   FAIL  tile utilization 56.0%: 7280.1 um2 of cells and taps in 12994.6 um2 of rows (target 52% within 4 points)

Clock skew was 23.8 ps in the tile and 72.8 ps in the strip with its tiles at SS. The grade's
tile is release 1.4's, so its utilization stands open.

The grade's window power check then passed at three threads in 10,313 s, beside the release
runs: the virus drew 36.864 mW in tile 0 against at most 36.506 mW in any window, 1.006 at the
lowest tile (tile 6), and 320.151 mW in the strip against 308.689 mW (1.037). Each tile's own map
read 2.79 mV at 1.25 times the power (0.319% at the power), against 4.20 mV. The drop per
instance in the strip, on the voltage files of the strip's release run of commit 5c06530 (kept
aside, since a later run empties its folder), was 17.54 mV (2.51%) on ``VDD`` of tile 3, against
21 mV::

   PASS  window-power (10313 s)
   PASS  ir-map (704 s)
   PASS  ir-map-strip (16 s)

Release runs on the new bench
-----------------------------

The new cases change the bench of all four configurations, so every release run was made again
on commit 70492df, whose layouts are those above: both tiles side by side from 03:08 (``make
signoff-tile-eco-run`` and ``signoff-tile-1250-run`` with ``SIGNOFF_ARGS=--release
SIGNOFF_THREADS=6``), and each strip once its tile's run had ended (``SIGNOFF_THREADS=7``)::

   PASS  bench        16 of 16 items passed, 1817 s
   PASS  coverage     3 of 3 items passed, 1870 s
   PASS  gatesim      24 of 24 items passed, 2837 s
   PASS  mutants      3 of 3 items passed, 3217 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 1729 s
   PASS  gatesim      24 of 24 items passed, 3205 s
   PASS  mutants      3 of 3 items passed, 3636 s
   PASS  faults       4 of 4 items passed, 1954 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile_1250: 30 passed; not applicable: macros, antenna, rebuilt, levels

Both tiles' mutants now catch 29 of 30 and 18 of 20; the survivors are 2, 106 and 110, of which
2 and 106 are proved equivalent above. The twelve runs took 96 s (101 s in the grade's), on a
machine that ran both tiles, the grade's window power and the mutant proofs at once.

Hand-off views
--------------

``make handoff FLOW_VARIANT=eco HANDOFF=build/handoff_eco`` and ``make handoff GRADE=1250
FLOW_VARIANT=1250 HANDOFF=build/handoff_1250`` wrote the views of both configurations from these
layouts, ten minutes each on two threads, and read each mode's constraints back without an
error. The netlists hold 45,297 and 19,582 instances (release 1.2's clock) and 45,302 and 23,916
(grade); the sizes are in the integration notes.

The grade's strip ran from 04:42 to 05:56 on the same commit::

   PASS  slack        45 of 45 items passed, 79 s
   PASS  frozen       4 of 4 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 833 s
   PASS  bench        16 of 16 items passed, 970 s
   PASS  coverage     3 of 3 items passed, 1536 s
   PASS  gatesim      24 of 24 items passed, 1909 s
   PASS  mutants      3 of 3 items passed, 3272 s
   PASS  drc          3 of 3 items passed, 4277 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_strip_1250: 31 passed; not applicable: antenna, rebuilt, faults

Its mutants catch 29 of 30 and 18 of 20; survivors 10, 101 and 104 are those proved equivalent
above. Setup is +2.8 ps and hold +5.3 ps, as in the run on commit 5c06530.

The strip's run at release 1.2's clock, started at 04:02, was killed at 04:15 when the machine ran
out of memory beside both tiles' runs, the grade's window power and a hand-off run. It started
again at 05:07 with a higher out-of-memory score than the grade strip's run, and it had passed
the checks up to ``ir`` (2,506 s) but not ended when this record was written; that strip's
signed-off run stays release 1.4's, on commit 6c15f66, with the bench before the five cases.

Not run or unchecked: tile mutant 110 is argued, not proved; the grade's tile still fills 56.02%
of its rows; ``make bench-trace`` was not run on revision 3.
