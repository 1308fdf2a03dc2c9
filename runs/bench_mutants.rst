Mutant survivors of the bench at both levels
============================================

The mutant check was run on each level's frozen RTL with the bench as it stood, and again after
the bench gained two cases. Both runs of each level drew the same mutants, since the draw comes
from the RTL's text.

Runs before
-----------

``signoff run signoff/LEVEL.toml --only mutants -j 4``, one level at a time, on commit 1f97231::

   lrf_tile   all: 27 of 30 caught (2 others proved equivalent)
              control: 19 of 20 caught (3 others proved equivalent, 1 set aside)
   lrf_strip  all: 27 of 30 caught (0 others proved equivalent)
              control: 17 of 20 caught (0 others proved equivalent)

The tile's survivors were 3 (``lrf_rx_merge.sv:82``), 16 (``lrf_rx_train.sv:54``), 24
(``lrf_ring_node.sv:228``) and 110 (``lrf_regs.sv:231``). Mutant 21, the reset write of the
transmit group buffer ``u_tx_group_0.data.slot``, was proved equivalent in this run and had
survived earlier ones. At the strip, whose analysis does not try survivors for differences that
no output uses, the survivors were 9 (``lrf_ring_node.sv:241``), 12 (``lrf_clock_gate.sv:8``), 22
(``lrf_rx_train.sv:90``), 94 (``lrf_btu.sv:75``), 102 (``lrf_rx_deser.sv:23``) and 103
(``lrf_ring_root.sv:178``).

Bench cases added
-----------------

Mutant 24 keeps the ring node's acknowledge out of the fabric reset, so that it stays high for
one more ``clk`` cycle. The specification now states how a fabric reset ends a handshake
(Resets), and the new run ``ring_reset`` checks it on tile 0:

- a fabric reset alone, after which the first access must read ``STATUS`` as 0x4200 and an
  unlisted address must be refused;
- a fabric reset at 0.41 ns steps across the ring cycles of a ``STATUS`` read, each probe
  noting the ring cycle of the access in which the fourth ``clk`` edge after ``rst_n`` falls.
  Error responses must end exactly one cycle before the first normal response, and normal
  responses must carry 0 in that cycle and the next, and 0x4200 after them. A probe whose edge
  lies within 50 ps of a ``ring_clk`` edge is left out;
- a ``STATUS`` read started in the first ring cycle after ``rst_n`` rises, eight times at random
  phases, which must get its own response.

On the RTL the probes gave error responses up to ring cycle 8 of the access and normal ones
from cycle 9. The run takes 5.1 s.

Mutant 94 holds a hold-off counter bit of a bond checker of tile 1 high, so the checker counts
errors from its fourth checked cycle, before its history holds seven bits. The bench tested
bonds only through the sequencer, which clears the flags after setting the bond-test bits. The
``bond_test`` run now also sets tile 1's ``rx_bond_test`` by a host write, with no flag clear,
and expects ``BT_FLAGS`` to show the one failed bond.

Runs after
----------

Both levels side by side, ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 2``, on the bench of this record::

   lrf_tile   all: 28 of 30 caught (2 others proved equivalent)
              control: 19 of 20 caught (3 others proved equivalent, 1 set aside)
   lrf_strip  all: 27 of 30 caught (0 others proved equivalent)
              control: 18 of 20 caught (0 others proved equivalent)

