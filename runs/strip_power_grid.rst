Strip power grid: static drop from the bumps
============================================

The strip's share of the static drop is 1.8% of 0.7 V at the virus power. The sign-off's
analysis feeds each rail only at points on the M9 straps under its pads, takes the strip's own
cells at the power of the virus run on the final netlist (11.7 mW) and each tile at the
23.4 mW of its own run, 198.9 mW in all. The trial runs below gave the tiles that figure
explicitly, because the tile's own run was being rebuilt at the time and a run without it
counts the tiles at nothing.

The first routed strip carried the grid as floorplanned: M9 pairs of 1.6 um under the bump
columns only, M8 straps of 1.6 um and M7 straps every 10.8 um a net, fed at five points along
each pad's strap::

   FAIL  ir           0 of 2 items passed, 426 s
           fail drop/VDD: 3.3466 % (at most 1.8), 23.4 mV at u_tile_3 (854.856, 43.341)
           fail drop/VSS: 3.3923 % (at most 1.8), 23.7 mV at u_tile_6 (1575.58, 42.957)

The strip's own cells saw at most 11 mV. The worst points lay on the tiles' pins some 20 um
from the nearest pad of their rail, and the largest currents in the grid, 6 to 7 mA, ran along
the M9 strap out of each pad towards the middle of the strip. A south-row pad feeds the north
half of its column along M9 alone, and a 1.6 um strap at 0.4 ohm a square is 0.25 ohm/um.

The straps under the pads were widened first, then M9 pairs were added midway between the
columns, which no pad feeds but which join the M8 straps along the whole height, and M7 was
made denser over the tiles' pins. M8 cannot go past 2 um. The denser M7 brings a via stack
from M2 every 1.35 um along the rails of the bands, and global routing used 6.6% of the
tracks on M2 to M7 with two overflowing edges, and detailed routing ended without a marker.

.. list-table::
   :header-rows: 1

   * - grid
     - feed points a rail
     - ``VDD`` drop
     - ``VSS`` drop
   * - M9 pairs of 1.6 um every 50 um, M8 of 1.6 um, M7 every 10.8 um a net
     - 195
     - 3.35% (23.4 mV)
     - 3.39% (23.7 mV)
   * - M9 of 8 um, M8 of 2.0 um
     - 585
     - 2.68% (18.8 mV)
     - 2.74% (19.1 mV)
   * - M9 pairs every 25 um, M7 every 5.4 um a net
     - 585
     - 1.89% (13.2 mV)
     - 1.95% (13.7 mV)
   * - M9 of 9.5 um, M7 every 2.7 um a net
     - 585
     - 1.46% (10.2 mV)
     - 1.45% (10.2 mV)
   * - M9 of 2 um in turns every 3.125 um, three straps a pad (handed over)
     - 585
     - 1.43% (10.0 mV)
     - 1.47% (10.3 mV)

A first sign-off DRC run of the wide grid showed two rules that stock blocks do not break, on
every window of the south band::

   'M9.W.5' polygon: (617,3.08;617,65.08;622.5,65.08;622.5,3.08)
   'V6.S.1-2-3' edge-pair: (624.929,5.924;624.929,5.956)|(624.895,5.956;624.895,5.924)

M9 may be no wider than 2 um, and the via stacks from the M2 rails up to M7 kept the default
cut pitch on V6, which stands 34 nm apart against the 45 nm that the deck asks. M9 is now 2 um
straps in turns of VSS and VDD every 3.125 um, 64% of the layer against 76% before, with a pair
centred on each bump column so that three straps of each rail lie under every pad, and the
stacks take a cut pitch of 0.34 by 0.08 um. A window clipped by hand from the new GDS and run
through the platform's deck showed neither rule. The analysis reports no current density check
on ASAP7, and none was made.
