Yssingeaux-LRF protocol models
==============================

The bond protocol of the *Yssingeaux-LRF specification* is checked by three
models before and beside the RTL: a Python reference model, a Murphi model of
the link's messages and a Murphi model of the distributor and merger
pipelines. The Murphi models run in the model checker Rumur.

.. list-table::
   :header-rows: 1

   * - model
     - files
     - command
   * - reference model
     - ``model/lrf_model.py``, ``model/lrf_cycle.py``, ``model/lrf_report.py``
     - ``make -C model test``, ``make -C model report``
   * - message model
     - ``model/message.m``
     - ``make -C model model``
   * - pipeline model
     - ``model/pipeline.m``
     - ``make -C model model``

``make -C model model`` generates each verifier with two threads and
deadlock detection off (both models state their progress as a liveness
property), compiles it with ``cc -O2 -mcx16`` and runs it with a limit of five
minutes. Results and logs go to ``build/model/``. ``make -C model bad`` runs
the variants described under `Checks seen to fail`_ and is expected to fail.
The tests of the reference model (``tests/test_model.py``) run in CI in about
two seconds.

Reference model
---------------

``lrf_model.py`` gives the protocol's functions: repair maps and group modes,
lane steering, the beat format, the schedule and its duplicate neighbours,
the CRC-8 map checksum, the training pattern, the rate ``W/8`` and the
latencies of the specification's pipeline table. ``lrf_cycle.py`` is a
cycle model of one direction at full size. It holds the mesh stop and its
credits, the spine registers, the tile input register and queue with its
bypass, the distributor, the two-flit group buffers and serializers, the
bonds with a skew for each data group and for the control group, noise on
failed and unused bonds, the receive steering, training, alignment,
deserializers, deskew FIFOs, the merger and the output registers. Flits are
random 64-bit words, steered onto the bonds of the repair map bit by bit, and
every delivered flit is compared with the one sent.

Latency and rate
~~~~~~~~~~~~~~~~

A single flit into an idle link has its last beat on the transmit bonds 7
cycles after it was on the transmit flit port, and reaches the receive flit
port 8 cycles after its first beat was on the receive bonds, as the
specification's table gives. The rate was measured over 800 cycles of a
saturating stop with 12 credits.

.. list-table::
   :header-rows: 1

   * - map
     - ``W``
     - schedule
     - ``W/8``
     - measured
   * - all healthy
     - 16
     - 0 to 7, 0 to 7
     - 2.000
     - 2.000
   * - group 0 in fallback
     - 15
     - 0 to 7, 1 to 7
     - 1.875
     - 1.875
   * - groups 0 to 3 in fallback
     - 12
     - 0 to 7, 4 to 7
     - 1.500
     - 1.500
   * - groups 0 to 6 in fallback
     - 9
     - 0 to 7, 7
     - 1.125
     - 1.125
   * - groups 1 to 7 in fallback
     - 9
     - 0 to 7, 0
     - 1.125
     - 1.125
   * - all in fallback
     - 8
     - 0 to 7
     - 1.000
     - 1.000
   * - 3 failed control bonds
     - 15
     - 0 to 7, 0 to 6
     - 1.875
     - 1.875
   * - 4 failed control bonds
     - 14
     - 0 to 7, 0 to 5
     - 1.750
     - 1.750
   * - group 2 in fallback, group 5 down
     - 13
     - 0 to 4, 6, 7, 0, 1, 3, 4, 6, 7
     - 1.625
     - 1.625
   * - group 0 healthy, others down
     - 2
     - 0, 0
     - 0.250
     - 0.250
   * - group 3 in fallback, others down
     - 1
     - 3
     - 0.125
     - 0.125

Every map runs at ``W/8`` in order and without a gap, so the in-order
distributor with two-flit group buffers costs no rate at mixed rates.

Skew and deskew depth
~~~~~~~~~~~~~~~~~~~~~

For each depth the model raises the skew of one pattern at a time until a
deskew FIFO overflows, with the training's skew checks off. The patterns put
one group's aligned arrival late or early (its data lanes and, through the
control group, its frame-valid lane), and the control group late or early.
The table gives the largest skew without overflow at full rate and the first
pattern to overflow above it.

.. list-table::
   :header-rows: 1

   * - map
     - ``D = 2`` (``L = 2``)
     - ``D = 3`` (``L = 6``)
     - ``D = 4`` (``L = 10``)
   * - all healthy
     - 7 (group 0 late)
     - 11 (group 0 late)
     - 15 (group 0 late)
   * - group 0 in fallback
     - 3 (group 0 late)
     - 7 (group 0 late)
     - 11 (group 0 late)
   * - groups 0 to 6 in fallback
     - 3 (group 0 late)
     - 7 (group 0 late)
     - 11 (group 0 late)
   * - groups 1 to 7 in fallback
     - 3 (group 0 early)
     - 7 (group 0 early)
     - 11 (group 0 early)
   * - all in fallback
     - 15 (group 0 late)
     - 23 (group 0 late)
     - 24 or more
   * - 3 failed control bonds
     - 3 (group 1 early)
     - 7 (group 1 early)
     - 15 (group 0 late)
   * - 4 failed control bonds
     - 3 (group 0 early)
     - 7 (group 0 early)
     - 15 (group 0 late)

