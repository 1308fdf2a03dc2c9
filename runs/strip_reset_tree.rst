Strip placement: the fabric reset tree
======================================

The strip's fabric reset runs from the synchronizer through a stage register and two levels of
branches to each tile's spine reset. The first placement missed setup by 86.3 ps on the branch
that serves tiles 4 to 7.

::

   Startpoint: reset_stage$_DFF_P_
   Endpoint: reset_branch[1]$_DFF_P_
   ...
                             910.5   data arrival time
                             -86.3   slack (VIOLATED)

The stage sat at the west end beside the synchronizer, and the placer pulled the branch among
its loads in the east half, so that its input wire crossed half the strip through 20 buffers. Holding each register of the
tree in a small region of the south band (the stage at the west end, each branch halfway to its
farthest tile, each spine reset under its tile) cleared the tree, but the asynchronous
``rst_n`` then missed its 2 ns bound to tile 7 by 108 ps, from the port at the west end.

The reset ports moved to the middle of the south edge beside the clocks. With the stage still
at the west end, the stage to branch wire missed by 192.6 ps. With the stage held at the reset's
entry, each branch is at most 930 um from the stage and from its farthest tile.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ps)
     - worst path
   * - placer alone, resets at the west end
     - -86.3
     - ``reset_stage`` to ``reset_branch[1]``
   * - tree held, stage at the west end
     - -108.0
     - ``rst_n`` to ``u_tile_7/rst_n`` (2 ns bound)
   * - resets at the middle, stage at the west end
     - -192.6
     - ``reset_stage`` to ``reset_branch[1]``
   * - resets at the middle, stage at the entry
     - +12.3
     - ``scan_out[8]``, after the fix below

The ring reset synchronizer then sat at the middle beside ``ring_rst_n``, while the ring root
and sequencer stayed at the west end, and chain 9's lockup latch followed it there. Its
registers are now held at the west end with the root.

The constraints' bound on the change of clock in chain 9 applies only once the lockup latch
exists, and the flow carried the constraints as read at the floorplan, before stitching. The
latch to flip-flop path was then timed between the unrelated clocks at 0.8 ps apart (-227.9
ps). The flow now reads the constraints again before repair and detailed placement.

A last run moved the scan port buffers from the first and last flip-flop of each chain to the
ports, which took chain 8's input from -5.9 to +19.8 ps.
