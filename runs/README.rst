Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with the constraints of
its level, unless the row says otherwise. Timing at placement has ideal clocks, so hold is
repaired only after the clock tree. Overflow is the placer's final density overflow for a
placed run and the tracks over capacity after global routing for a routed one. Timing of a
routed run is sign-off's on extracted parasitics at SS, and DRC counts the router's markers and
the sign-off deck's markers beyond those that stock blocks have. Area is the area of standard
cells without taps and fill, outside the tiles at the strip. Cells count the same way, and
synthesis rows count the netlist.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - XOR networks as written
     - tile
     - synthesis
     - -106 (estimate)
     -
     -
     -
     -
     - 6,549.6
     - 44,617
     - ``tile_synth_checksum.rst``
   * - XOR networks as trees
     - tile
     - synthesis
     - +4 (estimate)
     -
     -
     -
     -
     - 6,403.1
     - 43,862
     - ``tile_synth_checksum.rst``
   * - depth 2, 3 and 4
     - tile
     - synthesis
     - 0, +1, +2 (estimate)
     -
     -
     -
     -
     - 5,789.1, 6,456.8, 7,149.0
     - 39,617, 44,207, 49,235
     - ``tile_deskew_depth.rst``
   * - first placement, draft constraints
     - tile
     - detailed placement
     - +33.3
     - 0
     - +25.8
     - 0.099
     -
     - 7,419.6
     - 46,705
     - ``tile_columns.rst``
   * - bond pins in column order only
     - tile
     - detailed placement
     - +32.7
     - 0
     - -92.0
     - 0.098
     -
     - 7,472.3
     - 46,582
     - ``tile_columns.rst``
   * - column regions
     - tile
     - global placement, failed
     -
     -
     -
     -
     -
     -
     -
     - ``tile_columns.rst``
   * - port registers held
     - tile
     - detailed placement
     - +36.1
     - 0
     - -92.1
     - 0.098
     -
     - 7,495.1
     - 46,936
     - ``tile_columns.rst``
   * - stitched cells off the supply
     - tile
     - checks, failed
     - +36.1
     - 0
     - -92.1
     - 0.098
     -
     - 7,495.1
     - 46,936
     - ``tile_checks.rst``
   * - as handed over (``make ci-flow``)
     - tile
     - detailed placement, checks, equivalence
     - +48.9
     - 0
     - -92.9
     - 0.098
     -
     - 7,501.8
     - 47,010
     -
   * - depth 2 outline (``make ci-flow``)
     - tile
     - detailed placement, checks, equivalence
     - -6.5
     - -6.5
     - -92.4
     - 0.101
     -
     - 6,969.5
     - 43,398
     - ``tile_outline_depth2.rst``
   * - clock tree, functional constraints only
     - tile
     - clock tree and repair
     -
     -
     - -127.2
     -
     -
     -
     -
     - ``tile_clock_tree.rst``
   * - both modes repaired
     - tile
     - global routing
     - +20.7 (estimate)
     - 0
     - -123.7
     -
     -
     -
     -
     - ``tile_clock_tree.rst``
   * - chains stitched again by clock leaf, first sign-off
     - tile
     - routed, sign-off
     - +26.8
     - 0
     - -132.5
     - 1
     - 0
     - 7,379.9
     - 47,474
     - ``tile_signoff.rst``
   * - global routing at 0.2
     - tile
     - routed, sign-off of the layout groups
     - +29.4
     - 0
     - -129.8
     - 0
     - 0
     - 7,371.4
     - 47,439
     - ``tile_signoff.rst``
   * - constraints corrected, second sign-off (handed over)
     - tile
     - routed, GDS, whole sign-off
     - +69.5
     - 0
     - +6.9
     - 0
     - 0
     - 7,363.0
     - 47,143
     - ``tile_second_pass.rst``
   * - placer alone
     - strip
     - detailed placement
     - -86.3
     - -86.3
     - +19.3
     -
     -
     -
     - 13,576
     - ``strip_reset_tree.rst``
   * - reset tree held, stage at the west end
     - strip
     - detailed placement
     - -108.0
     - -108.0
     - +21.7
     -
     -
     -
     -
     - ``strip_reset_tree.rst``
   * - resets at the middle
     - strip
     - detailed placement
     - -192.6
     - -682.1
     - +17.4
     -
     -
     -
     -
     - ``strip_reset_tree.rst``
   * - constraints read at the floorplan only
     - strip
     - detailed placement
     - -194.4
     - -194.4
     - +20.6
     -
     -
     -
     -
     - ``strip_reset_tree.rst``
   * - as handed over
     - strip
     - detailed placement, checks, equivalence
     - +10.4
     - 0
     - +28.6
     - 0.100
     -
     - 1,711.9
     - 13,359
     -
   * - tree builder's tree on the placed tile's views
     - strip
     - clock tree
     - -49.1 (estimate)
     - -421.3
     - -123.3
     -
     -
     -
     -
     - ``strip_clock_tree.rst``
   * - routed, functional mode repaired
     - strip
     - routed, sign-off timing
     - -133.2
     - -907.4
     - -576.7 (removal in shift)
     -
     - 0
     -
     -
     - ``strip_repair.rst``
   * - both modes repaired, tile's first routed views
     - strip
     - routed, sign-off timing
     - -0.8
     - -0.8
     - -62.7
     -
     - 0
     -
     -
     - ``strip_repair.rst``
   * - grid as floorplanned, drop 3.39%
     - strip
     - routed, sign-off drop
     -
     -
     -
     -
     - 0
     -
     -
     - ``strip_power_grid.rst``
   * - grid widened, tiles balanced after routing
     - strip
     - routed, GDS, sign-off timing and drop
     - +83.3
     - 0
     - +5.6
     - 2
     - 0
     - 2,191.8
     - 18,976
     - ``strip_repair.rst``, ``strip_clock_tree.rst``, ``strip_power_grid.rst``
   * - M9 within the deck's width, whole sign-off (handed over)
     - strip
     - routed, GDS, whole sign-off
     - +62.2
     - 0
     - +4.4
     - 2
     - 0
     - 2,155.4
     - 18,392
     - ``strip_signoff.rst``
   * - rebuilt from an empty build folder
     - tile
     - routed, GDS, whole sign-off
     - +69.5
     - 0
     - +6.9
     - 0
     - 0
     - 7,363.0
     - 47,143
     - ``rebuild_virus_window.rst``
   * - drop over the virus's full traffic
     - tile
     - routed, GDS, whole sign-off
     - +69.5
     - 0
     - +6.9
     - 0
     - 0
     - 7,363.0
     - 47,143
     - ``rebuild_virus_window.rst``
   * - hold padded with the kit's delay cells
     - tile
     - routed, GDS, clock reports
     - +38.6 (flow)
     - 0
     - +7.5 (flow)
     -
     - 0
     -
     - 45,671
     - ``rebuild_virus_window.rst``
   * - on the views of the tile with delay cells
     - strip
     - routed, GDS, final report
     - +1.3 (flow)
     -
     -
     -
     - 0
     - 2,367.8
     - 20,893
     - ``rebuild_virus_window.rst``
   * - M5 pairs doubled over the flit ports
     - tile
     - routed, GDS, whole sign-off
     - +47.7
     - 0
     - +3.1
     - 0
     - 0
     - 7,378.4
     - 47,234
     - ``rebuild_virus_window.rst``
   * - on the views of that tile
     - strip
     - routed, GDS, whole sign-off
     - +68.2
     - 0
     - +6.3
     - 0
     - 0
     - 2,229.0
     - 19,365
     - ``rebuild_virus_window.rst``
   * - scan output latches on an earlier net of their branch
     - strip
     - routed, GDS, sign-off timing and clocks, flat timing
     - +82.0 (flat +20.4)
     - 0
     - +4.6 (flat -1.3 at FF)
     - 0
     - 0 (router)
     - 2,198.0
     - 18,973
     - ``strip_scan_lockup.rst``
   * - global routes padded only under the hold margin
     - tile
     - routed, GDS, slack, electrical and clocks (trial, not kept)
     - +46.8
     - 0
     - +3.0
     - 0
     - 0, deck not run
     - 7,333.6
     - 46,700
     - ``tile_hold_classes.rst``
   * - M7 every 0.675 um over the tiles, M8 pairs at 6.0 um, scan latches on an earlier net
     - strip
     - routed, GDS, whole sign-off (OPEN)
     - +82.7
     - 0
     - +1.6
     - 0
     - 0
     - 2,286.1
     - 19,821
     - ``strip_grid_tiles.rst``
   * - shift hold from ``ring_clk`` into ``clk`` at 38 ps (release 1.0)
     - tile
     - routed, GDS, release run (PASS)
     - +60.0
     - 0
     - +0.7
     - 0
     - 0
     - 7,388.9
     - 47,260
     - ``flat_hold.rst``
   * - port hold padded after the last balance (release 1.0)
     - strip
     - routed, GDS, release runs
     - +63.0
     - 0
     - +2.0
     - 0
     - 0
     - 2,244.9
     - 19,659
     - ``flat_hold.rst``
   * - hold budgets from the strip's guarantees (release 1.1)
     - tile
     - routed, GDS, release run (PASS)
     - +62.5
     - 0
     - +6.9
     - 0
     - 0
     - 7,188.8
     - 44,973
     - ``tile_hold_budgets.rst``, ``release_1_1.rst``
   * - tiles balanced to their spines, no skew on purpose (release 1.1)
     - strip
     - routed, GDS, release run (PASS)
     - +74.5
     - 0
     - +2.5
     - 0
     - 0
     - 2,417.4
     - 21,696
     - ``tile_hold_budgets.rst``, ``release_1_1.rst``
   * - revision 2 ECO, every changed cone copied whole (trial)
     - tile
     - routed, GDS, own checks
     - not kept
     - 0
     - not kept
     - 0
     - 0
     - 7,241.6
     - 45,538
     - ``eco_revision2.rst``
   * - revision 2 ECO, nets matched by values on 2,048 patterns (trial)
     - tile
     - routed, GDS, equivalence refuted
     - +38.0
     - 0
     - +6.9
     - 0
     - 0
     - 7,193.3
     - 45,024
     - ``eco_revision2.rst``
   * - revision 2 ECO, values and support on 16,384 patterns (release 1.2)
     - tile
     - routed, GDS, release run (PASS)
     - +37.0
     - 0
     - +6.9
     - 0
     - 0
     - 7,204.5
     - 45,156
     - ``eco_revision2.rst``, ``release_1_2.rst``
   * - the strip of release 1.1 around revision 2 of the tile (release 1.2)
     - strip
     - routed, GDS, release run (PASS)
     - +74.4
     - 0
     - +2.1
     - 0
     - 0
     - 2,417.4
     - 21,696
     - ``release_1_2.rst``
   * - 1.25 GHz grade, release 1.2's grid
     - tile
     - routed, GDS, sign-off slack, power and drop
     - +28.6
     - 0
     - +3.2
     - not kept
     - 0
     - 7,235.3
     - 45,386
     - ``grade_1250.rst``
   * - 1.25 GHz grade on that tile
     - strip
     - routed, GDS, sign-off slack
     - +21.8
     - 0
     - -1.5 (74 ends, -36.4)
     - not kept
     - 0
     - 2,357.4
     - 20,934
     - ``grade_1250.rst``
   * - 1.25 GHz grade, M5 at 2.7 um over the whole tile (grid A)
     - tile
     - routed, GDS, own drop map
     - +20.1 (flow)
     - 0
     - +3.7 (flow)
     - 4 tracks
     - 0
     - 7,201.5
     - 44,941
     - ``grade_1250.rst``
   * - 1.25 GHz grade, grid A and an M6 pair over the north rows (grid B)
     - tile
     - routed, GDS, own drop map
     - +23.5 (flow)
     - 0
     - +5.5 (flow)
     - not read
     - 0
     - 7,210.9
     - 45,288
     - ``grade_1250.rst``
   * - 1.25 GHz grade with grid A, recording run
     - tile
     - routed, GDS, recording run
     - +27.3
     - 0
     - +3.8
     - 4 tracks
     - 0
     - 7,201.5
     - 44,941
     - ``grade_1250.rst``, ``release_1_3.rst``
   * - 1.25 GHz grade, ports under 10 ps of hold buffered, recording run
     - strip
     - routed, GDS, recording run
     - +38.4
     - 0
     - +6.9
     - 18 tracks
     - 0
     - 2,308.5
     - 20,386
     - ``release_1_3.rst``
   * - 1.25 GHz grade, release run (release 1.3)
     - tile
     - routed, GDS, release run (FAIL on the open bench cases)
     - +27.3
     - 0
     - +3.8
     - 4 tracks
     - 0
     - 7,201.5
     - 44,941
     - ``release_1_3.rst``
   * - 1.25 GHz grade, release run (release 1.3)
     - strip
     - routed, GDS, release run (FAIL on the open bench cases)
     - +38.4
     - 0
     - +6.9
     - 18 tracks
     - 0
     - 2,308.5
     - 20,386
     - ``release_1_3.rst``
   * - 1.25 GHz grade with the grade's bench, release run (release 1.3, commit c9190e9)
     - tile
     - routed, GDS, release run, SIGNOFF PASS
     - +27.3
     - 0
     - +3.8
     - 4 tracks
     - 0
     - 7,201.5
     - 44,941
     - ``release_1_3.rst``
   * - 1.25 GHz grade with the grade's bench, release run (release 1.3, commit c9190e9)
     - strip
     - routed, GDS, release run, SIGNOFF PASS
     - +38.4
     - 0
     - +6.9
     - 18 tracks
     - 0
     - 2,308.5
     - 20,386
     - ``release_1_3.rst``
   * - revision 3 at 888.8 ps, release run (release 1.4, commit 777f59a)
     - tile
     - routed, GDS, release run, SIGNOFF PASS
     - +60.9
     - 0
     - +4.4
     - not read
     - 0
     - 7,226.2
     - 45,297
     - ``release_1_4.rst``
   * - revision 3 at 800 ps, release run (release 1.4, commit 777f59a)
     - tile
     - routed, GDS, release run, SIGNOFF PASS
     - +29.9
     - 0
     - +4.9
     - not read
     - 0
     - 7,239.8
     - 45,302
     - ``release_1_4.rst``
   * - revision 3 at 888.8 ps, tile latency 1.3 times, release run (release 1.4, commit 6c15f66)
     - strip
     - routed, GDS, release run, SIGNOFF PASS
     - +81.1
     - 0
     - +7.0
     - not read
     - 0
     - 2,251.0
     - 19,574
     - ``release_1_4.rst``
   * - revision 3 at 800 ps, tile latency 1.4 times and a buffer resize, slack check (commit ddae77e)
     - strip
     - routed, GDS, clock targets met, setup open
     - -14.5
     - -378.2
     - met
     - not read
     - 0
     - not read
     - 23,907
     - ``release_1_4.rst``
   * - revision 3 at 800 ps, port hold cells resized with shared clock credit, ring_clk lead buffer (trial 2)
     - strip
     - routed, GDS, slack check passed, flat timing -34.4 ps
     - met
     - 0
     - met
     - not read
     - not read
     - not read
     - not read
     - ``release_1_5.rst``
   * - revision 3 at 800 ps, port hold cells resized without that credit (trial 3, commit adee57a)
     - strip
     - routed, GDS, slack check and flat timing passed
     - +2.8
     - 0
     - +5.3
     - not read
     - not read
     - not read
     - 23,908
     - ``release_1_5.rst``
   * - revision 3 at 800 ps, release run (release 1.5, commit 5c06530)
     - strip
     - routed, GDS, release run, SIGNOFF PASS
     - +2.8
     - 0
     - +5.3
     - not read
     - 0
     - 2,611.1
     - 23,908
     - ``release_1_5.rst``
   * - revision 4 at 888.8 ps, release 1.5's settings
     - tile
     - routed, GDS, utilization 56.1%
     - not read
     - not read
     - not read
     - not read
     - not read
     - 7,251.2
     - 45,354
     - ``release_1_6.rst``
   * - revision 4 at 888.8 ps, setup repair on the tree a few cells at a time
     - tile
     - routed, GDS, utilization 55.8%; its strip's spines 80 to 130 ps late on the global routes
     - not read
     - not read
     - not read
     - not read
     - not read
     - 7,212.7
     - 45,172
     - ``release_1_6.rst``
   * - revision 4 at 888.8 ps, setup repair on the global routes a few cells at a time (commit f6e74ed)
     - tile
     - routed, GDS, records, utilization 56.02%
     - +38.9
     - 0
     - +6.5
     - not read
     - 0
     - 7,240.0
     - 45,170
     - ``release_1_6.rst``
   * - revision 4 at 800 ps, setup repair on the global routes a few cells at a time (commit 45385f0)
     - tile
     - routed, GDS, records
     - +35.1
     - 0
     - +4.9
     - not read
     - 0
     - 7,214.8
     - 45,117
     - ``release_1_6.rst``
   * - revision 4 at 888.8 ps, tile latency 1.3 times, on the kept tile
     - strip
     - routed, GDS, 2 clock targets missed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``release_1_6.rst``
   * - revision 4 at 888.8 ps, tile latency 1.4 times
     - strip
     - routed, GDS, 1 clock target missed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``release_1_6.rst``
   * - revision 4 at 888.8 ps, tile latency 1.5 times
     - strip
     - routed, GDS, 2 clock targets missed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``release_1_6.rst``
   * - revision 4 at 888.8 ps, tile latency 1.4 times, balance buffer taken out (commit 518895d)
     - strip
     - routed, GDS, clock targets met, records
     - +80.6
     - 0
     - +7.7
     - not read
     - not read
     - 2,326.0
     - 20,309
     - ``release_1_6.rst``
   * - revision 4 at 800 ps, tile latency 1.4 times (commit 45385f0)
     - strip
     - routed, GDS, clock targets met, records
     - +8.0
     - 0
     - +4.9
     - not read
     - not read
     - 2,396.4
     - 21,187
     - ``release_1_6.rst``
   * - revision 4 at 888.8 ps, release run (release 1.6, commit 0685312)
     - tile
     - routed, GDS, release run, SIGNOFF PASS
     - +38.9
     - 0
     - +6.5
     - not read
     - 0
     - 7,240.0
     - 45,170
     - ``release_1_6.rst``
   * - revision 4 at 800 ps, release run (release 1.6, commit f6e74ed)
     - tile
     - routed, GDS, release run, SIGNOFF PASS
     - +35.1
     - 0
     - +4.9
     - not read
     - 0
     - 7,214.8
     - 45,117
     - ``release_1_6.rst``
   * - revision 4 at 888.8 ps, release run (release 1.6, commit cfcc93b)
     - strip
     - routed, GDS, release run, SIGNOFF PASS
     - +80.6
     - 0
     - +7.7
     - not read
     - 0
     - 2,326.0
     - 20,309
     - ``release_1_6.rst``
   * - revision 4 at 800 ps, release run (release 1.6, commit ded05c3)
     - strip
     - routed, GDS, release run, SIGNOFF PASS
     - +8.0
     - 0
     - +4.9
     - not read
     - 0
     - 2,396.4
     - 21,187
     - ``release_1_6.rst``
   * - revision 5 at 888.8 ps, hold pass after routing, release run (release 1.7, commit be11984)
     - tile
     - routed, GDS, release run, SIGNOFF PASS
     - +47.3
     - 0
     - +6.7
     - not read
     - 0
     - 7,200.4
     - 44,868
     - ``release_1_7.rst``
   * - revision 5 at 800 ps, hold pass after routing, release run (commit be11984)
     - tile
     - routed, GDS, release run, SIGNOFF FAIL on one planted fault's build
     - +40.5
     - 0
     - +6.7
     - not read
     - 0
     - 7,241.4
     - 45,281
     - ``release_1_7.rst``
   * - revision 5 at 888.8 ps, release 1.6's settings, release run (release 1.7, commit be11984)
     - strip
     - routed, GDS, records, every clock target met, release run, SIGNOFF PASS
     - +55.2
     - 0
     - +7.7
     - not read
     - not read
     - 2,492.7
     - 22,439
     - ``release_1_7.rst``
   * - revision 5 at 800 ps, release 1.6's settings
     - strip
     - routed, GDS, records, every clock target met
     - +1.6
     - 0
     - +6.4
     - not read
     - not read
     - 2,486.1
     - 22,532
     - ``release_1_7.rst``

The handed-over tile of depth 3 had 10,775 flip-flops in eight chains, 2.5% of its cells in
SLVT and 54.2% utilization. Its worst path at placement ran through the transmit schedule
decoder. At depth 2 the placed tile has 9,928 flip-flops, 1.7% SLVT and 53.6% utilization, and
its worst path at placement runs through the receive schedule. The routed tile has 47,143
cells, 3,385 of them hold buffers and 503 clock buffers, at 56.7% utilization. It meets
setup by 69 ps and hold by 7 ps in both modes at every corner, and its static drop is 0.34%
against the tile's share of 0.6%.
The placed strip had 2,358 flip-flops in chains 8 and 9 and 0.3% SLVT. Both placed netlists,
scan stitched and ``scan_en`` held at 0, were proved equal to the RTL. The routed strip has
18,392 cells of its own, 2,951 of them hold cells and 329 in the clock trees, 0.7% in SLVT,
and its static drop from the bumps is 1.47% against the strip's share of 1.8%.

Trial global routes of both handed-over levels, outside the flow, used 30.3% of the tile's
tracks on M2 to M6, with one edge over by one track, and 4.1% of the strip's on M2 to M7,
with none.