A mixed map tolerates ``4 D - 5`` cycles and an all-healthy map ``4 D - 1``.
The specification's limit ``L = 4 D - 6`` keeps one cycle below the first.
The table was measured when the limit was still ``4 (D - 2)``; the
tolerances do not depend on the limit. The tests check every depth at ``L`` and see an overflow at
``4 D - 4``.

Training
~~~~~~~~

With the marker search running from the entry to wait marker, as the
specification first read, a receiver that runs on an idle link fails to train
again after the far transmitter is disabled and enabled, whenever a group's
data lanes arrive 2 or more cycles after its frame-valid lane. The data
lanes go from idle to all high at the link-down after the receiver has
entered wait marker, which is a data marker 24 cycles before the frame-valid
marker, and the group fails with an offset beyond ``L``. The host's recovery
step itself then fails again. With the rule now in the specification (a
group searches for its frame-valid marker only after its own frame-valid lane
has shown the link-down, and for its data marker from ``L`` cycles later)
the link trains again at every lag from 0 to 8 cycles at ``D = 4``.

A link-down that lasts 2 cycles leaves a running receiver in wait down, since
it flushes to wait down and sees no second link-down. At ``D = 4`` with the
control group 8 cycles late, a link-down of 9 cycles still leaves it out of
run, and 10 cycles are enough. The specification now holds the transmitter
down for at least 16 cycles.

Message model
-------------

The message model is one direction of the link at the level of messages,
with the mesh stop, credits and ready, the transmit tile, the bonds, the
receive tile and the host of both dies.

.. list-table::
   :header-rows: 1

   * - part
     - size
   * - data groups
     - 2, with three maps: group 0 healthy and group 1 in fallback (schedule 0 1 0), the reverse (0 1 1), and the cleared map after a fabric reset (0 1 0 1)
   * - flits
     - 6, numbered by the stop
   * - queue and credits
     - 3
   * - group buffers, deskew FIFOs
     - 1 flit, 2 flits
   * - bonds of a group
     - up to 3 messages in flight: link-down (with its down period), training (with the transmit map), flit
   * - stop to tile, tile to stop
     - 2 flits, 4 messages (credit or ready low)
   * - host
     - 6 disturbances in any order (enables, disables, map writes and copies, a fabric reset of either die), then the recovery of the specification

A message that a state does not expect is an error: a training marker on a
trained group or in run, and a flit between a group's link-down and its
marker. The model asserts that no flit is delivered twice, after its drop,
ahead of an older flit that is still in flight, or framed on a false marker,
that the queue and the stop's credit count never exceed the credits, and
that no flit that the stop sent with credits granted after the recovery is
dropped. Its liveness property is that after the recovery every flit is
delivered or was dropped before it. The run reaches its cover points: a flit
sent after the recovery is delivered (209,416 states), a receiver is enabled
while the far transmitter runs (326,664), and the stop holds credits when
the transmitting die is reset (1,297,285).

Two timing facts are built in as guards. The transmitter sends its training
sequence only when every group has taken its link-down and the stop has seen
ready low, which the minimum down time and ready's minimum low time
guarantee. The recovery enables the far transmitter only after the receiver
has left wait down, which the ring's access time guarantees. A link-down seen
by a running receiver takes it through wait down to wait marker in one step,
since the link-down lasts longer than the flush.

