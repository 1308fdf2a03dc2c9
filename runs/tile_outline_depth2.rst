Tile outline at deskew depth 2
==============================

The tile is now built at ``DESKEW_DEPTH`` 2, so its outline was fixed again from the depth-2
netlist at 52% and 4:1. The floorplan script reports the netlist's area with every flip-flop
counted as its scan twin::

   cells 40976
   netlist area 6021.2 um2, with scan flops 6744.7 um2
   core 228.096 x 56.970 um, 12994.6 um2
   utilization 51.9% with scan flops

The core needs 12,971 um\ :sup:`2`, 56.94 um high at 4:1. That is 211 rows (56.97 um), and
228.096 um is the next multiple of 0.432 um beyond the width that the area needs.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 3 outline
     - depth 2 outline
   * - die (um)
     - 237.168 x 61.02
     - 230.256 x 59.13
   * - core (um)
     - 235.008 x 58.86
     - 228.096 x 56.97
   * - synthesized cells
     - 44,124
     - 40,976
   * - placed cells
     - 47,010
     - 43,398
   * - placed cell area (um2)
     - 7,501.8
     - 6,969.5
   * - utilization
     - 54.2%
     - 53.6%
   * - flip-flops, chains
     - 10,775, 1,343 to 1,346
     - 9,928, 1,238 to 1,240
   * - worst setup slack at placement (ps)
     - +48.9
     - -6.5
   * - worst hold slack at placement (ps)
     - -92.9
     - -92.4
   * - SLVT
     - 2.5%
     - 1.7%

``make ci-flow`` passed on the new outline: the placed checks, the floorplan check (outline
3.89:1, 53.9% of the core in cells and taps) and the equivalence of the placed netlist with
``scan_en`` held at 0. It took 46 s on 6 threads once synthesis had run, and synthesis takes
26 s.

The one failing endpoint at placement is ``u_rx_sched.mode[2]``, whose receive schedule path
from the repair map ends in an ``OA331x1`` driving the 8.6 fF data pin of an ``SDFHx4``. Its
slack of -6.5 ps is left to the repair after the clock tree. Hold is repaired only after the
tree, as before.
