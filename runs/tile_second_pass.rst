Second pass of the routed tile
==============================

The first sign-off of the tile failed two checks on its constraints. The functional mode
timed setup from ``scan_in`` with a budget of 754 ps, which left no delay on the seven chain
heads behind it that met setup at SS and hold at FF, so they missed hold by 130 ps. The shift
mode gave the resets' budgets against the clock edge instead of the mean clock arrival. Both
constraint files were corrected. The functional mode now has no setup path from the scan
inputs, because ``scan_en`` deselects them there, and hold from them stays timed.

Flow
----

The functional constraints are read from placement on, so the tile was built again from its
first stage. ``make ci-flow`` synthesized, placed and checked the tile and proved the placed
netlist equal to the RTL, and ``make gds``, ``make views``, ``make tile-clocks`` and ``make
picture-final`` continued from that placement. Synthesis gave the same netlist, byte for byte.
With ideal clocks the placed tile missed setup by 9.1 ps in the receive schedule, against
6.5 ps in the first pass, which the repair after the tree closes.

.. list-table::
   :header-rows: 1

   * - step
     - time on 6 threads
     - result
   * - ``make ci-flow``
     - 94 s
     - checks of the placed tile, floorplan check and equivalence pass
   * - ``make gds``, from placement
     - 79 s
     - no overflow after global routing, no router marker, no antenna violation
   * - ``make views``
     - 32 s
     - LEF and Liberty at SS, TT and FF
   * - ``make tile-clocks``
     - 20 s
     - every target met in both modes at every corner
   * - whole sign-off
     - 27 min
     - every check passes but ``mutants``, which is pending, and ``record``
   * - sign-off with ``--record``
     - 14 min
     - every check that ran passes, and 17 figures are recorded

The repair after the tree found 910 hold endpoints and inserted 2,973 hold buffers, and on
the global routes 56 endpoints and 412 buffers. The first pass had inserted 3,025 and 736,
and at both steps the repair had reported hold checks that it could not meet. The chain heads
now meet hold by 35 to 41 ps at FF and 132 to 145 ps at SS on the extracted parasitics.

The tree came out with 440 leaves against 432, and the mean insertion delay of ``clk`` at SS
with 175.4 ps against 171.1 ps (104.2 ps against 102.0 ps at FF). The strip balances its
tree to the tile's views and clock report, which were written again with this pass.

Sign-off
--------

The whole run, ``signoff run signoff/lrf_tile.toml -j 6``, took 27 minutes::

   PASS  placement    4 of 4 items passed, 23 s
   PASS  lvs          7 of 7 items passed, 132 s
   PASS  equiv        5 of 5 items passed, 192 s
   PASS  routing      6 of 6 items passed, 503 s
   FAIL  slack        39 of 40 items passed, 675 s
           fail pending/hold/*: nothing fails under the pending row lrf_tile:slack:hold/*: remove the row
   PASS  clocks       16 of 16 items passed, 1068 s
   FAIL  sdc          21 of 22 items passed, 1068 s
           fail pending/input_delay/shift: nothing fails under the pending row lrf_tile:sdc:input_delay/shift: remove the row
   PASS  ir           2 of 2 items passed, 1393 s
   OPEN  mutants      0 of 1 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  gatesim      22 of 22 items passed, 1630 s
   FAIL  record       10 of 15 items passed, 0 s
           fail hold_slack_ns: 0.006872, recorded as -0.12982 (within 0.0178)
           fail setup_slack_ns: 0.069457, recorded as 0.029422 (within 0.0178)
   SIGNOFF FAIL lrf_tile (not signed off): 23 passed; failed: slack, sdc, record; open: mutants

Slack and sdc fail only on their pending rows, which were removed. The record failed on the
moved figures, on one more exception and 118 excepted endpoints against 110, and on the
bench's four figures, which the first pass had not recorded. The run was then repeated with
``--only design,bench,logic,layout,timing,project --record`` into its own folder, which
leaves out coverage, mutants, gatesim and the decks. It wrote the same figures to
``runs/signoff.csv``, and with the two rows gone slack and sdc passed::

   PASS  slack        39 of 39 items passed, 239 s
   PASS  sdc          21 of 21 items passed, 559 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL lrf_tile (not signed off): 21 passed; ... not run: coverage, mutants, gatesim, drc, lvs

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
     - limit
   * - setup slack at SS (ns)
     - +0.0294
     - +0.0695
     - 0
   * - hold slack, worst corner (ns)
     - -0.1298
     - +0.0069
     - 0
   * - skew of ``clk`` (ns)
     - 0.0178
     - 0.0213
     - 0.080
   * - port registers from the mean (ns)
     - 0.0100
     - 0.0095
     - 0.044
   * - clock slew at TT (ps)
     - 24.3
     - 27.5
     - 60
   * - power with the virus workload (mW)
     - 23.35
     - 23.20
     -
   * - static drop (%)
     - 0.457
     - 0.344
     - 0.6 (the tile's share)
   * - router markers, DRC beyond stock blocks
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS items
     - 7 of 7
     - 7 of 7
     -
   * - cells
     - 47,439
     - 47,143
     -
   * - cell area (um2)
     - 7,371.4
     - 7,363.0
     -
   * - utilization
     - 56.7%
     - 56.7%
     - 52% within 4 points at placement
   * - wire length (um)
     - 296,671
     - 295,804
     -

The worst setup path of the first pass ran from ``scan_in[5]`` to a chain head, and the gain
of 40 ps is that path leaving the functional mode. Setup now binds at
``u_tx_group_0.select[118]`` in the transmit steering. Hold binds at FF from
``ring_in_data[6]`` into the ring node, 6.9 ps above the limit. The repair kept its 10 ps on
the global routes, and the flow's own report on the extracted parasitics reads 7.2 ps. The worst drop, 2.4 mV on VSS at the clock gate of
transmit group 4, stays within the tile's 4.2 mV.

Open
----

``mutants`` still fails before any mutant, because the strip testbench's workload fails on the
RTL as Yosys reads it, and stays pending. No check of the layout or of timing is left, so no
ECO was needed. The DRC deck ran on 36 of the die's 144 windows, and its 17,095 markers lie in
the 12 rules that stock blocks break too.
