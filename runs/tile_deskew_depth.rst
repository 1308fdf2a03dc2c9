Tile size by deskew depth
=========================

The tile was synthesized at each allowed ``DESKEW_DEPTH`` with the same script and
constraints, on the RTL of one moment. The specification estimates 25,000 cells a tile.

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - cells
     - registers
     - area (um2)
     - against 25,000
   * - 2
     - 39,617
     - 9,615
     - 5,789.1
     - 1.58 times
   * - 3
     - 44,207
     - 10,775
     - 6,456.8
     - 1.77 times
   * - 4
     - 49,235
     - 11,895
     - 7,149.0
     - 1.97 times

Each step of depth adds 64 flip-flops to each of the eight deskew FIFOs and their read
multiplexers, about 5,000 cells. A third of the cells are flip-flops, and each flip-flop with
an enable takes a multiplexer and an inverter, since the kit's flip-flops have neither an
enable nor a true output. Depth 3 stays, as planned. Depth 4 would come within 2% of the
tile's locked ceiling of 50,000.

The strip's own logic is 7,259 cells (2,351 registers) against the estimated 13,000.
