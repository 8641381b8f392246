Run 019: both revisions at one commit, release 1.0
=====================================================

Both revisions were laid out to GDS in one build from the files of commit
``f36f2db``, and the sign-off command and the project's own checks ran
on each: the steps of ``make signoff``. Revision A was rebuilt from the
clock trees on 8 threads, since the stamps of its earlier stages matched,
and gave run 017's layout again, figure for figure. Revision B was laid out
from revision A's stitched netlist on 6 threads with its present settings:
the flow SRAM lifted, repairs that keep the logic, and A's tree settings
less the gate copies. The two sign-off runs were made one after the other
with ``--record``: run side by side they reached 44 of the machine's 47 GB
within minutes, since revision A's run alone held up to 31 GB in its drc and
lvs steps, and revision B's was stopped and started again once A's ended.
``make signoff`` now runs one revision at a time by default.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Die
     - 3183.88 x 2125.32 um (6.767 mm2)
     - 3088.36 x 2125.32 um (6.564 mm2)
   * - Utilization at floorplan, floorplan check
     - 52.1%
     - 56.8% (58 +- 2); 60.3% with placement buffers
   * - Band density after global placement
     - 69.2 to 69.3%
     - 76.1 to 76.4%
   * - Worst band cut (``make cut-budget``)
     - 2,333 nets at x = 1,010 um, 112.1%
     - 2,477 nets at x = 1,010 um, 122.2%
   * - Setup WNS at placement, ss_100C_1v60
     - -0.19 ns
     - -0.06 ns
   * - ``clk`` insertion, placement parasitics
     - 3.601 to 3.921 ns, skew 0.320 ns
     - 4.256 to 4.730 ns, skew 0.473 ns
   * - Global route overflow
     - 12,646 (met3 8,053)
     - 14,876 (met3 8,545)
   * - Setup WNS at global route
     - -1.28 ns
     - -2.52 ns
   * - Router violations, antenna nets, open nets
     - 41,053, 1,556, 0
     - 84,587, 1,456, 2
   * - Detailed route
     - 1,375 s on 8 threads
     - 1,326 s on 6 threads
   * - ``clk`` insertion, routed and extracted as drawn (``make clock-report-routed``)
     - 3.817 to 4.456 ns, skew 0.639 ns; tt sink slew 0.111 ns
     - 4.763 to 5.473 ns, skew 0.709 ns; tt sink slew 0.173 ns
   * - Connection faults in the extraction as drawn
     - 15,155
     - 25,129

Revision B's router stopped after nine rounds with its count flat, and the
stock route stage then wrote no database, because two clock nets were open:
each leaf net's wire misses one window register's clock pin
(``u_linebuf.prv_window[8][22]`` and ``u_linebuf.cur_window[12][38]``). A
hook of B's route stage (``flow/route_keep.tcl``) now names such nets,
writes the database and ends the stage, and ``check-route`` counts them.
Revision B's tree makes no copies of clock gates, so the pool's one gate
drives about 2,200 flops over the whole die as in revision A before run 017,
and even the earliest sink is 0.26 ns past the window before routing.

Proofs and pins
---------------

* ``make equiv-frozen VARIANT=b``: revision B's routed netlist is
  EQUIVALENT to revision A's stitched netlist (457 s on 4 threads, the
  reference read from the renamed copy less its tap cells).
* ``make equiv-routed VARIANT=b``: B's routed netlist is EQUIVALENT to the
  RTL (57 s). Revision A's routed netlist still ends inconclusive against
  the RTL, since A's tree copies clock gates (600 s, INCONCLUSIVE, as in run 017).
* ``make compare-pins`` on both final DEFs: 136 west and 137 north pins
  unmoved, 72 east pins in A's order and north-south positions; the bad
  input fails on a north pin moved by a track and on two swapped east pins.
* ``make scan-sim VARIANT=b``: all 16 chains of B's routed netlist shift
  their patterns after exactly their stitched lengths.
* ``make handoff`` and ``make check-handoff``: every view of both revisions,
  0 failures (345 ports, three corners, two modes each).

Sign-off
--------

