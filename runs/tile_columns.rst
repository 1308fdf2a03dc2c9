Tile placement: group columns
=============================

Each data group was meant to lie in a column under its bond pins. With the bond pins in column
order and nothing else, the placed tile met setup with 32.7 ps to spare, but the groups did not
form columns. The registers of each unit, by their names, lay as follows (x in um, medians).

.. list-table::
   :header-rows: 1

   * - unit
     - column
     - x of its registers
   * - transmit group 0
     - 1.1 to 28.5
     - 13.9
   * - transmit group 4
     - 126.2 to 153.7
     - 81.6
   * - transmit group 7
     - 208.6 to 236.1
     - 59.2
   * - receive group 0
     - 1.1 to 28.5
     - 195.9
   * - receive group 7
     - 208.6 to 236.1
     - 183.0
   * - distributor
     - middle
     - 37.3
   * - merger
     - middle
     - 195.8

The deal bus of the distributor reaches every transmit group and the merger reads every
deskew FIFO, so the placer gathers the transmit groups round the distributor in the west half
and the receive groups round the merger in the east half.

A second run held each group's registers in a region over its column. Global placement
stopped at once::

   [ERROR GPL-0303] Region top-level has no free row area for its instances.

The placer keeps every cell outside a group out of the groups' regions, and the gates of the
netlist carry no unit name, so whole columns can't be regions. A third run held only the port
registers: the 308 bond registers in the top four rows of their column and the 263 flit
registers in the bottom eight rows under the flit pins. It met setup with 36.1 ps to spare,
against 32.7 without, and keeps the wrapper cells in column order at their pins. The tile
stays so. The rest of its logic is placed freely.

The transmit groups' bond registers of the east columns and the receive groups' of the west
columns now reach their logic across the tile. A trial global route of the handed-over tile
(M2 to M6, adjustment 0.25) shows that the tile routes all the same:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 20.1%
   * - M3
     - 30.7%
   * - M4
     - 40.7%
   * - M5
     - 23.0%
   * - M6
     - 38.1%
   * - all
     - 30.3%, with one edge over by one track at the end

The clock tree and hold repair come after this trial and will add to M4 to M6.
