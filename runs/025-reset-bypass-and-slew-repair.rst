Run 025: the reset bypass as a cell, slew repair after the route
==================================================================

Run 024's sign-off left two real misses on revision A: the raw ``rst_n``
reached about 2,000 pins beside its synchronizer through a consensus term
that synthesis had added to the scan bypass, and 96 pins missed the 1 ns
slew limit at ss on long nets that nothing after the route repaired. The
bypass of ``ofe_reset_sync`` is now a multiplexer cell of the kit
(``sky130_fd_sc_hd__mux2i_1``), instantiated like the clock gates and kept
by synthesis (commits ``e6208db`` and ``8c98f27``), and the ECO stage runs
``repair_design`` on the extracted routed database before its timing repair
(``472a570``). Both revisions were laid out again from that RTL, in a clone
of the tree, A on 6 threads and B on 4, and the results were copied into
the build folder; ``make gds`` in the tree then finds every stage up to
date.

RTL and netlist
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 024 (RTL of ``3cbd901``)
     - This run (RTL of ``e6208db``)
   * - Bench runs in both simulators
     - 12 pass
     - 12 pass
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same four survivors
   * - Coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7% (1,197 of 1,201), 99.3% (417 of 420)
   * - Synthesized netlist against the RTL
     - equivalent
     - equivalent, 49 s
   * - Cells
     - 122,838
     - 122,304
   * - Die at 52%
     - 3178.36 x 2125.32 um (6.755 mm2)
     - 3174.68 x 2125.32 um (6.747 mm2)

The reset synchronizers are the only RTL change, but synthesis took 534
fewer cells elsewhere, so the placement is a new one.

ECO rounds
----------

On this netlist the ECO stage's second round did not close: its slew, load
and hold repairs touched 416 nets, and their reroute left five router
violations and one net over the antenna ratio after three antenna rounds,
where the first round had routed clean. The stage went back to one round
(``4033162``), which repairs 91 slew and 4 load misses with 80 buffers and 59
resized cells before the timing repair, and routes with no violation.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - This run
   * - Setup WNS / TNS at placement (ss)
     - -0.35 / -1.78 ns
     - -0.02 / -0.03 ns
   * - Overflow after global route
     - 2,855
     - 3,062 (met1 554, met2 196, met3 2,152, met4 160)
   * - Router violations, nets over the antenna ratio
     - 0, 0
     - 0, 0
   * - Setup WNS / TNS after routing, extracted (ss)
     - -0.527 / -52.87 ns
     - -0.390 / -11.05 ns
   * - Setup WNS / TNS after the ECO, extracted (ss)
     - -0.055 / -0.20 ns (two rounds)
     - -0.387 / -13.14 ns (one round)
   * - Hold WNS after the ECO, extracted (ff)
     - +0.137 ns
     - +0.140 ns

The worst path after the ECO runs from the ``s_prv_tvalid`` port to the
decimator's ``ready[1]``, through the port budget of 4 ns counted from the
mean clock arrival, and the next ones through the gradient array's frame
sums.

Revision B
----------

Revision B was laid out from this run's stitched netlist (die 3079.435 x
2125.32 um, 6.545 mm2, 57.0% at floorplan), with the flow SRAM where A has
it, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019 (old pool)
     - This run
   * - Band density after global placement
     - 76.1 to 76.4%
     - 76.2 to 76.4%
   * - Worst band cut
     - 122.2%
     - 97.6%
   * - Overflow after global route
     - 14,876
     - 4,173
   * - Router violations, antenna nets, open nets
     - 84,587, 1,456, 2
     - 0, 0, 0
   * - ``clk`` after the tree (ss, placement parasitics)
     - 4.256 to 4.730 ns
     - 3.538 to 4.025 ns, skew 0.487 ns
   * - ``clk`` routed, extracted as drawn (ss)
     - 4.763 to 5.473 ns, skew 0.709 ns
     - 3.738 to 4.462 ns, skew 0.723 ns
   * - Setup WNS / TNS after routing (ss, extracted)
     - no extraction (shorts)
     - -0.822 / -37.01 ns
   * - Setup WNS / TNS after the ECO (ss, extracted)
     - no extraction
     - -1.554 / -42.52 ns

B's pins match A's final DEF (136 west and 137 north pins unmoved, 72 east
pins in order and in place), its 16 chains shift in the routed netlist, and
its routed netlist is equivalent to the RTL and to A's stitched netlist.
B's setup misses on paths that cross its ``clk`` tree's skew: B keeps A's
clock gates without copies, and its repairs may only size and buffer, so the
ECO stage, which also repairs slew on B, leaves setup worse than the route
stage did. B's sign-off command was not run on this layout.

Sign-off
--------

``signoff run -j 7 --record signoff/ofe.toml`` on revision A, 1 hour 42
minutes (lines shortened):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 575 s
   PASS  crossings    3 of 3 items passed, 982 s
   FAIL  electrical   11 of 19 items passed, 1655 s
           fail slew/func/ss_100C_1v60: 49 pins over; worst antbuf53403/A 3.042 ns (at most 1), load_slew52389/A 2.28 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 6 pins over; worst load_slew52340/X 546.7 fF (at most 353.4), ...
   FAIL  slack        35 of 36 items passed, 1697 s
           fail setup/func/ss_100C_1v60: -0.45573 ns (at least 0), s_prv_tvalid to u_decimator.ready[1]$_SDFF_PP0_/D; 35 of 55686 endpoints miss, by 4.085 ns in all
   PASS  gatesim      24 of 24 items passed, 1808 s
   PASS  clocks       16 of 16 items passed, 2449 s
   PASS  routing      6 of 6 items passed, 2789 s
   ERROR ir           0 of 2 items passed, 3060 s
           error drop/VDD: power.sources: ['met5', 3182.88, 1003.18] lies on no wire of VDD
   PASS  lvs          11 of 11 items passed, 3899 s
   PASS  drc          3 of 3 items passed, 6115 s
   figures: ... die_area_um2=6.7472e+06 ... power_mw=459.52 ... setup_slack_ns=-0.45573 hold_slack_ns=0.1411 ...
   SIGNOFF FAIL ofe-a (not signed off): 26 passed; failed: ir, slack, electrical

The reset crossing is gone, and routing, antenna, drc and lvs pass with no
row in ``signoff/pending``. Three checks fail:

* ir could not run, because ``signoff/ofe.sources.toml`` still held the feed
  points of run 019's die, 8.2 um east of the new east edge. ``make
  power-sources`` wrote both revisions' files again from the final
  databases after the run. The ir check alone (``--only ir``), started with
  them, had not ended when this record was written, so run 025's layout
  has no IR figure yet.
* slack: the worst paths run from the ``s_prv_tvalid`` input port, 4 ns
  into the cycle by its budget, to the decimator's ``ready`` registers, over
  long wires with 0.39 ns of skew against them. Run 024's placement passed
  this check at +0.028 ns; this one put the decimator's input side further
  from the west pins.
* electrical: every worst pin is on a buffer that the ECO stage's own
  repairs added (``load_slew*`` of the slew repair, ``antbuf*`` of the
  antenna repair), whose nets came out longer once rerouted. The slew repair
  belongs after the ECO's reroute, not only before it.

The run wrote its figures to ``runs/signoff.csv``, and that change was
discarded by mistake before it was committed, so the file still holds run
019's figures; the figures line above is the run's own.
