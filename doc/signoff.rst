Yssingeaux-LRF own sign-off checks
==================================

The sign-off command judges each level on its own. Seven targets of the
specification lie outside what it measures, and the project checks them with
scripts of its own under ``scripts/``. They read both levels at once where a
target spans the hierarchy, and each fails on a missing input, a line it
cannot parse, a crash or a time-out, never passing or skipping in silence.
``make own-checks`` runs all of them and belongs to ``make signoff``.

Every run first copies both levels' netlists and DEFs, the tile's abstract
and its Liberty views into ``build/own/inputs`` (``make own-inputs``), so
that a level rebuilt during a run cannot mix into it. The copies are the
routed databases (``final``) unless ``OWN_STAGE=placed`` is given. Parasitics
are extracted from the routed wires with the kit's extraction rules, or
estimated from placement for a placed level. Every check writes under
``build/own``.

.. list-table::
   :header-rows: 1
   :widths: 18 40 22 20

   * - target
     - measures
     - limit
     - script
   * - ``scan-shift``
     - a pattern shifted through every scan chain of both levels comes out
       at its scan output after exactly the chain's length, with the chain's
       polarity
     - every chain, every bit
     - ``scan_shift.py``
   * - ``xcheck``
     - control outputs of the strip in a four-state simulation from an
       unknown start, reset held 40 ns and then 600 ``clk`` cycles
     - none unknown from the fourth edge of their clock after reset asserts
     - ``tb/own/lrf_strip_xcheck_tb.sv``
   * - ``flat-timing``
     - setup and hold of the strip with the eight tiles as gates, in both
       modes, at SS and FF
     - no negative slack (setup at SS, hold at SS and FF)
     - ``flat_timing.tcl``
   * - ``clock-skew``
     - spread of clock arrival over the registers of the tile, and over
       every register of the strip and its tiles
     - 80 ps in a tile, 100 ps across the strip
     - ``clock_skew.tcl``
   * - ``cell-mix``
     - cells and taps over the tile's rows, and the share of SLVT cells
     - 52% within 4 points, SLVT at most 28% of cells
     - ``cell_mix.py``
   * - ``window-power``
     - power of each tile, of the strip's own cells and of the whole strip
       over spans of the workload that hold its 1,000-cycle windows, over
       some of those windows, and in the virus's full traffic
     - the virus at least the bound or the exact power of every 1,000-cycle
       window, whatever its start, for every tile and for the whole strip
     - ``window_power.py``
   * - ``ir-map``
     - static drop of each rail of each of the eight tiles under its own
       share of the virus, as a map and a list of hot spots
     - the tile's share, 0.6% of 0.7 V at the virus power
     - ``ir_map.py``
   * - ``ir-map-strip``
     - drop of every cell of each of the eight tiles in the strip, the
       strip's drop at the tile added to the tile's own, as one map per tile
     - 3% of 0.7 V (21 mV) at 1.25 times the virus power
     - ``ir_total.py``

Scan shift
----------

``scan_shift.py`` traces each chain of a netlist from ``scan_in[k]``
through buffers, inverters, scan flip-flops (``SI`` to ``QN``), lockup
latches and, at the strip, through each tile's own chain ``k``, to its scan
output. A chain that forks, stops, loops or ends at another output fails, and
so does a scan flip-flop on no chain. The trace gives each chain's length in
flip-flops and its polarity, since every ``SDFH`` stage inverts.

The script then writes a bench that holds ``scan_en``, ``test_mode`` and both
resets at 1, drives ``clk`` and ``ring_clk`` from one 100 MHz source as the
tester does, shifts a different PRBS-31 sequence into every chain at once and
compares each scan output, before every rising edge, with the bit shifted in
the chain's length earlier. A chain passes only if every bit from that shift
on matches. A compile error, a crash, a time-out or a missing chain result
fails the check.

``make scan-shift`` compiles the bench and the netlists in Verilator as a
two-state model. The combinational cells are the kit's own models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, read in place, and the LVT and
SLVT cells are the RVT models under their own names. Each flip-flop, latch and
clock gate keeps the gates of its kit model, and its state element becomes an
always block, so that registers update together after the clock tree has
settled and no delay is needed against clock branches of different depth. At
the strip the tile is compiled once as a separate model and used for all
eight instances. Unknown values are outside this check, and the four-state
check of the next section covers them. ``--simulator icarus`` runs the same
bench in four states with the kit's models as they are, with each flip-flop
and latch output delayed by 10 ps.

