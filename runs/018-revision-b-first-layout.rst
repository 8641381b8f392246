Run 018: revision B from the stitched netlist
=============================================

Revision B was laid out for the first time with ``VARIANT=b`` on 4 threads,
from revision A's stitched netlist of run 015 (``build/flow/ofe_scan.v``,
the chains of A's final DEF), through floorplan, placement, clock trees,
global and detailed route to a final DEF and GDS. Two changes that this
layout called for, a lifted flow SRAM and repairs that keep the logic, were
then run through global route. Revision A's figures are those of run 015,
whose floorplan, placement, trees and global route were made again in the
same build folder with the same results.

Outline
-------

The flow reads A's die from A's placed DEF and moves the east edge in by
3% of its width, floored to the 5 nm grid, to a die of 3088.36 x 2125.32 um
and a core of 3068.20 x 2083.52 um. The floorplan script would have floored
the given height to 765 rows, because 2083.52 / 2.72 comes out just under
766 in floating point, and the north row would have moved down by a row.
The counts now get a millionth of slack before they are rounded down.

The 36,023 tap cells that the stitched netlist carries from A's rows are
removed before the outline is sized, and the tap step inserts 33,324 for
B's rows. The floorplan step's dead-logic pass removes the 16 ``scan_out``
buffers and their tie cells, which the stitch left driving nothing.

.. code-block:: text

   frozen_start: 36023 tap cells of the stitched netlist removed
   floorplan: die 3088.36 x 2125.32 um, core 3068.20 x 2083.52 um
   utilization  ok   56.8% of 2543905 um2 at floorplan (58 +- 2)
   compare_pins: PASS, no pin moved on the kept edges, and the east pins keep their order and positions

Every macro stands at A's coordinates, the flow SRAM included, and the
floorplan check passes with a target of 58%.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, run 015
     - Revision B, this run
   * - Utilization at floorplan, floorplan check
     - 52.1% of 2.743 mm2
     - 56.8% of 2.544 mm2
   * - Placer's target density
     - 0.65, raised from 0.60
     - 0.71, raised from 0.60
   * - Band density after global placement
     - 69.2 to 69.3%
     - 76.2 to 76.4%
   * - Channel density after global placement
     - 8.5 to 9.7%
     - 8.3 to 9.4%
   * - Read pin to capture register, worst
     - 66.6 um
     - 66.2 um
   * - Worst band cut, share of its tracks
     - 112.1% at x = 1010 um, 11 cuts over 75%
     - 124.2% at x = 1010 um, 12 cuts over 75%
   * - Setup WNS / TNS at placement (ss)
     - -0.19 / -0.50 ns
     - -0.16 / -0.31 ns
   * - ``clk`` tree alone at ss, placement estimate
     - 4.028 to 4.370 ns, 22 levels
     - 4.939 to 5.569 ns, 40 levels
   * - Setup WNS / TNS after the tree (ss)
     - -0.34 / -1.84 ns
     - -0.36 / -7.15 ns
   * - Hold WNS after the tree, ss / ff
     - +0.53 / +0.15 ns
     - +0.47 / +0.04 ns
   * - Hold buffers after the tree / at global route
     - 3,581 / 3,784
     - 4,394 / 5,487
   * - Total overflow after global route
     - 10,358
     - 23,875
   * - Setup WNS / TNS at global route (ss)
     - -1.50 / -17.10 ns
     - -2.53 / -71.78 ns
   * - Router violations
     - 36,561
     - 167,081
   * - Router violations between the flow SRAM and the south row
     - 516
     - 38,448
   * - Nets breaking antenna rules after routing
     - 1,558
     - 1,514

The placer found 70.8% of its free area taken and raised its target
density to 0.71 (GPL-0302), so the band filled to 76%, 7 points over A and
11 over the plan's 65%. The overflow more than doubled, and the congestion
report puts the worst gcell at the north row's bottom edge::

   met3            537747        356640           66.32%             4 /  0 / 11560
   Total          2571067       1459732           56.78%             8 /  7 / 23875
   Tightest area (1048.8, 1421.4) (1076.4, 1449.0) um: 301% of what detailed routing can fill

The router stopped at 167,081 violations after 33.5 minutes, 61,979 of
them shorts on met2. Besides the band's west half, where A's violations lie
too, it left 38,448 in the 40 um channel between the flow SRAM and the
south row's east column (x = 2440 to 3090 um, y = 690 to 770 um), where A
had 516::

   1021 at ( 2542.11 734.49 ) - ( 2558.39 751.42 ): more nets than tracks
   837 at ( 2963.38 702.52 ) - ( 2980.30 723.13 ): more nets than tracks

