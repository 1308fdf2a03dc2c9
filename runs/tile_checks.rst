Placed-level checks
===================

``make check-placed`` reads a placed level with the slow-corner libraries and its constraints and
fails on a constraint that matches nothing, an unconstrained endpoint or unclocked register, an
illegal placement, a supply pin off its net or a supply net whose shapes are not joined.

Its first run on the tile failed on the layout itself::

   FAIL unconnected supply pins: 50
   checks of 3_place.odb: 1 failed

The scan stitching creates 9 lockup latches and 16 port buffers after the power grid has
connected every cell, so their 50 supply pins were open. The stitching now connects its cells
to the supply, and the check then passed. On the strip the supply nets had no terminals until the
bump feed points became supply pins.

Each failure was also seen on a bad input, against the same placed tile.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - a delay on a port that does not exist
     - ``FAIL constraint matches nothing: [WARNING STA-0366] port 'bond_rx_spare' not found``
   * - the flit output delays removed
     - ``FAIL constraints leave gaps: Warning: There are 133 unconstrained endpoints.``
   * - a buffer moved onto a lockup latch
     - ``FAIL illegal placement: DPL-0033``
   * - the placed tile as built
     - ``checks of 3_place.odb: 0 failed``

The equivalence check failed, as it should, on a copy of the placed netlist with one ``AND2``
turned into an ``OR2`` (``NOT-EQUIVALENT``), and once on a netlist older than RTL that had
changed since synthesis. The equivalence target now refuses a netlist older than the RTL.
