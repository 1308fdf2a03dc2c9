Release 1.7: revision 5
=======================

Revision 5 mends the ring node's handshake after a ring reset once more, in
``eco/rtl_rev5.patch``, applied after revision 4's patch, and both levels are laid out again at
release 1.2's 888.8 ps (flow variant ``eco``) and at the grade's 800 ps (variant ``1250``). Every
run below was made on this machine, the layouts at eight threads.

The fault and its case
----------------------

Revision 4 passed the ``clk`` side's synchronized request back to the ring side, but nothing
passed back the request synchronizer's first stage. With the fabric clock stopped one ``clk``
edge after a request rose, that stage alone held the request through a ring reset alone. The
node then saw the acknowledge, the busy flag and the echoed request low and raised the next
access's request. Once the clock ran, the stale request reached the synchronizer's output for
one edge and started an access with the old request's fields; the new request rose before the
``clk`` side had seen the request low with its acknowledge high, so the ``clk`` side kept the
acknowledge up under it, and the node took that acknowledge and the old access's read data as
its own.

The new case ``accesses_behind_first_stage_request`` (``eco/bench_rev5.patch``) follows
``count_read_behind_seen_request`` in the run ``ring_reset``. Tile 1 is in receive bond test with
spare 16 of group 0 stuck at 1. A ``CTRL`` write (``rx_bond_test`` and ``tx_enable``) is held
with the fabric clock stopped one ``clk`` edge after its request rose, a ring reset alone
follows, and 16 ring cycles after the release the host makes one access to the tile while the
clock runs again 0.5, 1.5, 2.5, 3.25, 3.5 or 3.75 ns after one of the ring edges 12 to 15 of
that access: a ``BT_COUNT`` read at all 24 points, and a ``REVISION`` read and an ``RX_MAP``
write at the three latest delays after edge 14. Traced on revision 4 with the clock still
stopped, the node raised that access's request on the 15th edge. Each access must get a normal
response of its own; the count read and the next read after the bond is freed must sum to the
errors that the bench counted at the pins, ``REVISION`` must read 0x0002 and ``RX_MAP`` word 6
must take the write.

Built with Verilator from revision 4's patched sources with this bench, the ``ring_reset`` run
fails 9 of the 30 trials at each period, every restart 1.25 to 1.75 ns ahead of the access's
request (16 to 17 s a run)::

  888.8 ps
  BENCH FAIL 112604000 tile 1 group 0 count reads 8 and 724 over 724 error cycles, with a CTRL write held in the first synchronizer stage before a ring reset and the clock back 3.25 ns after ring edge 14 of the first read
  (the same at 3.50 and 3.75 ns)
  BENCH FAIL 123824000 REVISION read of tile 1 behind a request held in the first synchronizer stage got 0008, with the clock back 3.25 ns after its ring edge 14
  (the same at 3.50 and 3.75 ns)
  BENCH FAIL 126629000 tile 1 RX_MAP word 6 reads 0000 after a write of 00a3 behind a request held in the first synchronizer stage, with the clock back 3.25 ns after its ring edge 14
  (the same at 3.50 and 3.75 ns)
  800 ps: the same nine trials, count reads of 8 over 797 and 798 error cycles

Each count read returned 0x0008, the value of ``CTRL``, and missed every error since the read
before.

Revision 5's ``clk`` side registers an access on the edge after its synchronized request rises,
as before, and ``acc_valid`` hands it to the registers on the next edge only while that request
is still high; an access whose request has fallen by then is dropped and its busy flag cleared.
A request held by the first stage alone is passed on for one edge and starts nothing, whatever
the ring side did with the request fields meanwhile. An access whose request stays high takes
the registers on the same edge as in revision 4, so the ring side's timing of every access is
unchanged: on release 1.2's bench at 888.8 ps the workload, virus, latency and ring runs give
the same cycle counts on revisions 4 and 5 (7,338, 5,423, 3,852 and 50,348), and the virus
window stays at 1,678 to 3,099 ns. Revision 5 passes the ``ring_reset`` run at both periods,
all twelve runs of release 1.2's bench at 888.8 ps and all twelve of the grade's bench at 800
ps. Release 1.2's bench at 800 ps fails its ``ring`` run on revision 5 as it does on revision 4
(tile 5's late disable, which the grade's bench times for any period). The tile harness
(``tests/test_rx_relink.py``, 6 tests) and the project's tests (195 in 320 s) pass.

