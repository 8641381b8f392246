Run 006: one more stage in the column sums and the cross products
=================================================================

Run 005 left setup 0.71 ns short at placement, on two structures: the
accumulators' column sums, with three full adders and a 25-bit carry chain
in one stage, and the gradient's cross products, one multiply a stage behind
the wire from the window bus. Commit ``99e31af`` sums the eleven weighted rows
in two stages of two adder levels and one carry-propagate adder each, picks
the history terms a stage earlier so that their wide select no longer sits
in front of the adders, and splits each cross product into two digit
multiplies joined in the next stage. The latency from the window bus to the
solver output grows from 27 to 30 cycles and the workload from 364,954 to
364,957 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Cells
     - 115,217
     - 121,567
   * - Registers
     - 21,702
     - 25,005
   * - Scan-inserted cell area
     - 1.283 mm2
     - 1.388 mm2
   * - Die
     - 3094.64 x 2098.12 um (6.49 mm2)
     - 3143.86 x 2125.32 um (6.68 mm2)
   * - Setup WNS, TNS at placement
     - -0.71 ns, -77.23 ns
     - -0.14 ns, -0.55 ns
   * - Hold WNS at placement
     - +0.60 ns
     - +0.64 ns
   * - Band density, west, middle, east
     - 61.0%, 59.8%, 62.4%
     - 60.3%, 59.9%, 62.5%
   * - Channel density
     - 32.5 to 36.3%
     - 32.9 to 35.7%
   * - Worst read pin to capture register
     - 69.2 um
     - 69.2 um
   * - Chains
     - 16 of 1,356 or 1,357
     - 16 of 1,562 or 1,563

Four endpoints still miss, by 0.07 to 0.14 ns, within the 5% that the
placement target allows:

.. code-block:: text

   u_gradient.product_xt[0][15]$_DFF_P_/D     9.18    9.32   -0.14 (VIOLATED)
   u_accum.column_sum[2][1][15]$_DFF_P_/D     9.22    9.35   -0.13 (VIOLATED)
   u_gradient.product_xt[0][17]$_DFF_P_/D     9.22    9.31   -0.09 (VIOLATED)
   u_gradient.ix[8][8]$_DFF_P_/D              9.17    9.24   -0.07 (VIOLATED)

Setup repair after the clock tree is expected to close these. The gradient's
first stage (window to Ix) was not changed and is among them.
