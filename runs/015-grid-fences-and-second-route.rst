Run 015: connected grid, split fences and the second route
==========================================================

Commits ``e27241d`` to ``c118088`` (netlist of ``5f64c7a``, 125,642 cells)
were placed, given their clock trees and routed on 6 threads, with the fixes
that run 013 called for: each macro row's VSS straps drawn with their VDD
neighbours, 4 um met5 straps over the band, capture fences split where they
overlapped, and clock sink slew held to 0.18 ns. A whole sign-off run
followed on 10 threads.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - This run
   * - Setup WNS / TNS at placement (ss)
     - +0.06 / 0 ns
     - -0.19 / -0.50 ns
   * - Setup WNS / TNS after the tree (ss)
     - -0.46 / -18.98 ns
     - -0.34 / -1.84 ns
   * - Hold WNS after the tree, ss / ff
     - +0.50 / +0.09 ns
     - +0.53 / +0.15 ns
   * - ``clk`` insertion at ss, placement estimate
     - 4.343 to 4.767 ns (tree alone)
     - 4.028 to 4.309 ns, skew 0.280 ns
   * - Total overflow after global route
     - 6,821
     - 10,358
   * - Setup WNS / TNS at global route (ss)
     - -2.79 / -30.14 ns
     - -1.50 / -17.10 ns
   * - Router violations
     - 44,421
     - 36,561
   * - Nets breaking antenna rules
     - 1,517
     - 1,558
   * - Instances in the final database
     -
     - 386,578 (fill and taps included)

The flow's own check of the grid, which had warned that the twelve SRAMs'
``vssd1`` pins were cut off, is now clean, and sign-off feeds VSS at 58
strap ends, like VDD. The clock report misses the window of ``clk`` by
0.31 ns at its latest sink, and its sink slew at tt is 0.161 ns against 0.15
with placement parasitics. The placement differs from run 013 through the
grid and the fences, and setup at placement and the overflow moved with it.
The router's violations again lie in the band's west half.

Sign-off
--------

``signoff run signoff/ofe.toml -j 10 --record`` on the final DEF and GDS of
this run. Excerpts of its report:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 217 s
   PASS  crossings    3 of 3 items passed, 706 s
   FAIL  antenna      0 of 1 items passed, 1283 s
           fail nets: 1557 nets break an antenna rule: axil_rst_n on met2 at rebuffer39434/A
           (ratio 721.72, at most 400.00), rst_n on met2 at rebuffer21522/A (ratio 731.68, ...
   PASS  grid         7 of 7 items passed, 1775 s
   PASS  macros       11 of 11 items passed, 1832 s
   PASS  placement    4 of 4 items passed, 1877 s
   FAIL  electrical   11 of 19 items passed, 2195 s
           fail slew/func/ss_100C_1v60: 361 pins over; worst _148190_/A2 2.789 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 5 pins over; worst rebuffer55376/Y 435.9 fF (at most 360.7)
   FAIL  slack        35 of 36 items passed, 2314 s
           fail setup/func/ss_100C_1v60: -0.89726 ns (at least 0), u_linebuf.capture0[6][15]$_DFF_P_/Q
           to u_linebuf.cur_window[14][103]$_DFF_P_/D; 28 of 54186 endpoints miss, by 3.777 ns in all
   PASS  clocks       16 of 16 items passed, 3060 s
   PASS  ir           2 of 2 items passed, 3226 s
   FAIL  routing      4 of 20 items passed, 4470 s
           fail rules/Metal_Spacing/met3: 5048 ... fail rules/Short/met1: 2546 ...
   FAIL  lvs          9 of 11 items passed, 4761 s
           fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 18 faults at the macro's edge: a wire
           touches its inner met4 at (959.88, 1793.68), ...
           fail shorts: 1258 shorts: ...

lock, design, size, bench, coverage, equiv, mutants, gatesim, parasitics,
corners, power, exceptions, constrained, sdc and rtl pass as well. Static IR
drop, with the supplies fed at the 58 met5 strap ends of each rail, is 2.59%
(41.4 mV) on VDD and 2.64% (42.3 mV) on VSS at ss, an estimate because the
SRAM views are typical only. Hold is met in both modes at every corner.

The run took 2 hours 13 minutes and at most 18 GB, and ended::

   FAIL  drc          3 of 15 items passed, 7950 s
           fail rule/ct.2: 50 of 'ct.2 : min. mcon spacing : 0.19um' ...
           fail rule/m1.2: 4026 of 'm1.2 : min. m1 spacing : 0.14um' ...
           fail rule/m2.2: 2787 of 'm2.2 : min. m2 spacing : 0.14um' ...
           fail rule/m3.2: 4583 of 'm3.2 : min. m3 spacing : 0.3um' ...
           fail rule/m4.2: 555 of 'm4.2 : min. m4 spacing : 0.3um' ...
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL ofe-a (not signed off): 23 passed; failed: routing, antenna,
   drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

The KLayout deck spent an hour, in flat mode on the 330 MB GDS. The front
end and li are clean, and the 12 failing rule items are metal spacing, hole
area, width and via spacing, the kinds of violation that the router left;
the markers were not matched to the router's one by one.
``--record`` wrote ``runs/signoff.csv``. The goals pass (364,959 cycles, a
6.77 mm2 die), and the run gives 488 mW of power and a hold slack of
+0.109 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 013
     - This run
   * - structure, crossings, grid, macros, placement, clocks, ir
     - fail
     - pass
   * - Setup WNS at ss, functional mode
     - -1.78 ns, 101 endpoints
     - -0.90 ns, 28 endpoints
   * - Slew misses at ss
     - 595
     - 361
   * - LVS shorts
     - 1,369
     - 1,258
   * - Nets breaking antenna rules
     - 1,209
     - 1,557

Every check that still fails reads the wires of the overflowing band, and
stands in ``signoff/pending``.

