First sign-off of the routed tile
=================================

The routed depth-2 tile (``build/lrf_tile/final.def`` and ``final.gds``) was run through the
whole sign-off once, with ``signoff run signoff/lrf_tile.toml -j 6``, in 22 minutes, while the
machine's memory in use peaked at 38 GB. After the global routing change below, every group that reads the
layout or the final netlist was run again with ``--only
timing,layout,decks,logic,gatesim,project --record`` into its own folder, in 18 minutes.

Whole run
---------

::

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        33 of 39 items passed
           fail hold/func/SS: -0.13245 ns (at least 0), scan_in[0] to u_tx_group_1.select[86]$_DFF_P_/SI; 7 of 19880 endpoints miss
           fail hold/shift/FF: -0.12349 ns (at least 0), scan_in[0] to u_tx_group_1.select[86]$_DFF_P_/SI; 7 of 19727 endpoints miss
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  sdc          20 of 21 items passed
           fail input_delay/shift: ring_rst_n: [-0.06473, 1.955] ns against the mean clock arrival at SS (min at most -0.02, max at least 2); rst_n: [-0.1914, 1.829] ns ...
   PASS  bench        15 of 15 items passed
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of lrf_strip_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 1601000 tile 3 receive flits ...
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lrf_tile: run once with --record, and commit it
   SIGNOFF FAIL lrf_tile (not signed off): 23 passed; failed: mutants, slack, sdc, record

The failures and their causes:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - owner of the fix
   * - slack, hold in both modes at every corner
     - -132 ps at SS, 7 endpoints
     - the heads of chains 0 to 6. The functional budget of ``scan_in`` leaves no delay that
       meets setup at SS and hold at FF on ``SI``, which the kit checks in every mode (see the
       clock tree record)
     - constraints
   * - sdc, ``input_delay/shift``
     - ``rst_n`` at most 1.829 ns against 2.0 ns
     - the shift constraints give the resets' delays against the clock edge, not against the
       mean arrival, so the clock tree's 171 ps of latency at SS comes off the budget
     - constraints
   * - mutants
     - the workload fails before any mutant
     - the strip testbench's workload fails on the RTL as Yosys reads it
     - testbench
   * - record
     - no row
     - ``runs/signoff.csv`` did not exist. The second run wrote it with ``--record``
     - this flow

The three open ones stand in ``signoff/pending``. Neither slack nor sdc can be met by the flow
without a change to the constraints, and the tile's own paths all meet.

Rerun after the global routing change
-------------------------------------

The global routing adjustment went from 0.25 to 0.2 to clear the last overflowing gcell edge.
The layout groups were run again on the new DEF and GDS::

   FAIL  slack        33 of 39 items passed
           fail hold/func/SS: -0.12982 ns (at least 0), scan_in[0] to u_tx_group_1.select[86]$_DFF_P_/SI; 7 of 19880 endpoints miss
   FAIL  sdc          20 of 21 items passed
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lrf_tile (not signed off): 20 passed; failed: slack, sdc; not run: design, bench, coverage, mutants

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - rerun
     - limit
   * - setup slack at SS (ns)
     - +0.0268
     - +0.0294
     - 0
   * - hold slack at SS (ns)
     - -0.1325
     - -0.1298
     - 0
   * - skew of ``clk`` (ns)
     - 0.0170
     - 0.0178
     - 0.080
   * - port registers from the mean (ns)
     - 0.0098
     - 0.0100
     - 0.044
   * - clock slew at TT (ps)
     - 24.8
     - 24.3
     - 60
   * - power with the virus workload (mW)
     - 23.40
     - 23.35
     -
   * - static drop (%)
     - 0.455
     - 0.457
     - 0.6 (the tile's share)
   * - cell area (um2)
     - 7,379.9
     - 7,371.4
     -
   * - router markers, DRC beyond stock blocks
     - 0, 0
     - 0, 0
     - 0, 0
   * - wire length (um)
     - 296,365
     - 296,671
     -

The drop of 0.46% (3.2 mV) at 23.4 mW is fed at the tile's 11 M6 pin shapes of each rail. The
grid estimate in the physical design reference gave about 0.7 mV at 25 mW for a mean current.
Sign-off's worst point is four to five times that, which leaves 1.0 mV of the tile's share.
The DRC ran on 36 of the die's 144 windows, and its 17,271 markers lie in the 12 rules that
stock blocks break too.

Not checked here: the function group (bench, coverage, mutants) was not run again, since
neither the RTL nor the bench changed between the runs.
