Strip grid where the tiles draw their current
=============================================

With each tile counted at the 34.33 mW of its own run over the virus's full traffic, the strip
of commit 48b984b dropped more than its share of 1.8%. The run was
``signoff run signoff/lrf_strip.toml --only power,ir`` on the routed levels of that commit::

   PASS  power        4 of 4 items passed, 622 s
           note: each lrf_tile counts with the 34.33 mW of its own run
   FAIL  ir           0 of 2 items passed, 1403 s
           fail drop/VDD: 2.1043 % (at most 1.8), 14.7 mV at u_tile_3 (854.856, 43.341)
           fail drop/VSS: 2.1656 % (at most 1.8), 15.2 mV at u_tile_4 (1095.1, 42.957)
   figures: power_mw=298.88

Where the drop forms
--------------------

The analysis takes each tile's current at its M6 supply pins, at the middle of the tile. The
largest currents of the run's current file lie there: 5.3 mA along the tile's 0.288 um M6 pins
into the nearest M7 straps (x = 134.136 um for tile 0), and 5 to 6 mA along the M8 straps
beside it. The hot spot is therefore not under a
pad but at each tile's middle, where 49 mA a rail leave the tile's pins through the
V6 vias onto M7, climb to M8 and spread east and west to the M9 straps of the nearest pads.
The worst tiles, 3 and 4, have their middles farthest from a pad column of each rail (18 to
31 um).

The cause was placed by a static analysis of the floorplan's grid outside the sign-off, with
the strip's cells at their power from the sign-off's power table, the tiles at 34.33 mW and
the feed points of ``power.sources``. It read 2.11% on ``VDD`` on the routed strip, against
the sign-off's 2.10%. Halving one layer's resistance at a time gave the share of each:

.. list-table::
   :header-rows: 1

   * - resistance halved
     - ``VDD`` drop
   * - none
     - 2.11%
   * - M8 (east-west, power only)
     - 1.66%
   * - tiles' M6 pins
     - 1.64%
   * - V6 (M6 to M7)
     - 1.99%
   * - M7
     - 2.03%
   * - M9
     - 2.02%
   * - V7 or V8
     - 2.07% to 2.08%

M8 carries the spread away from the tiles' middles, and M7 with its V6 vias carries the
current off the pins. The tiles' pins belong to the tile, whose M6 tracks the flit buses need,
and were left as they are.

Fix
---

M8 takes no signal, and its long straps need 1 um between them by the kit's rules, so the
2 um pairs went from a pitch of 6.4 to 6.0 um. Over the tiles, where the strip routes no
signal above M6, M7 straps of 0.6 um stand every 0.675 um in turns of ``VDD`` and ``VSS``,
twice as many as before, each with its V6 vias onto the tile's pins. Outside the tiles every
other pair is cut away after the grid is built, with the vias that stood on it, since the
south band's clock climbs to M7 there (about 420 of the strip's 1,350 M7 segments lay in the
south band, and none over a tile). Moving the M8 pairs by 3 um balanced the two rails.

.. list-table::
   :header-rows: 1

   * - grid (floorplan, tiles at 34.33 mW)
     - ``VDD``
     - ``VSS``
   * - as handed over
     - 2.07%
     - 2.15%
   * - M7 every 0.675 um everywhere
     - 1.55%
     - 1.83%
   * - and M8 pairs at 6.0 um
     - 1.49%
     - 1.72%
   * - M7 straps of 0.6 um
     - 1.49%
     - 1.67%
   * - M7 lined up with the tiles' middles
     - 1.53%
     - 1.70%
   * - dense M7 over the tiles only, 0.6 um
     - 1.51%
     - 1.70%
   * - and M8 pairs moved by 3 um (built)
     - 1.56%
     - 1.64%

The floorplan trials leave out the strip's own cells, which added 0.03 points on the routed
strip. A grid of its own over each tile, with its straps in the gaps of the strip's, drew the
straps but no V6 vias under them, and was given up. M9 pairs at 6.0 um did not help.

Cost
----

M7 over the tiles is now 89% power, and the strip routes nothing there. In the south band and
the channels M7 keeps the 2.7 um pattern of before, with 1.5 um free between pairs.

Result
------

The strip built with this grid on commit 7e43a99, on the tile's views of 48b984b, routed with
no overflow and no router marker, and its whole run
(``signoff run signoff/lrf_strip.toml -j 8 --record``) read::

   PASS  power        4 of 4 items passed, 1208 s
           note: each lrf_tile counts with the 34.33 mW of its own run
   PASS  ir           2 of 2 items passed, 1859 s
   PASS  drc          3 of 3 items passed, 5357 s
   figures: power_mw=299.22 setup_slack_ns=0.082702 hold_slack_ns=0.001613

.. list-table::
   :header-rows: 1

   * - figure
     - before (48b984b)
     - after (7e43a99)
   * - ``VDD`` drop at the virus power
     - 2.10% (14.7 mV)
     - 1.60% (11.2 mV)
   * - ``VSS`` drop at the virus power
     - 2.17% (15.2 mV)
     - 1.65% (11.6 mV)
   * - worst instance, strip and tile, 1.25 times the virus power
     - 22.51 mV (tile 4, ``VSS``)
     - 18.03 mV (tile 4, ``VSS``)
   * - setup and hold
     - +68.2 and +6.3 ps
     - +82.7 and +1.6 ps
   * - routed cells of the strip's own
     - 19,365
     - 19,821

The worst instance figures come from the project's own drop map per tile, with the tile's own
map under tile 0's activity used for every tile; the figure before was read on the voltage
files of the ``--only power,ir`` run above. The strip's cells rose with the south band's hold
repair, and its hold margin is thinner. DRC, LVS and the router checks pass as before.