The strip's chains 0 to 7 pass all eight tiles, about 9,900 flip-flops each.
In four states the routed strip took Icarus about two and a half hours on
one thread. In two states the routed tile took about 2.3 minutes and the
routed strip about 10, almost all of it compiling, since the strip's shift
itself ran in about 7 s. A flattened strip had not left the
compiler's front end after 32 minutes, so the tile is kept as a model of its
own. That model is built one job at a time, because the compiler's make file
for a separate model verilates it twice at once under parallel make.
``scan-shift-tile`` and ``scan-shift-strip`` run the levels apart.

Unknown control outputs
-----------------------

The bench ``tb/own/lrf_strip_xcheck_tb.sv`` holds both resets low from time 0
for 40 ns, longer than the specification's 30 ns minimum, releases them and
runs 600 ``clk`` cycles. The far dies hold every receive bond high, as a die
in reset does, and the mesh and host leave their data unknown while valid is
low. On every falling edge from the fourth rising edge of its clock on, each
of ``flit_tx_credit``, ``flit_tx_ready``, ``flit_rx_valid``,
``bond_tx_ctrl``, ``ring_in_ready`` and ``ring_out_valid`` is compared with
``===`` against unknown. The specification lets a reset reach its ports by
the fourth edge, so earlier edges are not judged.

The simulator runs it in four states, from its make include under ``tools/``, on the RTL
(``xcheck-rtl``) and on both levels' netlists with the kit's cell models
(``xcheck-netlist``). ``xcheck-case`` runs it against a strip whose ring
output register takes no reset, which must fail.

Flat timing
-----------

``flat_timing.tcl`` reads the tile's and the strip's netlists, links the strip
with every tile as gates, and reads the tile's parasitics once for each tile
under its instance path (``read_spef -path``) and then the strip's. The
strip's constraints of the mode follow. Their port budgets take as reference
the register outside the tiles whose rising clock arrival at the loaded corner
is nearest the mean of those registers, computed on the flat design. This is
the rule of the strip's sign-off, which sees the tiles as macros. A mean over
every tile register as well would move the reference to other branches of the
tree with fractions of a picosecond. The report names the register of each
clock. In ``func`` the tile's own exception
at its scan inputs, which takes setup off them, is applied at each tile
instance's scan inputs, because linked flat the tile's constraints are not
read and chain data from one tile's scan output to the next tile's would
otherwise be timed as a functional path. With a built clock tree every clock
is propagated. Setup is judged at SS and hold at SS and FF, in ``func`` and
``shift``. The constraints' 5% derates apply, as in sign-off. The report
lists the worst endpoints and paths, and the unconstrained endpoints. These
are the paths that the strip's sign-off, which times each tile by its
Liberty view, cannot see whole: those that cross a tile's pins, with the
tile's own clock tree on one side and the strip's on the other.

Clock skew
----------

``clock_skew.tcl`` loads a level as flat timing does, with the clocks
propagated and the 5% derates removed, since skew is the tree's own spread.
For each clock it takes the rising-edge arrival at every register and latch
clock pin and reports the spread between the earliest and the latest, with
both pins named. The tile alone is held to 80 ps and the strip with its eight
tiles to 100 ps, at SS and FF. A level whose registers do not hang on tree
buffers (fewer than 90% of the clock pins) has no tree and fails.

Utilization and threshold voltages
----------------------------------

``cell_mix.py`` reads the tile's and the strip's DEF and the kit's LEFs.
Utilization is the area of cells and taps over the area of the rows, without
fill and decap cells, as the floorplan check counts it. The 4 points are the
floorplan check's margin on the specification's 52%. The SLVT share counts
every cell but taps, fill and decap cells, in the tile and in the strip with
its eight tiles. The strip's own cells are reported but not judged alone,
since the limit holds for the design.

Virus and workload power
------------------------

