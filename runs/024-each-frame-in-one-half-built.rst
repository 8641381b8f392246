Run 024: each frame in one half of the ring, built, and a centred flow SRAM
===========================================================================

The line-buffer pool now keeps the previous frame's rows in the six banks of
the ring's west half and the current frame's rows in the six of its east
half (commit ``3cbd901``), as run 023's structural trial did, and this time
with the whole design behind it: the decimator writes and reads back each
frame only in its own half, the scheduler issues each frame's first place,
and the pool reads the new row table on both ports of every bank. Revision A
was laid out from it on 6 threads, and two placements were tried beside it in
copies of the tree on 4 threads.

The RTL
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (RTL of ``b452434``)
     - After (RTL of ``3cbd901``)
   * - Bench runs, both simulators
     - 12 pass
     - 12 pass, with the port-0 order assertion in every run of ``make sim``
   * - Workload frame pair
     - 364,959 cycles
     - 364,959 cycles
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7% (1,198 of 1,202), 99.1% (418 of 422)
   * - Synthesized netlist against the RTL
     - equivalent
     - equivalent, 47 s
   * - Cells, registers
     - 125,642, 26,246
     - 122,838, 26,783
   * - Die at 52%
     - 3183.88 x 2125.32 um (6.767 mm2)
     - 3178.36 x 2125.32 um (6.755 mm2)

The new surviving mutant (the fine-row write limits loaded from a row's
first issue on) cannot change an output beat in the new bank map, and
``doc/verification.rst`` gives the argument. The port-0 order assertion
was seen to fail on a pool that serves fine writes first (``make
sim-order-bad``).

The flow SRAM's gap
-------------------

With the flow SRAM 40 um above the south row, as before, placement gave
setup WNS -0.25 ns and the cut budget's worst cut 102.1% beside the flow
SRAM (91.2% at x = 1,010 um). Global route overflowed by 2,300 tracks, about 1,070
of them east of x = 2,400 um and below y = 900 um, around the strip between
the flow SRAM and the south row's east column,
where it reported 155% of what the router can fill at (2912, 718) um. The
router began with 41,871 violations and had 30,917 after four iterations,
more than half of them in that strip, so it was stopped. The nets in the
strip were those of bank 6's port-0 edge and of solver lane 1's divider,
which the placer had put into the strip and into the extra east strip of
revision A beside the south row, so the cells took the met1 that the row's
nets needed, and the strip's only way out was west along the row.

.. list-table::
   :header-rows: 1

   * - Flow SRAM above the south row
     - 40 um
     - 100 um
     - 158 um (centred in the band)
   * - Setup WNS at placement
     - -0.25 ns
     - -0.25 ns
     - -0.35 ns
   * - Worst band cut
     - 102.1% (x = 2,610 um)
     - 99.4%
     - 98.8% (x = 810 um)
   * - Overflow after global route
     - 2,300
     - 4,435
     - 2,855
   * - Of it east of x = 2,400 um and below y = 900 um
     - 1,071
     - 704
     - 399
   * - Router violations
     - 30,917 after 4 iterations, stopped
     - not routed
     - 0

At 158 um the east end keeps 399 tracks of overflow, at the flow SRAM's
south-west corner, and the router clears them; what is left lies in
the band's west part (x = 600 to 1,200 um), where the previous frame's read
path, the gradient array and the accumulators meet, and the router clears
that too. The 100 um trial moved more of the placement's load into the west part.
The setting went into the flow (commit ``9040f1b``), the east pins keep the
places that the 40 um gap gave them, and the layout was built again on 6
threads: every figure equals the 158 um trial's.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019 (old pool)
     - This run
   * - Band density after global placement
     - 69.2 to 69.3%
     - 69.3 to 69.4%
   * - Channel density
     - 8.5 to 9.7%
     - 8.5 to 9.1%
   * - Worst band cut
     - 2,333 nets at x = 1,010 um (112.1%)
     - 2,055 nets at x = 810 um (98.8%)
   * - Setup WNS after the clock tree, after global route (ss)
     - -0.56 ns, -1.28 ns
     - -0.52 ns, -1.38 ns
   * - Overflow after global route
     - 12,646 (met3 8,053, met1 3,382)
     - 2,855 (met3 1,950, met1 616, met2 162, met4 127)
   * - Router violations, nets over the antenna ratio
     - 41,053, 1,556
     - 0, 0
   * - Setup / hold WNS after routing, extracted
     - no extraction (shorts)
     - -0.527 ns (TNS -52.87 ns) at ss, +0.125 ns at ff

