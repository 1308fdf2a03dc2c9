Yssingeaux-LRF integration notes
================================

These notes are for the chip team that places ``lrf_strip`` between the core
cluster and the L2 slices. Ports and registers are in the *Yssingeaux-LRF
interface reference*.

Placement and power
-------------------

The strip is one hard block, long edge east-west. Its bond ports are on the
north edge, tile ``t`` above ``u_tile_t``, and its flit ports, clocks and
resets on the south edge. The host ring port and the scan ports are on the
west edge. Signals are routed on M1 to M7 inside the strip, so the chip can
route over it on M8 and M9 only where the strip's own supply straps leave
room. The supply is 0.7 V on ``VDD`` and ``VSS``, fed only from the bumps
over the strip (two rows at a 50 um pitch, VDD and VSS in a checkerboard).

Clocks
------

``clk`` is the cache die's clock and must reach the strip's ``clk`` port in
phase with the bond I/O cells, which retime receive data to it. ``ring_clk``
is unrelated to ``clk``. In scan shift, the tester drives both from one
source at 100 MHz, and the two are timed together.

Bring-up
--------

1. Release ``ring_rst_n`` and ``rst_n`` (each low for at least its minimum
   time) and wait for ``ring_in_ready``.
2. With both dies' transmitters disabled, set ``SEQ_CTRL.start`` on this die
   while the far die sends the bond test on every bond; wait for
   ``SEQ_STATUS.done``. Read each tile's ``RX_MAP`` and write it to the far
   die's ``TX_MAP``. Do the same in the other direction.
3. Enable each receiver (``CTRL.rx_enable``), then the far transmitter. The
   receiver trains and ``STATUS`` shows run. ``flit_tx_ready`` rises on the
   transmitting die, with 12 credits.

Recovery
--------

Any receive error (``STICKY.checksum``, ``align`` or ``overflow``) leaves the
receiver waiting for a link-down. Disabling and enabling the far transmitter
retrains the link. A fabric reset of one die takes its transmitter down,
which the far receiver sees as a link-down. The host must then enable this
die's receiver again and restart the far transmitter, in that order. Flits in
flight during a reset or a disable are lost. Order is kept for every flit
that is delivered.

Mesh stop
---------

The stop clears its transmit credits whenever ``flit_tx_ready`` is low and
sends only while it holds a credit. It must accept every flit on
``flit_rx_*``; end-to-end flow control belongs to the cache die's protocol.
