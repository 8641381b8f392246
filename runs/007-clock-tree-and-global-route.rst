Run 007: clock trees and the first global route
===============================================

The placement of commit ``99e31af`` went on through the clock trees and
global route in a copy of the flow on 8 threads (clock tree 43 to 69 s,
global route about 22 s to its failure).

The stock buffer tree reached the far rows at 4.2 to 4.7 ns at the slow
corner, over the window of 3.5 to 4.0 ns, and ``clkbuf_16`` was slower still.
An inverter tree (``clkinv_16``, ``_8``, ``_4``) came out at 3.72 to 4.06 ns
for ``clk`` on its own, so ``clk`` gets no delay section and ``axil_clk``
gets four delay cells. The SRAM clock pins come off their nets before the
tree is built and hang on copies of the nearest leaf drivers after it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
     - Sink slew
   * - ``clk``
     - ss_100C_1v60
     - 3.742 to 4.087 ns (mean 3.799)
     - 0.345 ns
     - 0.243 ns
   * - ``clk``
     - tt_025C_1v80
     - 2.160 to 2.398 ns
     - 0.238 ns
     - 0.177 ns
   * - ``clk``
     - ff_n40C_1v95
     - 1.500 to 1.702 ns
     - 0.202 ns
     - 0.142 ns
   * - ``axil_clk``
     - ss_100C_1v60
     - 3.809 to 3.919 ns
     - 0.111 ns
     - 0.075 ns

About 90 sinks at the far ends of the channels of banks 0 and 6, and those
banks' ``clk1`` pins, pass 4.0 ns. The same two SRAM pins see 0.177 and
0.172 ns of slew at the typical corner, over the sign-off limit of 0.150 ns.

After the tree and repair, setup at the slow corner was +0.159 ns and hold
+0.489 ns; at the fast corner setup was +3.618 ns and hold +0.136 ns
(placement parasitics).

Global route then failed with an overflow of 30,294 at layer adjustments of
0.05 on met1 to met4 (usage met1 46%, met2 61%, met3 67%, met4 53%). The
tightest gcell is at the mouth of the channel between banks 0 and 1, at 370%
of its capacity; 3,685 nets cross the edge of the band, which has 3,139
tracks, and 24% of the die is over capacity.

.. list-table::
   :header-rows: 1

   * - Layer adjustments, met1 to met4
     - Overflow
   * - 0.45, 0.30, 0.15, 0.15
     - 138,530
   * - 0.15, 0.10, 0.05, 0.05
     - 39,008
   * - 0.05 on all
     - 29,723
   * - 0.05, soft blockages at the ten channel mouths
     - 27,918

Routing settings cannot fix this. The floorplan assumed about 110 wires a
channel; the count at the band's edge says more cross it. Detailed routing,
the ECO stage and the GDS have not run on a clean global route. A trial
that let global route congest gave 18,120 router violations after four
iterations, which says nothing beyond the overflow.
