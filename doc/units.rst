Yssingeaux-LRF units
====================

The tile and the strip are built from the units below, one module per file in
``rtl/``. Constants are in ``lrf_pkg``. Inside a tile every unit but the ring
node runs on ``clk`` (or a gated copy of it) and takes an active-high
synchronous reset ``rst`` from the tile's reset tree. Bit vectors that cover
all groups put group ``g`` at ``[W*g+W-1:W*g]`` for an element width ``W``,
the control group (group 8) last.

Tile
----

``lrf_sched``
~~~~~~~~~~~~~

Decodes one repair map. Two instances, one for the transmit map and one for
the receive map. Outputs are registered and follow a map change within two
cycles; maps change only while their direction is disabled.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``map``
     - in
     - 154
     - failed-bond mask
   * - ``mode``
     - out
     - 16
     - two bits a group: 0 down, 1 fallback, 2 healthy
   * - ``fv_on_ctrl``
     - out
     - 8
     - group's frame-valid lane is control lane ``g``; else lane 8 of the group
   * - ``ctrl_lanes``
     - out
     - 4
     - control lanes in use, ``min(8, 10 - c)``
   * - ``weight``
     - out
     - 5
     - ``W``, 0 to 16
   * - ``sched_table``
     - out
     - 48
     - entry ``i`` (0 to 15) at ``[3i+2:3i]``; entries ``>= W`` are 0
   * - ``checksum``
     - out
     - 8
     - CRC-8 of the map

``lrf_tx_dist``
~~~~~~~~~~~~~~~

Tile input register, the 12-flit queue, credits and ready, the transmit link
state machine and the dealing of flits to groups.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``flit_valid``, ``flit_data``
     - in
     - 2, 128
     - from the tile's ports (the input register is inside)
   * - ``flit_credit``, ``flit_ready``
     - out
     - 2, 1
     - to the tile's ports, registered
   * - ``tx_enable``, ``tx_bond_test``
     - in
     - 1, 1
     - from ``CTRL``
   * - ``weight``, ``sched_table``
     - in
     - 5, 48
     - transmit schedule
   * - ``room``
     - in
     - 16
     - free slots of each group buffer, two bits a group (0 to 2)
   * - ``deal0_valid``, ``deal0_group``, ``deal0_data``
     - out
     - 1, 3, 64
     - older flit dealt this cycle
   * - ``deal1_valid``, ``deal1_group``, ``deal1_data``
     - out
     - 1, 3, 64
     - younger flit dealt this cycle (may name the same group)
   * - ``tx_state``
     - out
     - 2
     - 0 down, 1 train, 2 run, 3 bond test (registered)
   * - ``train_count``
     - out
     - 5
     - training cycle ``t`` while in train
   * - ``tx_drop``
     - out
     - 1
     - a flit arrived in a cycle in which ready was low (pulse); the input
       register keeps ready beside each flit

``lrf_tx_group``
~~~~~~~~~~~~~~~~

Parameter ``CONTROL`` (0 for a data group, 1 for the control group). A data
group holds the two-flit buffer, the serializer, the gearbox and the shift
steering, and registers its 18 bonds. The control group registers its 10
bonds, steering the frame-valid lanes of the data groups onto them.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``group``
     - in
     - 3
     - this group's number (tied at the instance); unused for control
   * - ``deal0_*``, ``deal1_*``
     - in
     -
     - from the distributor (data only)
   * - ``mask``
     - in
     - 18 or 10
     - this group's failed bonds
   * - ``mode``, ``fv_on_ctrl``
     - in
     - 2, 1
     - this group's mode and frame-valid place (data only)
   * - ``ctrl_lanes``
     - in
     - 4
     - control only
   * - ``fv_in``
     - in
     - 8
     - control only: ``fv_next`` of the eight data groups
   * - ``tx_state``, ``train_count``, ``checksum``
     - in
     - 2, 5, 8
     - link state and the transmit map checksum
   * - ``prbs``
     - in
     - 18 or 10
     - the value each bond takes this edge when it carries the test pattern
   * - ``bond``
     - out
     - 18 or 10
     - bond register, to the tile's port
   * - ``room``
     - out
     - 2
     - free slots (data only)
   * - ``fv_next``
     - out
     - 1
     - the group's frame-valid lane as the bond register loads it at this edge, training pattern included, low in a group that is down (data only)

