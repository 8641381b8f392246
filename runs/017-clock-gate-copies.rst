Run 017: clock gate copies and the clock window
===============================================

Run 015's ``clk`` tree reached its sinks at 4.028 to 4.309 ns at
ss_100C_1v60 with placement parasitics, late for the 3.5 to 4.0 ns window.
The tree was read stage by stage from the clock port to its earliest and its
latest sink. The first inverter at the north pin drives about 1 mm of wire to
the centre of the band (0.97 ns to the next stage), and the latest sinks are
the SRAM clock pins and the flops behind the pool's clock gate, which drives
about 2,200 flops spread over the whole die. The tree reached that gate early
and then spanned the die below it, and every other branch was balanced to
it. Each trial below rebuilt only the tree on run 015's placement, on 4
threads, and was read with ``make clock-report``.

.. list-table::
   :header-rows: 1

   * - Tree settings
     - ``clk`` at ss (ns)
     - Skew at ss (ns)
     - Sink slew at tt (ns)
     - Setup WNS after repair (ns)
   * - Run 015's
     - 4.028 to 4.309
     - 0.280
     - 0.161
     - -0.34
   * - Only clkinv_16 at the root and in the tree, non-default rules on
       every level
     - 4.497 to 4.813
     - 0.316
     - 0.157
     - -0.38
   * - Copies of clock gates allowed
     - 3.601 to 3.839
     - 0.238
     - 0.176
     - -0.30
   * - Copies, sink slew held to 0.15 ns
     - 3.946 to 4.410
     - 0.464
     - 0.178
     - -0.48
   * - Copies, slew aims 0.25 and 0.16 ns
     - 3.888 to 4.283
     - 0.395
     - 0.198
     - -0.31
   * - Copies, and the driver of a far SRAM clock pin 100 um from the pin
     - 3.601 to 3.921
     - 0.320
     - 0.112
     - -0.56

An RTL trial of run 016, with one clock gate for each bank's capture
registers, each row port and each held word (69 gates), gave 4.19 to 4.57
ns: the gates stood near their flops, but the tree still balanced every
branch to its slowest. Letting the tree builder copy each gate near its
flops, where it can prove the copies equal, took the whole tree 0.4 ns
earlier. Tighter slew aims made the tree deeper and later. The only sinks
over 0.14 ns of slew at tt were then the clk1 pins of banks 0 and 11, whose
nearest leaf lies 630 um away across the die-edge strip; ``flow/cts.tcl``
had put their driver's copy midway, and now puts it 100 um from the pin,
which leaves every sink at 0.112 ns or less. Setup after the tree's repair
moved between -0.30 and -0.56 ns from one tree to the next; with the last
tree the worst path runs inside solver lane 1, from ``ayy`` to
``partial_middle``, and touches no clock gate or SRAM.

The last setting went into the flow (commit ``a23c22d``), and the design
was laid out again from the floorplan to GDS on 8 threads. The placement is
the same as run 015's, cell for cell, and the tree came out as in the trial:
3.601 to 3.921 ns for ``clk`` and 3.814 to 3.886 ns for ``axil_clk`` at ss,
skew 0.320 and 0.072 ns, with placement parasitics.

Route
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - This run
   * - Setup WNS / TNS after the tree (ss)
     - -0.34 / -1.84 ns
     - -0.56 / -9.97 ns
   * - Hold WNS after the tree, ss / ff
     - +0.53 / +0.15 ns
     - +0.25 / +0.05 ns
   * - Total overflow after global route
     - 10,358
     - 12,646 (met3 8,053, met1 3,382)
   * - Setup WNS / TNS at global route (ss)
     - -1.50 / -17.10 ns
     - -1.28 / -46.10 ns
   * - Router violations
     - 36,561
     - 41,053
   * - Nets breaking antenna rules
     - 1,558
     - 1,556
   * - ``clk`` at ss, routed and extracted as drawn
     - not measured
     - 3.817 to 4.456 ns, skew 0.639 ns
   * - ``axil_clk`` at ss, routed and extracted as drawn
     - not measured
     - 3.865 to 3.963 ns

The copies and their wires add about 2,300 tracks of overflow in the same
band, and the router leaves its violations there as before. Once routed,
``clk`` misses the window at its latest flops and its skew limit by 0.04
ns: extraction counts the clock wires as drawn, detours and shorts
included, and the latest sinks lie in the overflowing band. The clock
window therefore holds with placement parasitics and
stays open once routed, until the band routes.

Sign-off on this layout
-----------------------

``signoff run signoff/ofe.toml --only slack,electrical,clocks -j 6`` on the
final DEF and GDS of this run (about 35 minutes, the clocks check the longest):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 1261 s
         fail slew/func/ss_100C_1v60: 316 pins over; worst antload79/A 2.472 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 8 pins over; worst rebuffer8286/Y 337 fF (at most 209.7)
   OPEN  slack        35 of 36 items passed, 1265 s
         fail setup/func/ss_100C_1v60: -0.76105 ns (at least 0), u_linebuf.capture0[6][14]$_DFF_P_/Q
              to u_linebuf.cur_window[15][102]$_DFF_P_/D; 246 of 54200 endpoints miss, by 31.12 ns in all
   PASS  clocks       16 of 16 items passed, 2038 s
   figures: period_ns=10 setup_slack_ns=-0.76105 hold_slack_ns=0.11759

Setup misses as in run 015 on the pool's captured words, which reach the
row windows through wires that detour around the overflowing band; it is
less deep (-0.76 against -0.90 ns) but wider (246 against 28 endpoints).
Hold is met in both modes at every corner, at +0.118 ns at worst, and the
command's own clock checks pass. The checks that read the wires (routing,
antenna, drc, lvs) were not run on this layout; they follow the router's
violations, which rose from 36,561 to 41,053.

Equivalence
-----------

CI's proof of the routed netlist against the RTL ended inconclusive on this
layout: the checker spent its 600 s and related none of the routed
netlist's registers to the RTL's, where run 015's routed netlist, without
copies of clock gates, had been proven. ``signoff run signoff/ofe.toml
--only equiv`` proves this run's final netlist equal to the synthesized
netlist in 164 s: 115 of 115 outputs, 26,246 of 26,246 registers' next
states, clocks and resets, and 765 of 765 macro inputs. With the proof of
the synthesized netlist against the RTL, that covers the routed netlist in
functional mode, and ``equivalence_routed`` stands in ``signoff/pending``.
