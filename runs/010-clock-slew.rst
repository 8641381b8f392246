Run 010: clock tree slew and insertion delay
============================================

The RTL of commit ``802318b`` was synthesized again (125,642 cells, 26,246
registers) and placed in a copy of the flow on 6 threads. Trees were then
built with each setting in its own work folder from the same placement, on 2
or 3 threads each. Every figure below is from placement parasitics.

Cause
-----

On this placement the tree of ``clk`` is far slower than in run 007. The tree
builder warned that it could not hold the slew aim of 0.25 ns at every level
and built for 2.6 times that::

  [WARNING CTS-0914] The cells cannot keep the limits on slew or load in a tree of fair size. It is built for 2.6 times these.
  [INFO CTS-0901]  Latency 4122.3 - 4341.3 ps, skew 219.0 ps, largest slew at a register 526.4 ps, wire 409108 um

The latest flops (``u_linebuf.readback_capture[8][*]``, 5.08 ns at the slow
corner by late arrival) sit behind nets of 1,600 to 1,700 um with 0.6 to 0.86 ns
of slew at the inverters and 0.44 ns at the flops. The SRAM copies that
``cts.tcl`` places midway load the same upper nets with their long wires
(``clkbuf_5_6__f_clk`` drives nine loads over 1,594 um, two of them SRAM
copies). The farthest sinks lie about 3,500 um from the clock port, so the tree
is as late as that path, and no setting of slew or skew alone brings it under
4.0 ns.

Fix
---

``CTS_ARGS`` now holds the slew at the registers to 0.2 ns at the slow corner
(``-max_sink_slew 0.2``) and lets inner levels reach 0.3 ns (``-max_slew
0.3``). The builder then keeps its aim, with 17 to 24 stages, and the
largest sink slew falls from 0.381 to 0.147 ns at the typical corner, for
``axil_clk`` from 0.191 to 0.050 ns. Skew falls at every corner and setup at
the slow corner improves. The insertion window of ``clk`` is still missed,
now by 0.73 ns at its latest sink and 0.34 ns at its earliest.

.. list-table:: ``clk``, before and after
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max, before
     - After
     - Skew, before / after
     - Sink slew, before / after
   * - ss_100C_1v60
     - 4.152 / 4.381 / 4.835 ns
     - 4.343 / 4.384 / 4.728 ns
     - 0.683 / 0.384 ns
     - 0.552 / 0.203 ns
   * - tt_025C_1v80
     - 2.422 / 2.538 / 2.863 ns
     - 2.504 / 2.555 / 2.759 ns
     - 0.441 / 0.256 ns
     - 0.381 / 0.147 ns
   * - ff_n40C_1v95
     - 1.706 / 1.790 / 2.063 ns
     - 1.750 / 1.808 / 1.949 ns
     - 0.357 / 0.199 ns
     - 0.337 / 0.120 ns

.. list-table:: ``axil_clk`` (three delay cells), before and after
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max, before
     - After
     - Skew, before / after
     - Sink slew, before / after
   * - ss_100C_1v60
     - 3.729 / 3.736 / 3.761 ns
     - 3.747 / 3.756 / 3.761 ns
     - 0.032 / 0.013 ns
     - 0.300 / 0.077 ns
   * - tt_025C_1v80
     - 2.114 / 2.122 / 2.147 ns
     - 2.119 / 2.124 / 2.139 ns
     - 0.032 / 0.020 ns
     - 0.191 / 0.050 ns
   * - ff_n40C_1v95
     - 1.441 / 1.448 / 1.474 ns
     - 1.439 / 1.445 / 1.460 ns
     - 0.032 / 0.021 ns
     - 0.153 / 0.039 ns

.. list-table:: Timing after the tree and repair
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup WNS / TNS, ss_100C_1v60
     - -0.328 / -5.86 ns
     - -0.163 / -1.66 ns
   * - Hold WNS, ss_100C_1v60
     - +0.492 ns
     - +0.530 ns
   * - Setup WNS, ff_n40C_1v95
     - +3.669 ns
     - +3.607 ns
   * - Hold WNS, ff_n40C_1v95
     - +0.092 ns
     - +0.107 ns

Other settings tried
--------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - ``clk`` at ss, min to max
     - Sink slew at tt
     - Setup WNS at ss
   * - ``-max_slew 0.25 -max_sink_slew 0.2 -distance_between_buffers 400``
     - 4.634 to 4.917 ns
     - 0.135 ns
     - -0.323 ns
   * - ``-max_slew 0.2 -max_sink_slew 0.2``, 250 um between cells, clusters of 150 um
     - 5.48 to 5.93 ns (builder's own figure)
     - not measured
     - not measured
   * - As before, SRAM pins on copies of the last two stages
     - 3.742 to 5.256 ns
     - 0.367 ns
     - -0.039 ns
   * - The first row, SRAM pins on copies of the last two stages
     - 4.426 to 5.056 ns
     - 0.163 ns at ss, not measured at tt
     - -0.580 ns

Copying the two stages above each SRAM pin put a large inverter on an upper
net of the tree for each pin, which slowed whole branches, so ``cts.tcl`` was
left as it was.

Not done
--------

The window of 3.5 to 4.0 ns for ``clk`` is not met, and the typical slew is
only 3 ps inside its limit. Setup at the slow corner was already negative
before this change. Global route, detailed route and extraction did not run
on this tree, so routing may still move every figure here.