``ring_reset`` caught mutant 24 at the tile, where the probes gave error responses up to ring
cycle 8 and a normal response in cycle 8 as well. The ``bond_test`` run caught mutant 94 at the
strip. Design, bench and coverage passed at both levels, and lock had no lock folder beside this
copy of the project to compare. The strip's proofs did not run, because Yosys was killed (exit
-9), so the command decided none of its survivors. Each level took about an hour, more than half
of it in building its simulation models on two threads.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason no bench sees it
   * - tile 3
     - the case match of the disabled and bond-test states stuck at 1
     - Equivalent. The match has the lowest priority of the state's selector, so it changes
       the next state only in codes 5 to 7, which the state register never holds: every value
       that it loads is one of the five state codes
   * - tile 110
     - the register file's ``acc_done`` is 1 in reset
     - Equivalent. The flag is an enable of the register file's clock gate, so the gate stays
       open and the first ``clk`` edge after the reset clears it. In that cycle the ring node,
       whose reset releases on the same edge, has no access pending, and it reads the flag only
       with one pending
   * - tile 21
     - a constant of the reset write of ``u_tx_group_0.data.slot``
     - Equivalent. It changes only the value that a slot takes in reset. A slot reaches the
       bonds only while the group sends from it, and the group sends only from a slot that the
       deal of its flit loaded
   * - tile 16
     - the data marker search of a receive group starts 5 cycles after the group's link-down
       instead of 4
     - Not seen at the ports within the specification. The data lanes of a group lag its
       frame-valid lane by at most ``L`` (2 at depth 2), so their step from idle to all ones
       comes before the search starts. Only a lag of exactly 4 cycles, beyond the limit,
       differs: the RTL takes that step for a marker and raises an align event at once, the
       mutant raises it at the true marker about 25 cycles later, and both then wait down with
       ``STICKY.align`` set. The specification does not give the cycle of that event
   * - strip 22
     - the frame-valid marker search of a receive group no longer waits for the group's own
       link-down
     - Not seen at the ports within the specification. The search starts 3 cycles after the
       earliest group's frame-valid lane goes high, and within the skew limit every group's
       lane has risen by then. A later group ends in an align event in both, at another cycle
   * - strip 9
     - the fabric side loads ``acc_write`` in every cycle except the one that starts the access
     - Equivalent while ``clk`` runs. The two values differ only if ``take_write`` changes
       between the second and third ``clk`` edges after the request rises, and it changes only
       on ``ring_clk`` edges, never within 2.7 ns of the edge that raised the request
   * - strip 12
     - the clock gate of bond test group 1 of tile 7 always enabled
     - Equivalent. The gate is closed only when every register behind it would hold its
       value
   * - strip 102
     - the deserializer's ``flit_done`` is 1 in reset
     - Equivalent. In the first cycle after the reset the deskew FIFO is still flushed, so
       the write leaves its count at 0 and loads entry 0 with the deserializer's cleared
       flit, which is the entry's reset value
   * - strip 103
     - the root's ``owner_host`` is 1 in reset
     - Equivalent. It is read only in the states after a grant, and each grant loads it in
       the idle state, which the reset enters

Revision 2
----------

The ECO configurations draw their mutants from revision 2's patched RTL, so the draw differs
from release 1.1's where the patch moved lines. In the whole CI run on commit 60dd0f0
(``signoff run signoff/LEVEL_eco.toml --only mutants``, five threads for the tile and seven for
the strip)::

   lrf_tile_eco   all: 28 of 30 caught (2 others proved equivalent)
                  control: 18 of 20 caught (3 others proved equivalent)
   lrf_strip_eco  all: 27 of 30 caught (0 others proved equivalent)
                  control: 18 of 20 caught (0 others proved equivalent)

Tile survivors 3 and 16 and strip survivors 9, 12, 22 and 102 are the changes of the same names
above. Tile 111 (``lrf_regs.sv:242``) is the reset value of ``acc_done``, tile 110 above, and
strip 104 is the reset value of ``owner_host``, strip 103 above. Strip 12 holds the bond test
group's clock gate open. In revision 2 a count read also opens that gate, because the read
restarts the count, so the gate still closes only when every register behind it holds its value.

Tile 107 is new in this draw. It holds ``~marked`` at 0 in the shift enable of a receive group's
data delay line (``lrf_rx_train.sv:197``), so the line no longer shifts while the group hunts
for its markers. While the group hunts, the data tap selects the undelayed lanes in both
designs. At the marker the tap moves to the line's entry ``g - 1``, with ``g`` at most ``SKEW``
(2 at depth 2), and from then on the line shifts in both designs while the group is active, so
its entries agree again after ``g`` cycles. The aligned lanes feed only the deserializer, which
is enabled by ``trained`` and not ``clear``, and a group is trained at the earliest 18 cycles
after its marker. A group that is not active is cleared (``clear = flush | ~active`` in
``lrf_rx_group``), which drops its marker and taps, so it is never trained with a line that
stopped shifting.

The project's test ``test_rx_train_shift.py`` proves this with SymbiYosys (``abc pdr``, an
unbounded proof in about a second): a miter of ``lrf_rx_train`` and the mutant at ``SKEW`` 2,
with every input free but ``clear``, which is tied to ``active`` as above, asserts that the
frame-valid lane, link-down, marker, trained and error outputs agree in every cycle after the
reset, and the aligned lanes whenever the deserializer is enabled. Without the tie to
``active`` the proof fails, with a group that goes inactive after its marker and is trained on a
stale line. The same test fails on a change of that line that the ports do see (the line stops
shifting once marked).
