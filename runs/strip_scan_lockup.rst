Strip scan output lockup latches
================================

Flat timing of the strip with its eight routed tiles missed setup at the strip's own scan
outputs, in both modes at SS, while the tile and the strip each passed their sign-off timing::

   scan_out[8] (output)                 1177.49 1178.12   -0.63 (VIOLATED)
   scan_out[9] (output)                 1177.49 1177.65   -0.16 (VIOLATED)

Both paths start at the lockup latches ``scan_lockup_8_out`` and ``scan_lockup_9_out``, which
the scan stitching places beside the last flip-flop of chains 8 and 9, at the east end of the
south band. A latch opens on the falling edge, so the output budget of half a period less
240 ps assumes that its falling edge comes at the mean rising arrival of the registers. The
latches hung on a leaf of their own below the branch to the spine registers at tile 7, 19
buffers deep. That branch was balanced on the rising edge, which reached the latches at
509.2 to 580.2 ps, within 7 ps of the strip's mean. The falling edge through the same
buffers came 37 ps later at SS, at 987.3 to 1061.7 ps, which is 542.9 to 617.3 ps after the edge at the port.
Against a reference register at 506.3 ps early, with 13.8 ps of common path credited, that
left no margin. The latches' position was not the cause, since their rising edge came at the mean.

After the tree is built, each scan output latch now climbs its branch to the first net whose
falling edge comes at or before the registers' mean rising arrival at the slow corner, and a
clock buffer left without loads is removed. In the trial both latches moved up one level,
from their leaf to the branch's last buffer, whose leaf buffer was then removed::

   [INFO FLW-0914] Scan output latch scan_lockup_8_out: fall 616.4 ps, now 585.7 ps, 1 levels up, mean rise 592.1 ps.
   [INFO FLW-0914] Scan output latch scan_lockup_9_out: fall 618.1 ps, now 585.9 ps, 1 levels up, mean rise 592.1 ps.

The repair after the tree had resized about 5,900 cells for these two paths alone in both
builds. It left them at -6.9 ps on placement estimates before the change and met them at
+14.8 ps after it. The strip was rebuilt from synthesis on the routed tile views of commit
48b984b, then timed flat and by the sign-off's timing and clock groups. A second build from the
clock tree stage gave the same routed DEF and netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flat setup, ``scan_out[8]`` and ``[9]``, func and shift at SS (ps)
     - -0.6, -0.2
     - +28.2, +26.6
   * - latches' late falling clock, flat at SS (ps)
     - 617.3
     - 581.0
   * - flat setup, worst, func and shift at SS (ps)
     - -0.6, -0.6
     - +20.4, +21.5
   * - flat hold, worst, at SS and FF (ps)
     - +21.5, +4.8
     - +21.5, -1.3
   * - hold into the latches, flat at SS and FF (ps)
     - +60.4, +25.1
     - +86.9, +39.8
   * - sign-off setup and hold of the strip (ps)
     - +68.2, +6.3
     - +82.0, +4.6
   * - ``clk`` skew across the strip with its tiles, FF (ps)
     - 31.2
     - 35.9
   * - strip cells, hold cells, area (um2)
     - 19,365, 3,371, 2,229.0
     - 18,973, 3,285, 2,198.0

The worst flat setup paths are now inside the tiles (``u_tx_sched.sched_table[13]``) and, in
shift, tile 7's scan output ``scan_out[1]``. Their latches are the tile's own and have the same
falling edge, which the tile's flow does not move.

Flat hold at FF failed on two mesh outputs in both modes, ``flit_rx_data[755]`` at -1.3 ps and
``flit_rx_data[637]`` at -0.8 ps, against +40.1 ps in the strip's sign-off. The flat run takes
as its reference the register nearest the mean of all 80,855 registers on ``clk``, and that choice turns
on fractions of a picosecond. Before the change it was a register of tile 3, whose clock shares
seven buffers with the launching register ``u_spine_5.mesh_rx_data[115]`` (19.8 ps of common
path credited). After it, the choice fell on ``u_tile_0/u_btu.group[5].monitor[16].hold_off[0]``,
at the other half of the tree (1.9 ps credited). With the reference set by hand, the two builds compare as
follows.

.. list-table::
   :header-rows: 1

   * - reference register for the mesh and bond outputs, flat hold at FF
     - before (ps)
     - after (ps)
   * - ``u_tile_0/u_btu.group[5].monitor[16].hold_off[0]``
     - +0.3
     - -1.3
   * - ``u_tile_3/u_tx_group_3.select[34]``
     - +17.2
     - +17.1
   * - ``u_spine_3.mesh_rx_data[119]``, the strip sign-off's reference
     - +18.1
     - +17.0

The strip's output hold against a reference at the other half of the tree was therefore near
zero before the change as well, and the repair, which pads against the strip's own reference,
does not see it. That miss is left open.

Not checked on the trial: the strip's whole sign-off (routing, DRC, LVS, power grid and drop),
the scan shift simulation, equivalence of the routed netlist, and the tile, which was not
rebuilt. The power grid of the strip was as in commit 48b984b.