``window_power.py`` runs the strip's testbench on both levels' netlists
through the wrapper ``tb/own/lrf_power_tb.sv``, which instantiates the bench
unchanged and stops a run at the falling clock edge within a given cycle, or
at a given time. The whole ``+test=workload`` and ``+test=virus`` runs must
first pass on the netlists. The simulator writes the activity of the strip and
its eight tiles as SAIF, from time 0 to a given cycle, and the activity
between two cycles of the workload is the difference of two such files. The
virus's window is its full traffic, from ``virus_start_ns`` to
``virus_end_ns`` as the bench prints them, the window that the sign-off's
power section uses.

OpenROAD reads each part of such a piece of activity (``read_saif``) on its
level's DEF with its parasitics and the constraints of the functional mode,
at the typical corner. Each tile is judged on the tile's own layout with that
tile's activity, and the strip's own cells on the strip's layout. The whole
strip is the sum of its own cells and its eight tiles. One run of the power
analysis reads its layout once and then times its activity files in turn.
Each file takes about two minutes on the tile, nearly all of it in the power
analysis itself, and a few seconds on the strip. The tiles share one layout,
so a tile whose file matches an earlier tile's, but for the tile's own
instance name, takes that tile's figure. A file that leaves more than 5% of a
level's pins without activity fails, and so does a run that stops elsewhere
than asked, or an activity line that the script can't read.

Every window, whatever its start cycle, is covered by a bound that rests only
on the energy of a window being no more than that of a span that holds it. The
starts are cut into ranges by a grid every 1,000 cycles. A window that starts
between grid starts *a* and *b* lies inside the span from *a* to *b* plus
1,000 cycles, so the first spans are 2,000 cycles long. The power analysis
charges each toggle of a pin an energy that the layout's slews and loads set,
so the internal and switching energy of the cells outside the clock network
grows with the toggles that a longer span adds. The clock network and leakage
are taken at their highest power instead, never below a window's: the clock
network at the full rate of its clocks, which the power analysis gives before
it reads any activity, and the leakage of every cell of the level's DEF in
its leakiest state in the libraries. For each part the bound of a range is the
span's internal and switching power outside the clock network, times the
span's length over the window's, plus those two ceilings. The libraries weigh
the internal energy of many arcs by the state of the cell's other pins, so
the premise is tested rather than proved: every window that is timed exactly
must lie under the bound of each span that holds it.

Where a bound exceeds the virus, for a tile or for the whole strip, the range
is cut into equal pieces, each of which needs two more simulations, and every
piece gets its own span timed for the parts that need it. There are at least
two pieces, and as many as would clear the virus if the dynamic power stayed
at the present span's, which only saves simulations. A part keeps the lowest
bound of any span over the range. The
windows at both ends of a range are timed exactly once the range is one cycle
wide, and their power then replaces the bound. They are timed sooner where
the span's own power already exceeds the virus, since such a range most likely
holds a window that does. A run that would need more than 400 ranges fails.
No figure comes from a fit, and toggles only choose the windows that are
reported.

The check passes when the figure of every range, bound or exact, is at most
the virus for every tile and for the whole strip. A window that is timed
exactly and draws more than the virus fails the check. So does a window timed
exactly above the bound of a span that holds it, and any timed file whose
clock network draws more than the full-rate figure or that leaks more than the
ceiling, because each would break the bound. Each line also gives the highest
window timed exactly, the window of most toggles on the grid. ``bounds.txt``
lists every range with its span, the span's power and the figure of each part,
and ``windows.txt`` the toggles of every grid window. An interrupted run can be
resumed on the same inputs with ``--resume``, which keeps the simulations and
power figures that it left.

The project's tests run the script on a simulator and a timer that stand in
for the real ones. In one case the workload's last window has fewer toggles
than its first but more power than the virus. The earlier check, which bounded
untimed windows by a line through the timed windows' power against their
toggles, passed that case (15.0 mW against a virus of 16.0 mW), and this
check fails it on the exact power of that window (18.0 mW).

The strip's own cells are reported but not judged alone. The virus window is
kept as ``build/own/power/virus.saif``, with its start and end in ns and
cycles in ``virus_window.txt``, and ``make virus-activity`` writes the same
two files alone into ``build/own/virus``. The file is read with the scope
``lrf_power_tb/tb/dut`` for the strip and ``lrf_power_tb/tb/dut/u_tile_N`` for
tile N. Power comes from OpenROAD itself. On the same placed tile and the same
window the router's own timer gave a third more power, all of it in the
flip-flops and the clock network.