That channel holds the port-0 pins of the flow SRAM and the control pins of
bank 6. In A its nets left to the east through the 131 um strip beside the
flow SRAM, and in B that strip is 36 um wide, so keeping the flow SRAM at
A's coordinates closes the channel in, as the floorplan section warns of a
flow SRAM flush with the core's edge. Extraction refused the routed
database for its shorts (RCX-0577), so the ECO kept it unchanged and the
stage has no routed timing.

Lifted flow SRAM
----------------

The same netlist was laid out again through global route with the flow SRAM
80 um above the south row (``OFE_FLOW_GAP`` in ``flow/config_b.mk``), in a
build folder of its own. Pins and the other macros stayed where they were,
and the pin comparison passes on its floorplan DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow SRAM 40 um above the row
     - Lifted to 80 um
   * - Band density after global placement
     - 76.2 to 76.4%
     - 76.1 to 76.4%
   * - Worst band cut, share of its tracks
     - 124.2%, 12 cuts over 75%
     - 122.2%, 12 cuts over 75%
   * - Setup WNS / TNS at placement (ss)
     - -0.16 / -0.31 ns
     - 0.00 / 0.00 ns
   * - ``clk`` tree alone at ss, placement estimate
     - 4.939 to 5.569 ns
     - 3.713 to 4.382 ns
   * - Setup WNS / TNS after the tree (ss)
     - -0.36 / -7.15 ns
     - -0.40 / -3.86 ns
   * - Hold WNS after the tree, ff
     - +0.04 ns
     - +0.09 ns
   * - Total overflow after global route
     - 23,875
     - 18,209
   * - Setup WNS / TNS at global route (ss)
     - -2.53 / -71.78 ns
     - -1.50 / -39.93 ns

The tightest gcell went back to where A has it, at x = 1049 um on the south
row's top edge::

   Total          2573528       1423135           55.30%             6 /  6 / 18209
   Tightest area (1048.8, 676.2) (1076.4, 703.8) um: 195% of what detailed routing can fill

B's settings now lift the flow SRAM.

Logic kept
----------

Sign-off's frozen check (``--only frozen``) failed on the final DEF of the
first layout, because repair had rebuilt cones of logic (3,625 ``remap``
cells, 1,624 of them from the repair at placement)::

   FAIL  frozen       1 of 2 items passed, 182 s
           fail logic: 7013 changes: g_lane[0].u_solver.dividend[0][20] (its logic differs from remap27860.Y on), ...

A's layout has 3,787 such cells, which the equivalence checks accept, but B
may change only sizes and buffers. B's settings now set ``SKIP_PIN_SWAP``
for the flow's repairs and ``OFE_KEEP_LOGIC`` for the project's own, which
adds ``-skip_pin_swap`` to them. B was laid out again through global route
with these settings and the lifted flow SRAM, and the frozen check then
passed on a DEF of the global-routed database::

   PASS  frozen       2 of 2 items passed, 152 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Lifted flow SRAM
     - Lifted, logic kept
   * - Setup WNS / TNS at placement (ss)
     - 0.00 / 0.00 ns
     - -0.06 / -0.06 ns
   * - ``clk`` tree alone at ss, placement estimate
     - 3.713 to 4.382 ns
     - 4.256 to 4.692 ns, 16 levels
   * - Setup WNS / TNS after the tree (ss)
     - -0.40 / -3.86 ns
     - -0.46 / -19.88 ns
   * - Hold WNS after the tree, ff
     - +0.09 ns
     - +0.08 ns
   * - Total overflow after global route
     - 18,209
     - 19,104
   * - Setup WNS / TNS at global route (ss)
     - -1.50 / -39.93 ns
     - -1.48 / -217.13 ns

Without rebuilt logic the worst slack stays, and the total falls behind by
177 ns at global route. The detailed route of these settings was not run.

Clock tree
----------

With the flow SRAM at 40 um the tree builder made 40 levels for ``clk``
where it made 22 in A, and the tree alone ended 0.6 to 1.2 ns later than A's.
With the lifted flow SRAM it ended at 3.713 to 4.382 ns, and with the logic
kept at 4.256 to 4.692 ns in 16 levels. The cause of the deep tree was not
looked into, and the clock report was not run.

Checks
------

The cut budget (``scripts/cut_budget.tcl`` of run 016) was run on all three
placements for this record. The pin comparison passes on
B's floorplan, placed and final DEF, and fails on both spoiled copies of the
final DEF (``make compare-pins-bad``).

Not run: sign-off beyond the frozen check, the equivalence proof of B's
netlists, the clock report and the detailed route of B's present settings. B does not route without overflow at 56.8%, as A does not at 52%,
and closing it needs the same change to the band's east-west nets
(design review R15).
