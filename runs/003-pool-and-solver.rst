Run 003: smaller line-buffer pool and shorter solver stages
===========================================================

Run 001 left the pool at three times its planned size and run 002 showed the
solver's multiply stage 1.33 ns short. Commit ``1074294`` changed both.

The pool now computes each bank's two addresses once, rotates each set of
captured words once instead of selecting from twelve banks at every port,
clamps rows as words enter the windows, keeps only the bytes that a select
can reach, and merges the row and column selects into one stage. The solver
captures its inputs in a stage of their own, splits each multiply into three
parts and tests for saturation beside the first quotient bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 and 002
     - Run 003
   * - Cells
     - 132,153
     - 115,217
   * - Pool cells (synthesized alone)
     - 40,119
     - 23,530
   * - Standard-cell area, scan-inserted
     - 1.472 mm2
     - 1.283 mm2
   * - Die at 52%
     - 3182.50 x 2174.28 um (6.92 mm2)
     - 3094.64 x 2098.12 um (6.49 mm2)
   * - Setup WNS, TNS at placement
     - -1.33 ns, -141.53 ns
     - -1.43 ns, -258.28 ns

The solver paths left the top of the list, and the worst path became the
43-bit comparison of the saturation test, which synthesis had built as a
carry chain of 23 gates. Synthesis spends any spare time on area, so every
stage that holds an adder ends close to zero slack before placement, and
placement wires push the longest over. Runs 004 and 005 deal with that.
