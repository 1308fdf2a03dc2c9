Tile synthesis: the map checksum
================================

The first synthesis of the integrated tile at ``DESKEW_DEPTH`` 3 missed the clock by 106 ps
by the estimate of the layout. The latest path ran from a receive map register through the
CRC-8 of ``lrf_sched`` to its checksum register.

::

   Path from u_regs.rx_map[15]$_DFFE_PP_/QN to u_rx_sched.checksum[3]$_DFF_P_/D:
   starts at 15.524, arrives at 924.669, is needed at 833.308, slack -91.362

The CRC is written as a loop over the 154 map bits, one bit a step, and synthesis kept the
chain of 28 XOR gates that the loop spells. Synthesis now rebuilds XOR networks as trees, which
leaves about seven levels on each checksum bit.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - area (um2)
     - clock by estimate
   * - XOR networks as written
     - 44,617
     - 10,612
     - 6,549.6
     - missed by 106 ps
   * - XOR networks rebuilt as trees
     - 43,862
     - 10,620
     - 6,403.1
     - met with 4 ps to spare

The latest path then moved to the merger's schedule window, and after placement to the
receive schedule decoder (``lrf_sched`` stage 2, map to mode to schedule table), which is
the tile's worst path at placement.