A first mend started an access only from a request seen on two edges in a row. It passed the
new case, but it moved every register write one fabric cycle later: on release 1.2's bench at
888.8 ps the disable of tile 5, written with the fabric clock stopped, then landed after the far
receiver had trained, and the fabric reset probes of ``ring_reset`` found error and normal
responses in the same ring cycle. It was not kept.

Tile layouts
------------

Each tile was laid out from synthesis with release 1.6's flow in about three minutes. Out of
detailed routing, the ring input ports' paths to ``u_ring_node.in_data`` were up to 12 ps faster
than on the global routes, whose hold repair had left every end at least 10 ps over hold: the
flow read -2.4 ps at FF on ``in_data[14]`` at 888.8 ps and -0.4 ps on ``in_data[13]`` at 800 ps,
and sign-off's slack check (``--only parasitics,slack``) +1.7 ps and -0.01 ps. The tiles then
took the hold pass after detailed routing (``flow/scripts/route_tile.tcl``, commit 01d2b64),
restarted from the detailed routing stage::

   [INFO FLW-0932] Route hold round 0: 5 ends under 6 ps padded: u_ring_node.in_data[14]$_DFF_P_/D -2.45, u_ring_node.in_data[7]$_DFF_P_/D 1.21, u_ring_node.in_data[5]$_DFF_P_/D 3.84, u_ring_node.in_data[13]$_DFF_P_/D 4.89, u_ring_node.in_data[10]$_DFF_P_/D 4.93
   [INFO FLW-0933] Route hold after padding: worst 7.04 ps, setup 40.86 ps; 5 buffers; left:
   (800 ps) [INFO FLW-0932] Route hold round 0: 2 ends under 6 ps padded: u_btu.group[8].monitor[8].history[3]$_SDFF_PP0_/SI 5.86, u_ring_node.in_data[13]$_DFF_P_/D -0.43
   (800 ps) [INFO FLW-0933] Route hold after padding: worst 6.56 ps, setup 31.64 ps; 2 buffers; left:

.. list-table::
   :header-rows: 1

   * - tile
     - cells, area without taps
     - flow's final report at SS and FF
     - own cell mix (cells and taps over rows)
   * - 888.8 ps
     - 44,868, 7,200.4 um2
     - setup +40.7 ps, hold +7.1 ps
     - 55.7% (7,240.7 um2), SLVT 1.3%
   * - 800 ps
     - 45,281, 7,241.4 um2
     - setup +31.5 ps, hold +6.7 ps
     - 56.04% (7,281.7 um2), SLVT 2.2%: 0.04 points over the band

Strip layouts
-------------

Each strip was laid out again from synthesis on its tile's views with release 1.6's settings
(tile latency factor 1.4, the buffer step after routing), in about ten minutes at 888.8 ps and
40 minutes at 800 ps beside the tiles' release runs.

.. list-table::
   :header-rows: 1

   * - strip
     - clock report after routing
     - cells of its own, hold cells
     - sign-off's slack check
   * - 888.8 ps
     - tile offsets 14.9 ps SS and 12.0 ps FF, spine registers within 15.5 ps SS; no balance
       buffer needed after routing
     - 22,439, 6,602 (2,492.7 um2)
     - setup +55.2 ps, hold +7.7 ps
   * - 800 ps
     - tile offset 19.7 ps SS (limit 20) and 12.4 ps FF, spine registers within 17.3 ps SS and
       14.3 ps FF (limit 15)
     - 22,532, 6,123 (2,486.1 um2)
     - setup +1.6 ps (flit inputs of spine 7 at SS), hold +6.4 ps

Around release 1.6's tiles the strips had 3,999 and 4,762 hold cells. A first run of the grade's
strip, on the tile views from before the tiles' hold pass, missed one clock target: tile 6 at
-21.7 ps from the strip's mean at SS, with no balance buffer of its own. The run on the final
views met every target.

Release runs
------------

