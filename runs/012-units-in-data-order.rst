Run 012: units held in data-flow order
======================================

In run 011 the placer put most of the gradient registers (2,043 of 5,621)
west of the row windows, at x = 0 to 400 um, and the accumulators at 1,600
to 2,000 um, so the gradients' wide outputs crossed the west half of the band
twice. This run held each unit in a region of the band in the order that the
data flows: decimator, windows, gradients, accumulators, lanes, each as wide
as its share of the cell area, with 10 um free along the band's edges. Every
cell joined the unit of the nearest register that drives it. The regions
held global placement only and were removed before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - This run
   * - Total overflow
     - 8,346
     - 73,075
   * - Overflow met1 / met3
     - 2,235 / 5,646
     - 29,745 / 37,023
   * - Region utilization, lanes / gradients
     -
     - 81.2 / 68.5%
   * - Setup WNS at placement (ss)
     - +0.06 ns
     - -0.41 ns

The windows' region (x = 241 to 772 um) took 800 to 1,100 tracks of overflow
in every gcell column: all twelve banks' read words and the windows' 544-bit
output to the gradients met there. The placer's own order spreads those
buses better than the forced one.

Outcome
-------

Rejected. The regions are not in the flow.
