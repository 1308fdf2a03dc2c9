1.25 GHz grade: first layouts, tile grid and strip port hold
============================================================

The grade takes revision 2's patched sources, synthesized for 800 ps by the same script, into
release 1.2's tile outline and pins and the strip's outline, tile positions, ports and bumps,
each level in a flow variant of its own (``1250``). All runs below used eight threads.

First layouts
-------------

Synthesis for 800 ps gave 41,020 cells, 9,928 of them registers (6,023.8 um2), against 40,976
at 888.8 ps, and its estimate met the period by 1 ps. The placed tile, with ideal clocks and
before any timing repair, read -174.1 ps at SS, on fan-out trees from ``u_tx_dist.state`` into
the bond registers of transmit group 7 that repair had not yet buffered; release 1.1's placed
tile read -122.5 ps at 888.8 ps the same way. The routed tile came out as below, and a sign-off
run of its slack, clock, electrical, power and drop checks passed all of them::

   PASS  electrical   13 of 13 items passed, 430 s
   PASS  slack        39 of 39 items passed, 431 s
   PASS  ir           2 of 2 items passed, 1368 s
   PASS  clocks       16 of 16 items passed, 1369 s
   figures: power_mw=36.082 period_ns=0.8 setup_slack_ns=0.028638 hold_slack_ns=0.003153

The virus power per tile rose from 31.8 mW in release 1.2 to 36.1 mW (13%), and the sign-off
drop from 0.421% to 0.475% (3.33 mV). The tile drop map on the same layout, fed by the virus
activity of both levels' netlists at 800 ps, read::

   u_tile_0 VSS worst drop 3.40 mV (0.486%) at u_rx_group_6.bond_q\[10\]$_DFF_P_ (197.9, 57.2) um,
   mean 0.60 mV, 1.25 times the power 4.25 mV (0.608%), limit 4.20 mV (0.6%)

The check printed PASS there, because it compared the drop at the virus power with the
tile's share. It now compares the drop at 1.25 times the power (commit 22b5c79), and this
layout fails it.

The first strip around that tile met setup by 21.8 ps in sign-off but missed hold at FF::

   FAIL  slack        43 of 45 items passed, 100 s
         fail hold/func/FF: -0.001459 ns (at least 0), flit_tx_data[872] to u_spine_6.tile_tx_data[104]$_DFF_P_/D;
         74 of 7177 endpoints miss, by 0.03636 ns in all

Its last port hold round had seen every flit input at 5 ps or more. At FF sign-off counts the
port delays from ``scan_lockup_9_out``, the lockup latch nearest the mean there, while the
round compares edge-triggered registers only. The grade's strip therefore buffers every port
under 10 ps of hold (``PORT_HOLD_MARGIN``), which leaves release 1.2's flow as it is.

Hot spots of the tile
---------------------

The drop map of the first tile showed two broad zones, west of x = 57 um and east of
x = 165 um, at about twice the drop of the middle, in every band. Between those x values the
M5 pairs stand 2.7 um apart, over the flit ports, and outside them 5.4 um apart. Two grids were
laid out from the same netlist and judged on their own virus activity:

* A: M5 pairs halfway between the others west and east of the flit ports as well, so that M5
  stands 2.7 um apart over the whole tile;
* B: as A, with an M6 pair more over the north rows, above the last pair of the north band,
  where the bond registers toggle every beat.

.. list-table::
   :header-rows: 1

   * - hot spot (tile 0)
     - rail
     - first layout (mV)
     - A (mV)
     - B (mV)
   * - north rows, bond registers of receive group 6, x 198 um
     - VSS
     - 3.40
     - 1.41
     - 1.06
   * - north rows, bond registers of transmit group 7, x 209 um
     - VDD
     - 2.97
     - 1.15
     - 0.96
   * - middle band, slew buffers at x 42, y 18 um
     - VSS
     - 3.39
     - 1.64
     - 1.48
   * - middle band, group 3 deserializer and clock leaf at x 204, y 18 um
     - VSS
     - 3.31
     - 1.22
     - 1.33
   * - middle band, clock leaf at x 210, y 18 um
     - VDD
     - 3.01
     - 1.16
     - 1.22
   * - worst of the tile
     - 
     - 3.40
     - 2.17
     - 2.19

Each figure is the largest drop within 5 um in x and 1.5 um in y of the spot, at the virus
power. After A the worst point lies in the south rows at x 146 um, among the flit output
buffers and a clock leaf, where M5 was already dense, at 2.71 mV for 1.25 times the power
against 4.20 mV. B lowered the north rows by 0.2 to 0.35 mV more but not the tile's worst, and
its pair would take M6 tracks from the buses, so grid A is the grade's (commit 9896822).
