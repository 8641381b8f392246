Run 001: first synthesis and the choice of LANES
================================================

The first synthesis of the full RTL, at commit ``e5c8abb`` with
``LANES = 2``, used the project's synthesis settings (slow corner, registers
kept by name and polarity, clock gates kept).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 132,140
   * - Buffers and ties
     - 948
   * - Logic cells (the sizing count)
     - 131,192
   * - Registers
     - 23,579 (5,842 with enables)
   * - Clock gates
     - 10
   * - Standard-cell area
     - 1,324,294 um2
   * - Estimated slack at 10 ns
     - +0.18 ns

The specification estimated about 90,000 cells. The line-buffer pool came
out at about 45,000 cells against 14,000 planned, the gradient array at
about 24,000 against 19,000 and the accumulators at about 13,000 against
9,000. Each solver lane came out at its planned 18,000.

``LANES`` stays at 2. With one lane the engine solves one vector a cycle, so
a frame pair takes about 730,000 cycles against the specification's limit of
400,000, and the plan's floorplan needs at least 0.75 mm2 of cells in the
band. At 131,192 cells the count is far from the estimate, so the estimate
in the specification was corrected and the area of the pool was taken up
as work (run 003).

At 1.47 mm2 of scan-inserted cells, 52% of the placeable area gives a die of
3182.50 x 2174.28 um (6.92 mm2), just inside the 7 mm2 limit of the
specification.