``lrf_rx_group``
~~~~~~~~~~~~~~~~

Parameter ``CONTROL``. A data group registers its bonds, steers them onto
lanes, aligns data and frame-valid, deserializes, and holds the deskew FIFO
of ``DESKEW_DEPTH`` flits. The control group registers its bonds and steers
them onto the eight frame-valid lanes, with the same pipeline depth as a data
group's lanes.

The steering selects are registered from ``mask`` in two stages, so they
follow a map change two cycles later. A data group's training takes its lanes
as live only from the second cycle after the receive state leaves disabled or
bond test, since the group's clock has been stopped and its bond registers and
selects still hold older samples until then. ``marked`` rises in the cycle after the
group has found both markers within the skew limits. ``train_error`` with
``marked`` low is an alignment failure and with ``marked`` high a checksum
failure. A flit that finds the deskew FIFO full is dropped and pulses
``overflow``, even if the merger pops the FIFO in the same cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``, ``test_mode``
     - in
     - 1
     - in ``test_mode`` the bond register loads 0
   * - ``bond_in``
     - in
     - 18 or 10
     - from the tile's port
   * - ``bond_q``
     - out
     - 18 or 10
     - bond input register, to the bond test unit
   * - ``mask``, ``mode``, ``fv_on_ctrl``, ``ctrl_lanes``
     - in
     -
     - as for the transmit group, from the receive schedule
   * - ``fv_ctrl``
     - in
     - 1
     - data only: this group's control lane from the control group
   * - ``fv_lanes``
     - out
     - 8
     - control only
   * - ``check``
     - out
     - 18 or 10
     - bonds to check (for the bond test unit): every bond in bond test; in run, and in wait marker from ``first_mark`` on, the bonds that carry no lane and are not failed
   * - ``rx_state``
     - in
     - 3
     - direction state
   * - ``flush``
     - in
     - 1
     - empty the FIFO, drop partial flits, clear alignment and training; high in every state but wait marker and run
   * - ``checksum``
     - in
     - 8
     - receive map checksum
   * - ``first_mark``
     - in
     - 1
     - some group has seen its marker (to bound the skew between groups)
   * - ``count``
     - out
     - 3
     - FIFO occupancy, registered
   * - ``head``, ``second``
     - out
     - 64, 64
     - FIFO head and the entry after it
   * - ``pop``
     - in
     - 2
     - pop 0, 1 or 2 flits
   * - ``link_down``, ``marked``, ``trained``, ``train_error``, ``overflow``
     - out
     - 1 each
     - group events and state, to the merger

``lrf_rx_merge``
~~~~~~~~~~~~~~~~

Receive direction state machine, the merger with its registered schedule
window, and the tile output register.

``rx_state``, ``flush`` and the event pulses are registered, and
``first_mark`` is the OR of the groups' ``marked``. The window holds the
groups of entries ``p`` to ``p+3`` and is loaded with entries 0 to 3 in every
cycle in which the direction does not run. ``ev_checksum`` and ``ev_align``
come from ``train_error`` with ``marked`` high and low, and ``ev_link_down``
only from a link-down in run.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``rx_enable``, ``rx_bond_test``
     - in
     - 1, 1
     - from ``CTRL``
   * - ``weight``, ``sched_table``, ``mode``
     - in
     - 5, 48, 16
     - receive schedule
   * - ``count``, ``head``, ``second``
     - in
     - 24, 512, 512
     - of the eight groups
   * - ``pop``
     - out
     - 16
     - two bits a group
   * - ``link_down``, ``marked``, ``trained``, ``train_error``, ``overflow``
     - in
     - 8 each
     - group events
   * - ``rx_state``, ``flush``, ``first_mark``
     - out
     - 3, 1, 1
     - to the groups
   * - ``flit_valid``, ``flit_data``
     - out
     - 2, 128
     - tile output register, to the ports
   * - ``ev_link_down``, ``ev_checksum``, ``ev_align``, ``ev_overflow``
     - out
     - 1 each
     - sticky events (pulses) for ``STICKY``