Drop map
--------

``ir-map`` reads the tile's routed DEF in OpenROAD once for each of the
eight tiles, with that tile's own activity in ``virus.saif``
(``lrf_power_tb/tb/dut/u_tile_N``), and runs ``analyze_power_grid`` on
``VDD`` and ``VSS``, fed at the tile's M6 supply pins. The eight runs take one
thread each and go side by side. ``ir_map.py`` draws the drop of each rail of
each tile as a PNG, lists the ten worst points with the cells beside them, and
judges the worst drop of the eight tiles, scaled to 1.25 times the virus
power, against the tile's share of the limit. The specification allows 3% at
1.25 times the virus power. The tile holds 0.6% of that (4.2 mV) at 1.25
times, and the strip's own share at the virus power is 1.8%. Static drop is
linear in current, so the drop at the virus power is scaled by 1.25. Until
commit 22b5c79 the check compared the unscaled drop with 4.2 mV and only
printed the scaled one. The files of tile N are ``build/own/ir_tiles/u_tile_N*``.

``ir-map-strip`` gives the drop map of each tile in the strip. The strip's
sign-off run writes the voltage of its grid at each tile's supply node into
``VDD.voltage.csv`` and ``VSS.voltage.csv``. ``ir_total.py`` adds that drop to
the tile's own drop at every cell of that tile's own map, on each rail, scales
the sum by 1.25 and compares every cell against 21 mV. It prints the worst
cell of each tile and rail and writes one picture per tile,
``ir_total_u_tile_N.png``, with the map of ``VDD`` above that of ``VSS``, the
tile's outline, a cross at the worst cell, and a scale in millivolts and in
percent of 0.7 V with the limit marked. The pictures go to
``build/own/ir_strip`` unless ``IR_MAPS`` names another folder, and
``IR_STRIP`` names the folder of the strip's voltage files. A missing file, a
line that does not parse, an empty map, or a tile that does not appear exactly
once in the strip's file fails the check.

Results on the routed levels
----------------------------

On release 1.7's layouts of revision 5 at release 1.2's clock (*Runs*, release 1.7), scan shift
passed for every chain at both levels, the four-state check passed, flat timing passed in both
modes (setup +36.5 ps at SS, hold +7.2 ps at FF), clock skew was 20.4 ps in the tile and 56.1 ps
in the strip with its tiles at SS, and cell mix passed with the tile at 55.7% of its rows (7,240.7
of 12,994.6 um2) and 1.3% SLVT. Each tile's own map read 4.17 mV on ``VSS`` at 1.25 times the
power against 4.20 mV, and the drop per instance in the strip 17.69 mV (2.53%) on ``VSS`` of tile 4 against 21 mV. The window power check had not ended on these layouts; on release 1.5's layouts of revision 3 the virus drew at least 1.013 times the power of any 1,000-cycle window of the workload in each tile and 1.035 times in the strip. On the
grade's layouts scan shift, the four-state check and flat timing passed (setup +6.6 ps at SS,
hold +7.1 ps at FF), clock skew was 20.9 ps in the tile and 62.6 ps in the strip, and cell mix
failed on the tile's 56.04% of its rows (7,281.7 of 12,994.6 um2), 0.04 points beyond 52% within
4 points, with 2.2% SLVT. Each tile's map read 2.79 mV at 1.25 times the power, and the drop per
instance was not run either. The window power check had not ended either; on revision 3's grade layouts it read at least 1.006 times for each tile and 1.037 for the strip. The figures that follow are release 1.2's.