The first release runs of both tiles, started at 14:49 beside both strips' layouts and a
recording run, ended their routing check in a time-out (``openroad had not finished after 30
minutes``) at a load of about 31 on 15 cores, and were stopped. Both were made again from 15:36
on commit be11984 with ``SIGNOFF_THREADS=5``, beside the recording runs of the strips and the
own checks; their record checks compared with release 1.6's recorded figures::

   make signoff-tile-eco-run SIGNOFF_ARGS=--release     (from 15:36 on commit be11984, 86 minutes)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  frozen       4 of 4 items passed, 239 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  electrical   13 of 13 items passed, 925 s
   PASS  parasitics   3 of 3 items passed, 933 s
   PASS  corners      11 of 11 items passed, 934 s
   PASS  slack        39 of 39 items passed, 936 s
   PASS  equiv        5 of 5 items passed, 1496 s
   PASS  crossings    6 of 6 items passed, 1596 s
   PASS  exceptions   3 of 3 items passed, 1956 s
   PASS  constrained  19 of 19 items passed, 1957 s
   PASS  clocks       16 of 16 items passed, 1957 s
   PASS  sdc          21 of 21 items passed, 1958 s
   PASS  routing      6 of 6 items passed, 2363 s
   PASS  bench        16 of 16 items passed, 2370 s
   PASS  coverage     3 of 3 items passed, 3075 s
   PASS  rtl          6 of 6 items passed, 3525 s
   PASS  drc          3 of 3 items passed, 4147 s
   PASS  power        4 of 4 items passed, 4529 s
   PASS  ir           2 of 2 items passed, 4682 s
   PASS  gatesim      24 of 24 items passed, 4735 s
   PASS  mutants      3 of 3 items passed, 5143 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   make signoff-tile-1250-run SIGNOFF_ARGS=--release    (from 15:36 on commit be11984, 119 minutes)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  frozen       4 of 4 items passed, 239 s
   PASS  lvs          7 of 7 items passed, 329 s
   PASS  crossings    6 of 6 items passed, 431 s
   PASS  grid         7 of 7 items passed, 531 s
   PASS  electrical   13 of 13 items passed, 785 s
   PASS  parasitics   3 of 3 items passed, 794 s
   PASS  corners      11 of 11 items passed, 794 s
   PASS  slack        39 of 39 items passed, 796 s
   PASS  routing      6 of 6 items passed, 2741 s
   PASS  exceptions   3 of 3 items passed, 2997 s
   PASS  clocks       16 of 16 items passed, 2998 s
   PASS  constrained  19 of 19 items passed, 2998 s
   PASS  sdc          21 of 21 items passed, 2999 s
   PASS  bench        16 of 16 items passed, 3016 s
   PASS  equiv        5 of 5 items passed, 3376 s
   PASS  coverage     3 of 3 items passed, 3479 s
   PASS  rtl          6 of 6 items passed, 3628 s
   PASS  power        4 of 4 items passed, 3934 s
   PASS  ir           2 of 2 items passed, 4022 s
   PASS  drc          3 of 3 items passed, 4047 s
   PASS  gatesim      24 of 24 items passed, 4875 s
   PASS  mutants      3 of 3 items passed, 5280 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   ERROR faults       3 of 4 items passed, 1858 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lrf_tile_1250 (not signed off): 29 passed; failed: faults; not applicable: macros, antenna, rebuilt, levels

The grade's faults check failed on one planted fault: ``acknowledge_kept_in_fabric_reset``
patched the locked node's reset branch, whose lines revision 5's patch rewrites, so its copy's
``make eco-sources`` stopped (``1 out of 3 hunks FAILED``), which the check counts as no catch.
Commit db090b1 plants the same fault as a second part of ``eco/rtl_rev5.patch``. Applied to a
copy of the project, ``make eco-sources`` then gives the faulted node, and the grade's bench
built with Verilator on it fails its ``ring_reset`` run at 800 ps::

   BENCH FAIL 30184000 reads under a fabric reset: error responses up to ring cycle 8, normal ones from 8

The grade's release run was not made again in this release, and the grade's strip release run,
started once the tile's had ended, was stopped, since its levels check needs a tile that passed.