``lrf_btu``
~~~~~~~~~~~

PRBS generators for the nine transmit groups and checkers for the 154
receive bonds, with sticky flags and group counts. The checkers of each
receive group run on their own clock gate, which is open while any bond of
the group is checked, for one cycle after, and for a clear.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``test_enable``
     - in
     - 1
     - test enable of the group clock gates (``scan_en``)
   * - ``prbs``
     - out
     - 154
     - pattern for each transmit bond
   * - ``bond_q``
     - in
     - 154
     - receive bond registers
   * - ``check``
     - in
     - 154
     - bonds to check (all in receive bond test)
   * - ``flags``
     - out
     - 154
     - sticky error flags
   * - ``flag_clear``
     - in
     - 154
     - one-cycle clear of each flag
   * - ``counts``
     - out
     - 144
     - nine 16-bit saturating counts
   * - ``count_clear``
     - in
     - 9
     - one-cycle clear of each count

``lrf_regs``
~~~~~~~~~~~~

The register file of the interface reference, in ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``acc_valid``, ``acc_write``, ``acc_addr``, ``acc_wdata``
     - in
     - 1, 1, 9, 16
     - one access, ``acc_valid`` a one-cycle pulse
   * - ``acc_done``, ``acc_rdata``, ``acc_error``
     - out
     - 1, 16, 1
     - the next cycle
   * - ``tx_enable``, ``rx_enable``, ``tx_bond_test``, ``rx_bond_test``
     - out
     - 1 each
     -
   * - ``tx_map``, ``rx_map``
     - out
     - 154 each
     -
   * - ``tx_state``, ``rx_state``, ``tx_weight``, ``rx_weight``, ``tx_mode``, ``rx_mode``, ``tx_checksum``, ``rx_checksum``
     - in
     -
     - for ``STATUS``, ``CHECKSUM`` and the mode registers
   * - ``ev_link_down``, ``ev_checksum``, ``ev_align``, ``ev_overflow``, ``ev_tx_drop``
     - in
     - 1 each
     - set ``STICKY``
   * - ``bt_flags``, ``bt_counts``
     - in
     - 154, 144
     -
   * - ``bt_flag_clear``, ``bt_count_clear``
     - out
     - 154, 9
     - pulses

``lrf_ring_node``
~~~~~~~~~~~~~~~~~

One ring hop in ``ring_clk`` and the ``clk`` side of its handshake. The
``clk`` side's busy flag and its synchronized request each reach the ring
side through a synchronizer of their own, beside the acknowledge. The
``clk`` side registers an access on the edge after its synchronized request
rises, and ``acc_valid`` passes it to the registers on the next edge only
while that request is still high. The request fields, the read data and the
error flag have no reset, and a count from the taking of a request drops a
response that is not sent within 192 ``ring_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``ring_clk``, ``ring_rst``
     - in
     - 1
     - ring domain and its synchronous reset
   * - ``clk``, ``rst``
     - in
     - 1
     - fabric domain and its synchronous reset
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 16
     - ring ports of the tile
   * - ``acc_*``
     - out, in
     -
     - to ``lrf_regs``

Wrappers
~~~~~~~~

``lrf_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gclk``) wraps the
kit's ``ICGx1_ASAP7_75t_R``. ``lrf_sync`` (``clk``, ``rst``, ``d``, ``q``,
parameter ``WIDTH``) is a two-stage synchronizer. ``lrf_reset_sync``
(``clk``, ``rst_n``, ``test_mode``, ``rst_n_sync``) is the reset
synchronizer with asynchronous assertion, two stages and the test bypass.
The register stage and the distribution tree after it are plain registers in
the level's top module.

Tile clock gates
~~~~~~~~~~~~~~~~

``lrf_tile`` gives every transmit group, every receive group and the register
file a clock gate of its own, with ``scan_en`` as the test enable. A
direction's groups keep their clock for 7 cycles after the direction goes
idle, so that they drive their bonds high, empty their buffers and settle
their outputs before the gate closes. Each enable is also forced on by the
unit's own reset.