The release 1.2 run of ``make signoff`` on commit 8d5e262, on the ECO
layouts of revision 2, passed every check: scan shift of every chain at both
levels, the four-state check, flat timing (setup +3.4 ps at SS, hold +3.7 ps
at FF), clock skew (23.0 ps tile, 57.5 ps strip with its tiles, at SS), cell
mix (tile 55.8%, SLVT 1.1% in the tile and in the strip with its tiles),
window power, each tile's drop map (worst 3.00 mV, 0.429%, on ``VSS``), the
drop per instance in the strip (worst 17.17 mV on ``VSS`` of tile 3 against
21 mV) and the clock arrivals against release 1.1 (mean shift +0.19 ps at SS
and +0.09 ps at FF). The check lines are in the run record of release 1.2.
That run is the first complete one of the span bound above. Release 1.1's run
bounded the windows that it did not time by a line through the timed
windows' power against their toggles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - tile 0
     - tiles 1 to 7
     - whole strip
   * - virus over its full traffic (cycles 1,890 to 3,490)
     - 32.403 mW
     - 32.407 mW
     - 281.20 mW
   * - window from cycle 3,000 to 4,000, the highest timed exactly
     - 28.313 mW
     - 28.319 mW
     - 240.09 mW
   * - highest figure of the 23 start ranges, bound of the span from
       cycle 3,000 to 4,166 for the starts 3,000 to 3,166
     - 32.201 mW (virus 1.006 times higher)
     - 32.208 mW (1.006 times)
     - 273.04 mW (1.030 times)

The tile's ceilings are 7.328 mW for the clock network at the full rate and
0.171 mW of leakage. The strip's own cells have 2.315 mW and 0.060 mW. The
run timed 241 span figures and 9 window figures of one part each, 78 of them
taken from a tile with the same activity, and took 98 minutes on four
threads.
The table below gives the earlier run of every check on the layouts of commit
16d4978, the routed tile (47,260 cells) and the routed strip on its views,
release 1.0's layouts.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10

   * - check
     - figure
     - verdict
   * - ``scan-shift``
     - tile: eight chains of 1,238 to 1,240 flip-flops, every bit out after
       exactly its chain's length. Strip: chains 0 to 7 of 9,904 to 9,920
       flip-flops through the eight tiles and chains 8 and 9 of 1,177, every
       bit out after exactly its chain's length
     - pass
   * - ``xcheck``
     - no unknown control output after reset, on the RTL and on both routed
       netlists
     - pass
   * - ``flat-timing``
     - setup +1.8 ps in ``func`` and +2.0 ps in ``shift`` at SS
       (``scan_out[1]``, the tiles' own scan-output latch). Hold +2.2 ps at FF
       in both modes (``flit_rx_data[646]``), +21.5 ps at SS
     - pass
   * - ``clock-skew``
     - tile: ``clk`` 26.1 ps at SS and 19.3 ps at FF, ``ring_clk`` 5.9 ps.
       Strip with its tiles: ``clk`` 50.2 ps at SS and 36.8 ps at FF over
       80,855 registers, ``ring_clk`` 20.6 ps and 14.5 ps
     - pass
   * - ``cell-mix``
     - tile utilization 57.2% (7,429.2 um2 of cells and taps in 12,994.6 um2
       of rows; 53.9% placed), SLVT 0.6% of the tile's 47,260 cells and 0.7%
       of the strip's 397,739 with its tiles
     - fail
   * - ``window-power``
     - virus over its full traffic (cycles 1,890 to 3,490) against the
       workload's highest timed window (cycles 2,500 to 3,500): tile 0
       35.00 mW against 30.16 mW, tiles 1 to 7 35.02 mW against 30.18 mW,
       whole strip 301.3 mW against 254.6 mW. Bound of every window,
       whatever its start, on a grid halved to 125 cycles over starts 1,875
       to 3,125: at most 33.87 mW for a tile (1.033 times below the virus,
       tile 0) and 285.4 mW for the whole strip (1.056 times)
     - pass
   * - ``ir-map``
     - each tile under its own activity (35.00 mW tile 0, 35.02 mW tiles 1
       to 7): ``VDD`` drops 2.88 mV (0.411%) at x 47.4, y 21.3 um and
       ``VSS`` 2.91 mV (0.416%) at the bond registers of receive group 6 in
       every tile, against 4.2 mV (0.6%)
     - pass
   * - ``ir-map-strip``
     - at 1.25 times the virus power, the worst instance of every tile lies
       between 10.2 and 18.1 mV; tile 4 ``VSS`` 18.12 mV (2.589%), of which
       the strip 11.58 mV and the tile 2.91 mV before scaling, against 21 mV
     - pass

Flat hold passed once the tile's shift constraints budgeted the strip's two
clock trees into each tile and the strip's port hold was judged against the
register nearest the mean on the routed database (*Runs*, flat hold across
the hierarchy). The tile's utilization rose from the placed 53.9% with the
clock tree and hold cells.