The router's log, from its first pass to its last:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 62784.
   [INFO DRT-0199]   Number of violations = 52359.
   [INFO DRT-0199]   Number of violations = 4021.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   check-route: 0 DRC violations, 0 nets with antenna violations, 0 nets open

Global route still ends with 2,855 tracks of overflow, so ``check-grt``
fails and the global route row stays open, and the cut budget stays above
its 75% aim in ten cuts; the detailed route is clean all the same.

The ECO stage then ran two rounds of repair on the routed database (commit
``56da2ba``): the first left setup at -0.058 ns on five endpoints, the
second at -0.055 ns (TNS -0.20 ns), on full-adder ripples in the
gradient array's products, where the capture clock arrives 0.41 ns before
the launch clock. The repair could size nothing further on them. Letting it
trade more area for slack (``set_opt_config -area_per_period 20``) changed
nothing in the second round and, in one round, left a rotator path at
-0.93 ns after its reroute, so it was not kept.

The routed clock was later than the tree's estimate (4.19 to 4.79 ns against
4.01 to 4.46 ns at ss). In a copy of the tree, the global route was run
again with ``set_routing_layers -clock met3-met4`` added to its preparation;
it gave the same overflow and timing to the last figure, because that range
only steers clock nets that reach no register pin, so the leaf wires, where
the delay is added, stay on the signal layers. It was not kept.

Sign-off
--------

``signoff run -j 7 --record signoff/ofe.toml`` on this layout, stopped after
its drc check, while ir was still running, once its outcome was known
(lines shortened):

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 1000 s
           fail reset/rst_n: rst_n reaches clone_10_u_flowbuf_u_clock_gate_u_cell.GATE, which is no flip-flop, ... and 2040 more
   OPEN  electrical   15 of 19 items passed, 1584 s
           fail slew/func/ss_100C_1v60: 96 pins over; worst antload104/A 1.829 ns (at most 1) ...
   FAIL  slack        36 of 37 items passed, 1616 s
           fail pending/*: nothing fails under the pending row ofe:slack: remove the row
   PASS  clocks       16 of 16 items passed, 2434 s
   FAIL  routing      6 of 7 items passed, 2595 s
           fail pending/*: nothing fails under the pending row ofe:routing: remove the row
   FAIL  lvs          11 of 12 items passed, 3535 s
           fail pending/*: nothing fails under the pending row ofe:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 5978 s
           fail pending/*: nothing fails under the pending row ofe:drc: remove the row

Routing, antenna, drc, lvs and slack failed only on rows of
``signoff/pending`` that the clean route had made stale: their own items
passed, with setup slack +0.028 ns and hold +0.133 ns at sign-off's
extraction. Two real misses were left. The raw ``rst_n`` reached about
2,000 pins beside its synchronizer, because synthesis had mapped the scan
bypass (``test_mode ? !rst_n : !stage[1]``) to one a222oi cell with the
consensus term ``rst_n & stage[1]``, which ``test_mode = 0`` does not cut
off structurally although it cannot change the output. And 96 pins missed
the 1 ns slew limit at ss on long nets, which nothing after the route
repaired. Run 025 takes both up. The run's figures were not kept in
``runs/signoff.csv``, since run 025's sign-off replaces them.