.. list-table::
   :header-rows: 1

   * - gate
     - open while
   * - transmit groups and the transmit control group
     - ``tx_enable`` or ``tx_bond_test`` is set or the transmit state is not
       down, and for 7 cycles after
   * - receive groups and the receive control group
     - ``rx_enable`` or ``rx_bond_test`` is set or the receive state is not
       disabled, and for 7 cycles after
   * - register file
     - an access, the cycle of its answer, and any sticky event
   * - checkers of one receive group, inside ``lrf_btu``
     - a bond of the group is checked, the cycle after the last check falls,
       and a flag or count clear of the group

Strip
-----

``lrf_spine``
~~~~~~~~~~~~~

One instance under each tile: one register stage on ``flit_tx_valid``,
``flit_tx_data``, ``flit_tx_credit``, ``flit_tx_ready``, ``flit_rx_valid``
and ``flit_rx_data``, cleared by the strip's fabric reset. The ``mesh_*``
ports face the strip's ports and the ``tile_*`` ports face the tile.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``mesh_tx_valid``, ``mesh_tx_data``
     - in
     - 2, 128
     - from the strip's transmit flit port
   * - ``mesh_tx_credit``, ``mesh_tx_ready``
     - out
     - 2, 1
     - to the strip's transmit flit port
   * - ``mesh_rx_valid``, ``mesh_rx_data``
     - out
     - 2, 128
     - to the strip's receive flit port
   * - ``tile_tx_valid``, ``tile_tx_data``
     - out
     - 2, 128
     - to the tile
   * - ``tile_tx_credit``, ``tile_tx_ready``
     - in
     - 2, 1
     - from the tile
   * - ``tile_rx_valid``, ``tile_rx_data``
     - in
     - 2, 128
     - from the tile

``lrf_ring_root``
~~~~~~~~~~~~~~~~~

Host port, arbitration between the host and the sequencer, the strip's own
registers, the response timeout and tag check, the start-up hold of 16
cycles. The host port carries the strip's ring port names with ``host_`` in
place of ``ring_``, so that ``ring_out_*`` leads to ``u_tile_0`` and
``ring_in_*`` comes from ``u_tile_7``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``ring_clk``, ``ring_rst``
     - in
     - 1
     -
   * - ``host_in_valid``, ``host_in_data``
     - in
     - 1, 16
     - the strip's ``ring_in_valid`` and ``ring_in_data``
   * - ``host_in_ready``
     - out
     - 1
     - the strip's ``ring_in_ready``
   * - ``host_out_valid``, ``host_out_data``
     - out
     - 1, 16
     - the strip's ``ring_out_valid`` and ``ring_out_data``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - to ``u_tile_0``, registered
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - from ``u_tile_7``
   * - ``seq_req``, ``seq_write``, ``seq_hop``, ``seq_addr``, ``seq_wdata``
     - in
     - 1, 1, 4, 9, 16
     - sequencer request
   * - ``seq_done``, ``seq_rdata``, ``seq_error``
     - out
     - 1, 16, 1
     - answer to the sequencer
   * - ``seq_start``
     - out
     - 1
     - pulse for a write of ``SEQ_CTRL.start`` while idle
   * - ``seq_mask``, ``seq_dwell``
     - out
     - 8, 16
     - tile mask of ``SEQ_CTRL`` and ``SEQ_DWELL``
   * - ``seq_busy``, ``seq_finished``, ``seq_failed``
     - in
     - 1 each
     - ``SEQ_STATUS`` busy, done and error

The sequencer holds ``seq_req`` and the request fields until the cycle of
``seq_done``, a one-cycle pulse in which ``seq_rdata`` and ``seq_error`` are
valid. Its next request may follow in the next cycle.

``lrf_seq``
~~~~~~~~~~~

The test sequencer of the specification, in ``ring_clk``, on the root's
request port. Its ports are ``ring_clk``, ``ring_rst`` and the ``seq_*``
ports of ``lrf_ring_root``, with the same names and widths in the opposite
direction.