Revision A, ``signoff run -j 7 --record signoff/ofe.toml``, 1 hour 56
minutes, up to 31 GB (lines shortened):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 719 s
   OPEN  antenna      0 of 1 items passed, 1137 s
           fail nets: 1555 nets break an antenna rule: rst_n on met2 at rebuffer21522/A (ratio 730.38, at most 400.00) ...
   PASS  gatesim      24 of 24 items passed, 1690 s
   OPEN  electrical   13 of 19 items passed, 2237 s
           fail slew/func/ss_100C_1v60: 316 pins over; worst antload79/A 2.472 ns (at most 1) ...
           fail capacitance/func/ss_100C_1v60: 8 pins over; worst rebuffer8286/Y 337 fF (at most 209.7) ...
   OPEN  slack        35 of 36 items passed, 2249 s
           fail setup/func/ss_100C_1v60: -0.76105 ns (at least 0), u_linebuf.capture0[6][14]$_DFF_P_/Q to
                u_linebuf.cur_window[15][102]$_DFF_P_/D; 246 of 54200 endpoints miss, by 31.12 ns in all
   PASS  clocks       16 of 16 items passed, 2965 s
   PASS  ir           2 of 2 items passed, 3257 s
           drop/VDD 2.5804 % (at most 3), 41.3 mV; drop/VSS 2.6351 % (at most 3), 42.2 mV
   OPEN  routing      4 of 20 items passed, 4013 s
   OPEN  lvs          9 of 11 items passed, 4110 s
           fail shorts: 1248 shorts ...
   OPEN  drc          3 of 15 items passed, 6946 s
           fail rule/m3.2: 4747 ...; rule/m1.2: 4240 ...; rule/m2.2: 2937 ...; rule/m4.2: 608 ...
   SIGNOFF OPEN ofe-a (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical

Every open check is listed in ``signoff/pending``; the figures equal run
017's on the same layout. Hold is met in both modes at every corner
(+0.118 ns), and the shift mode meets setup.

Revision B, ``signoff run -j 8 --record signoff/ofe_b.toml``, 2 hours,
started once A's run had ended (lines shortened):

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 540 s
   PASS  equiv        6 of 6 items passed, 657 s
   OPEN  antenna      0 of 1 items passed, 1045 s
           fail nets: 1456 nets break an antenna rule: axil_rst_n on met4 at rebuffer29505/A (ratio 1519.22, at most 400.00) ...
   PASS  gatesim      24 of 24 items passed, 1596 s
   FAIL  parasitics   0 of 3 items passed, 1883 s
           fail ss_100C_1v60: 2 of 167174 loaded nets have no or partial parasitics (unrouted or open?):
                clknet_leaf_36__000842_, clknet_leaf_50__000842_
   OPEN  electrical   9 of 19 items passed, 1886 s
           fail slew/func/ss_100C_1v60: 326 pins over; worst antbuf43718/A 3.639 ns (at most 1) ...
   OPEN  slack        35 of 36 items passed, 1907 s
           fail setup/func/ss_100C_1v60: -1.7428 ns (at least 0), u_accum.far_enable$_DFF_P_/Q to
                u_accum.increment_lo[3][25]$_DFF_P_/D; 291 of 54186 endpoints miss, by 96.31 ns in all
   FAIL  clocks       13 of 16 items passed, 2573 s
           fail port_skew/func/ss_100C_1v60/clk: 0.54004 ns (at most 0.5), u_out.m_flow_tdata[44]$_DFFE_PP_/CLK
                at 5.699, mean 5.159; 14 of 547 port registers over
           fail slew/func/tt_025C_1v80: 171.61 ps (at most 150), u_accum.increment_hi[3][2]$_DFF_P_/CLK; 1094 of 26247 pins over
   PASS  ir           2 of 2 items passed, 3009 s
           drop/VDD 2.4929 % (at most 3), 39.9 mV; drop/VSS 2.5372 % (at most 3), 40.6 mV
   OPEN  routing      3 of 20 items passed, 3509 s
           fail opens: 2 of 167291 signal nets open: clknet_leaf_36__000842_ ..., clknet_leaf_50__000842_ ...
   OPEN  lvs          8 of 11 items passed, 4093 s
           fail shorts: 1641 shorts ...; fail opens: 2 opens ...
   OPEN  drc          3 of 15 items passed, 7192 s
           fail rule/m3.2: 10303 ...; rule/m1.2: 9697 ...; rule/m2.2: 6275 ...; rule/m4.2: 1349 ...
   SIGNOFF FAIL ofe-b (not signed off): 22 passed; failed: parasitics, clocks;
     open: routing, antenna, drc, lvs, slack, electrical

The frozen check finds revision A's logic and ports in B's final DEF. The
rows for routing, antenna, drc, lvs, slack and electrical were entered in
``signoff/pending`` before the run, from the layout's figures; clocks and
parasitics failed without a row and have one since, so the next run of the
same layout ends SIGNOFF OPEN. Hold is met in both modes at every corner
(+0.096 ns).

The project's own checks on each revision:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``check-floorplan`` (layers, macros, orientation, legality,
       supplies, resets, halos, keep-outs, utilization, pins, chains)
     - pass; 52.1% at floorplan (52 +- 2)
     - pass; 56.8% at floorplan (58 +- 2)
   * - ``measure-placement``
     - 3 misses: the band at 69.2 to 69.3%
     - 3 misses: the band at 76.1 to 76.4%
   * - ``cut-budget``
     - fails, worst 112.1%
     - fails, worst 122.2%
   * - ``clock-report-routed``
     - fails at ss: ``clk`` 3.817 to 4.456 ns, skew 0.639 ns; tt and ff met
     - fails at ss (4.763 to 5.473 ns, skew 0.709 ns) and at tt (sink slew
       0.173 ns); ff met
   * - ``scan-sim``
     - every chain shifts
     - every chain shifts
   * - ``xcheck``
     - the RTL and the netlist pass
     - the same RTL and synthesized netlist
   * - ``check-route``
     - fails: 41,053 violations, 1,556 antenna nets
     - fails: 84,587 violations, 1,456 antenna nets, 2 open nets
   * - ``check-routed-slack``
     - fails: no figures, since extraction refuses the shorted database
     - fails, for the same reason
   * - ``equiv-routed``
     - INCONCLUSIVE after 600 s
     - EQUIVALENT, 57 s
   * - ``equiv-frozen``, ``equiv-frozen-bad``
     -
     - EQUIVALENT, 457 s; the changed copy NOT-EQUIVALENT, 99 s
   * - ``compare-pins``, ``compare-pins-bad``
     -
     - pass; both spoiled copies fail

The first reading of revision B's routed clock report counted three clock
gates without ``scan_en`` on their test enable: their enables come through
a ``sky130_fd_sc_hd__bufbuf_16`` that B's repair inserted, which the trace
did not know. The trace now follows it, and the report was made again.