Both tiles' mutant runs left mutant 2 of the draw over all modules (``T2`` of the proofs) and
111 of the control draw alive, with 107 of the control draw set aside by rule and redrawn, and
reported 29 of 30 and 19 of 20 caught. Lines were 99.2% (release 1.2's clock) and 99.4%
(grade), branches 99.0%; the ring node's lines 216, 228 and 253 of the patched file are not
taken.

The strips' figures were recorded first (``--only size,routing,slack,sdc,constrained,exceptions
--record``, then ``--only placement --record``), since their cell area rose by 7% with the new
hold cells and the strip at release 1.2's clock lost 25 ps of setup against release 1.6's
record. Their power figures stay release 1.6's.

The strip at release 1.2's clock followed its tile's release run at once (``SIGNOFF_THREADS=6``), with its record check against the figures recorded above::

   make signoff-strip-eco-run SIGNOFF_ARGS=--release    (from 17:02 on commit be11984, 77 minutes)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 72 s
   PASS  slack        45 of 45 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 76 s
   PASS  crossings    7 of 7 items passed, 77 s
   PASS  corners      11 of 11 items passed, 88 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  frozen       4 of 4 items passed, 97 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  rtl          6 of 6 items passed, 376 s
   PASS  clocks       16 of 16 items passed, 459 s
   PASS  exceptions   3 of 3 items passed, 459 s
   PASS  constrained  19 of 19 items passed, 460 s
   PASS  grid         7 of 7 items passed, 485 s
   PASS  sdc          21 of 21 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 726 s
   PASS  power        4 of 4 items passed, 883 s
   PASS  macros       7 of 7 items passed, 1044 s
   PASS  bench        16 of 16 items passed, 1225 s
   PASS  coverage     3 of 3 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 1800 s
   PASS  routing      6 of 6 items passed, 1815 s
   PASS  gatesim      24 of 24 items passed, 2054 s
   PASS  mutants      3 of 3 items passed, 3518 s
   PASS  drc          3 of 3 items passed, 4641 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lrf_strip_eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup +55.2 ps, hold +7.7 ps, 281.70 mW with each tile at its own run's 32.01 mW, drop 1.49% on ``VDD`` and 1.55% on ``VSS``; the mutant run left 11, 101 and 104 alive (``S10``, ``S101`` and ``S104`` of the proofs of revision 4, in modules that revision 5 leaves unchanged) and reported 29 of 30 and 18 of 20 caught.


Own checks
----------

Own checks, from ``make own-run`` on copies of these layouts (``make own-inputs``), beside the
release runs::

   release 1.2's clock                    1.25 GHz grade
   PASS  cell-mix (3 s)                   FAIL  cell-mix (3 s)
   PASS  xcheck (11 s)                    PASS  xcheck (11 s)
   PASS  clock-skew (68 s)                PASS  clock-skew (73 s)
   PASS  flat-timing (94 s)               PASS  flat-timing (93 s)
   PASS  scan-shift (592 s)               PASS  scan-shift (613 s)
   PASS  ir-map (818 s)                   PASS  ir-map (859 s)

Flat timing at release 1.2's clock: setup +36.5 ps at SS, hold +7.2 ps at FF; at the grade's,
+6.6 ps and +7.1 ps. Clock skew at SS: tile 20.4 ps and strip with its tiles 56.1 ps at release
1.2's clock, 20.9 and 62.6 ps in the grade. Cell mix: 55.7% of the rows and 1.3% SLVT at release
1.2's clock, 56.04% (7,281.7 of 12,994.6 um2) and 2.2% in the grade. Each tile's own drop map at
1.25 times the virus power: 4.17 mV on ``VSS`` at release 1.2's clock (3.33 mV at the power,
against 4.20 mV), 2.79 mV in the grade.

``make ring-hold-check`` on revision 5 passed its four runs (ring_reset and resets at 888.8 and
800 ps, 16.9 to 28.0 s each), and the project's tests passed (195 in 320 s).

The window power check started at about 15:20 at both clocks (``make own-run OWN_CHECKS=window-power`` at three threads, under ``nice``), simulated the workload and the virus on the netlists and cut the workload into 19 start ranges. When this release was made it had timed 11 rounds of power at release 1.2's clock and 9 in the grade, and it has no verdict. The drop per instance in the strip at release 1.2's clock, on the voltage files of the strip's release run, passed (20 s): 17.69 mV (2.53%) on ``VSS`` of tile 4 against 21 mV. In the grade it was not run, since the grade's strip had no release run.