The model leaves out cycle timing (skew is any interleaving of the groups'
messages, bounded by three messages on each group), lane-level framing,
deskew FIFO overflow (a full FIFO holds back its group's bonds instead),
checksum collisions (the checksum stands for the map), two-flit deals and
pops, the bond test state and the ring itself.

With the marker search running from the entry to wait marker, the model
finds that a late group trains on the marker of a training that the far
transmitter abandoned: the transmitter sends its marker, group 0 takes it and
then the link-down of a disable, and group 1 takes the abandoned marker after
group 0's link-down has put the receiver into wait marker. Group 1's own
link-down no longer clears it, and the next marker finds it trained. Arming
each group's search with its own link-down, and returning to wait down on a
link-down after the first marker, removes this. No flit is then ever taken
for a marker, which the model shows by never reaching that transition.

Pipeline model
--------------

The pipeline model runs the distributor and merger one clock cycle per rule
firing, with their tables: the schedule, each side's pointer and registered
window of the next four entries, the room of each group buffer and the count
of each deskew FIFO.

.. list-table::
   :header-rows: 1

   * - part
     - size
   * - data groups
     - 3, every combination of modes with one group or more up (26 maps, ``W`` from 1 to 6), every skew of 0 to 2 cycles on each group
   * - flits
     - 7; the stop sends 0, 1 or 2 a cycle while the input register and the queue together hold at most 4
   * - transmit group
     - 2-flit buffer, 4 beats healthy and 8 in fallback; a slot frees at the edge that loads its last beat
   * - bonds and receive group
     - the FIFO holds a flit from the second cycle after its last beat was loaded, plus the group's skew
   * - deskew FIFO
     - 2 flits

Only the stalls and bypasses that the specification states are in the model:
the queue bypass when the queue is empty, a deal into entries ``q`` and
``q+1`` when their buffers have room (room for two when both name one group),
a pop of entries ``p`` and ``p+1`` when their heads are present (two flits
when both name one group), and nothing else. Room and counts are registered,
so a slot freed or a flit written in a cycle is used from the next one. Each
window advances by selecting among its precomputed successors. The model
asserts that flits leave in order without loss or duplication, that no
buffer, FIFO or queue overflows and that no pop finds an empty FIFO, and it
holds as invariants that each window equals the four schedule entries from
its pointer. Its liveness property is that every flit is delivered, which
also excludes deadlock.

The model leaves out training and the link state (both sides start at entry
0 and run), credit delay (a credit returns in the cycle its flit leaves the
queue), flit data, and more than three groups. The full size is run by the
reference model.

With the specification's rules the model finds nothing. The windows wrap
more than once for ``W`` below 4 (at ``W = 1`` all four entries name the one
group), so the successors ``p+4`` and ``p+5`` are taken modulo ``W``.

Checks seen to fail
-------------------

``make -C model bad`` generates each Murphi model with one rule of the
specification removed and exits with an error when both report the
violation, as they do:

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - pipeline model without the duplicate-neighbour rule
     - group buffer overflow at ``W = 1`` (one group in fallback, the others down): one flit arrives, then two in the next cycle, and the distributor deals both into a buffer that has room for one
   * - message model with the marker search from the entry to wait marker
     - training marker on a trained group, after a late group took the marker of an abandoned training

A message model whose stop keeps its credits through ready low was also run:
a flit sent with an old credit after the recovery arrives while ready is low
and is dropped. The reference model's tests see the duplicate-neighbour rule
removed as a buffer overflow, a skew above the tolerance as an overflow, a
checksum mismatch and a skew beyond ``L`` as failed training, and the
literal marker search and a short link-down as a link that does not run
again.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - pipeline model
     - 2,385,434
     - 109 s
     - no error
   * - message model
     - 8,254,832
     - 69 s
     - no error
   * - reference model tests
     - 71 tests
     - 2 s
     - passed

Rules decided
-------------

These rules were written into the specification:

* The transmitter stays down for at least 16 cycles each time it enters down.
* A group searches for its frame-valid marker only after its own frame-valid
  lane has shown the link-down, and for its data marker from ``L`` cycles
  later. A link-down seen in wait marker after a group has found its markers
  returns the receiver to wait down.
* Each step of the host's enable order completes before the next is issued.

These choices were made where the specification leaves the detail to the
RTL, and the models hold under them: the distributor deals from the queue's
two oldest flits when the queue is not empty and from the input register
only when it is; the 12 initial credits and the returned ones share the two
credit bits through a count of credits owed; the stop uses a credit from the
cycle after it sees it; a group's marker time for the skew check between
groups is the later of its two markers.

Bench cases
-----------

Each case below comes from a counterexample or a limit that the models found.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - duplicate neighbours
     - the four shapes (``W = 1`` with one group in fallback; groups 1 to 7 in fallback; groups 0 to 6 in fallback; one healthy group), the stop sending one flit and then two in the next cycle, and bursts at full rate
     - flits in order at ``W/8``; a group buffer never holds more than two flits
   * - abandoned training on a late group
     - group 1 (or the control group) ``L`` cycles late; the far transmitter disabled within a few cycles after the earliest group's training marker, then enabled
     - the receiver trains on the second training only and delivers in order; no checksum or align event
   * - retraining after an idle link
     - the data lanes of one group 2 to ``L`` cycles later than its frame-valid lane, idle traffic, far transmitter disabled and enabled
     - the receiver runs again without an align event
   * - short disable
     - ``tx_enable`` cleared and set by back-to-back ring writes while running, at ``D = 4`` with the control group 8 cycles late
     - every bond high for at least 16 cycles; the receiver runs again
   * - credits after a fabric reset
     - fabric reset of the transmitting die in mid-traffic while the stop holds credits, then the recovery
     - no flit that the stop sends after ``flit_tx_ready`` rises is dropped; the stop never holds more than 12 credits
   * - receiver reset alone
     - fabric reset of the receiving die (or ``rx_enable`` set) while the far transmitter runs
     - nothing delivered until the far transmitter has gone down and trained again, then flits in order
   * - skew at the limit
     - a mixed map (group 0 in fallback) with group 0 late by ``L`` at each depth, and by ``4 D - 4``
     - no overflow at ``L``; at ``4 D - 4`` the sticky bit ``overflow`` and wait down
   * - failed control bonds
     - 3 and 4 failed control bonds, all data bonds healthy
     - 1.875 and 1.75 flits per cycle
