Flat hold across the hierarchy: the two trees into each tile, and the port reference
===================================================================================

Flat timing of the strip with its eight routed tiles (``make flat-timing``, both netlists linked,
each tile's parasitics under its instance path) met setup but missed hold at FF on the layouts
of commit 5c3d1eb, whose tile is that of commit 48b984b and whose strip is that of 7e43a99:

.. list-table::
   :header-rows: 1

   * - mode at FF
     - worst hold (ps)
     - total (ps)
     - where
   * - func
     - -0.85
     - -1.3
     - ``flit_rx_data[244]`` and ``[238]``, outputs of spine 1
   * - shift
     - -2.7
     - -18.7
     - ``u_tile_6/u_ring_node.acc_write`` from ``take_write``, ``ring_clk`` into ``clk``, in tiles 6,
       3 and 1

The two misses had different causes.

Paths from ``ring_clk`` into ``clk`` inside a tile
--------------------------------------------------

In shift both clocks come from the tester and are timed together. The tile's constraints give
both clock ports the same arrival, so a path from a ``ring_clk`` register (about 35 ps down the
tile's own tree at FF) into a ``clk`` register (99 to 118 ps down) was padded against that
difference and the 8 ps hold uncertainty. In the strip the two clocks reach each tile through
trees of their own, about 250 ps deep at FF, that share no cell, so the 5% derates part them.
At FF the flat run read these arrivals at the tiles' pins (early:late, ps):

.. list-table::
   :header-rows: 1

   * - tile
     - ``clk``
     - ``ring_clk``
     - late ``clk`` less early ``ring_clk``
   * - 0
     - 230.5:261.3
     - 249.4:282.8
     - 11.9
   * - 1
     - 234.1:265.2
     - 241.9:274.3
     - 23.3
   * - 3
     - 233.7:265.3
     - 241.8:274.3
     - 23.5
   * - 6
     - 238.9:270.9
     - 245.2:278.2
     - 25.7
   * - 7
     - 236.6:268.1
     - 245.8:278.8
     - 22.3

Flat, these paths missed in tiles 6, 3 and 1, the three with the widest gaps.
The fix is the tile's: in its shift constraints, hold from ``ring_clk`` into ``clk`` takes 38 ps of
uncertainty, the 8 ps of every path and 30 ps for the strip's two trees (commit fd95b8e). The other
way, ``clk`` launches about 70 ps after ``ring_clk`` inside the tile, which covers the gap of up to
57 ps that the flat run read in that direction, and flat hold into ``ring_clk`` registers was
+10.5 ps or more. The rebuilt
tile has 30 more hold cells (3,487), 47,260 cells in all. Its flow reads hold at FF of +2.7 ps,
and its release run on commit 16d4978 +0.7 ps (+3.1 ps on the earlier tile), with setup at SS
+60.0 ps (+47.7 ps).

The strip's port reference
--------------------------

The strip's port budgets count from the register of its own nearest the mean clock arrival. The
constraints pick that register when they are read after the clock tree, on estimated parasitics,
and the routed database keeps the choice: ``u_spine_4.tile_tx_data[122]``. By detailed routing it
was no longer near the mean. On the rebuilt tile's views, without a change to the strip's flow,
the strip's route stage read the worst output hold at +23.8 ps against that register, while flat
timing, against ``u_spine_0.tile_tx_data[95]`` at the mean, missed by 1.1 ps at
``u_spine_6.tile_tx_valid[1]`` from the input ``flit_tx_valid[13]`` in both modes.

After the last clock balance on the routed strip, a scripted stage now judges the hold of every
data port against both registers, the constraints' and the one nearest the mean on the extracted
parasitics at both corners (commit 16d4978). The second is taken as the constraints' shifted by
the difference of the two registers' early arrivals (inputs) or late arrivals (outputs), the worse
over the corners. A port under 5 ps gets a ``BUFx2`` beside its port buffer, and the change is
routed and extracted before the next round:

.. list-table::
   :header-rows: 1

   * - round
     - ports under 5 ps
   * - 0
     - 131, mostly ``flit_tx_data`` inputs of tiles 6 and 7, worst -4.32 ps at ``flit_tx_data[775]``
   * - 1
     - 5
   * - 2
     - 0; worst after padding +5.05 ps

The shift by arrival keeps the common clock path credit of the constraints' register, so it is
not exact. Flat timing, whose own register is chosen among the strip's registers at each corner,
is the check.

Result
------

Flat timing (``make own-checks``) on the layouts of commit 16d4978, the rebuilt tile and strip,
which are those of both levels' release runs:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - +1.8 (``scan_out[1]``, the tiles' own scan-output latch)
     - +21.5
   * - func FF
     - +68.0
     - +2.2 (``flit_rx_data[646]``)
   * - shift SS
     - +2.0
     - +21.5
   * - shift FF
     - +68.1
     - +2.2

The strip's release run on commit 16d4978 read setup +63.0 ps at SS and hold +2.0 ps at FF
(+82.7 and +1.6 ps on the layout of 7e43a99). The strip has 19,659 cells of its own (19,556 on the same tile's views before the padding stage).
Flat setup at SS came down from +4.2 to +1.8 ps on the tiles' scan outputs, where the strip was
rebuilt on new views. The sign-off figures of both levels on these layouts are in the run table.
