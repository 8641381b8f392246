Run 026: register fields on the right reset, the clock window from the pin
===========================================================================

Run 025's layout was judged against the specification once more, and five
defects were mended in one change of the RTL, the constraints, the flow and
the checks, which both revisions were then laid out with:

* ERROR_INFO's framing bits were cleared by the core reset and kept through
  the register reset, and FRAME_CYCLES was kept through the register reset,
  because both live in the core and the register block read them straight
  through. The framing bits now follow the synchronized register reset and
  a job's start only, and FRAME_CYCLES either reset (commit ``8ee4eb0``).
* The warped-fetch assertion ``warp_latency`` judged a flow SRAM read from
  before a core reset of four or five cycles after the reset. The property
  now judges a read only if the reset stayed low over the five edges since
  it (``0632d7c``, in a form that both simulators read); no other assertion
  keeps a history across a reset.
* The functional constraints drive every input, the clock ports included,
  with the specification's buf_2, and the clock report and the tree stage's
  delay sizing counted that driver (0.43 to 0.54 ns) into the insertion
  delay. Both now read the constraints with the clock ports undriven, so the
  window is measured from the clock pin, as the integration notes give it
  (``941c0c7``, ``1537afb``). Timing repair and sign-off keep the driver.
* Hold and the clock gates' test enable were judged inside the setup and
  window checks, so a hold miss passed CI while a setup miss stood in
  ``signoff/pending``. They are checks and keys of their own (``d563f78``),
  and the sign-off command's pending rows name only the items that their
  reasons describe.
* The scan shift and the proofs in ``make signoff`` read the route stage's
  database, before the ECO stage edits it. They now read the final
  database; revision B's repairs add ``-skip_gate_cloning`` and
  ``-skip_buffer_removal`` to ``-skip_pin_swap``; and the ECO stage fails
  when extraction fails instead of copying its input (``e2b110d``).

Each new bench test and bad-input target was seen to fail before its mend:
the bench's ``core_reset`` and ``axil_reset`` runs failed on the RTL before
the mend in both simulators (ERROR_INFO read 0 in and after a core reset,
0x4 and FRAME_CYCLES 0x8f3 after a register reset, and ``warp_latency``
fired at six of eight four-cycle core resets), ``make check-slack-bad``
sees each slack check fail on reports that miss only its own slack, and
``make check-clock-gates-bad`` sees the test-enable trace fail on a gate
whose SCE was moved.

Both revisions were laid out from the files of commit ``1537afb`` (the
later commits change feed points, documents and the text of
``signoff/pending``), A on 6 threads and B beside it on 6. The build folder
was then lost with its machine, and both revisions were built again from an
empty build folder on a new machine of the same kind, on the same thread
counts.

RTL and netlist
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 025 (RTL of ``e6208db``)
     - This run (RTL of ``0632d7c``)
   * - Bench runs in both simulators
     - 12 pass
     - 12 pass in the four-state simulator, 16 of 16 in the sign-off bench
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same four survivors
   * - Coverage, lines and branches
     - 99.7%, 99.3%
     - 99.7%, 99.3%
   * - Synthesized netlist against the RTL
     - equivalent, 49 s
     - equivalent, 45 s
   * - Cells
     - 122,304
     - 122,796
   * - Die at 52%
     - 3174.68 x 2125.32 um (6.747 mm2)
     - 3175.14 x 2125.32 um (6.748 mm2)

The workload pair still takes 364,959 cycles.

Layout of revision A
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - This run
   * - Setup WNS / TNS at placement (ss)
     - -0.02 / -0.03 ns
     - -0.10 / -0.21 ns
   * - Hold WNS at placement
     - met
     - +0.65 ns
   * - Band density, channels after global placement
     - 69.4 to 69.6%, 8.4 to 9.0%
     - 69.3 to 69.5%, 8.4 to 8.8%
   * - Worst band cut
     - 1,967 nets at x = 1,010 um, 94.6%, 11 cuts over 75%
     - 2,066 nets at x = 810 um, 99.4%, 9 cuts over 75%
   * - ``clk`` after the tree stage (ss, placement parasitics)
     - 4.191 to 4.685 ns with the driver counted
     - 3.879 to 4.584 ns from the pin, skew 0.705 ns
   * - Overflow after global route
     - 3,062
     - 2,577 (met1 578, met2 140, met3 1,767, met4 92)
   * - Router violations, antenna nets, open nets
     - 0, 0, 0
     - 0, 0, 0
   * - Setup WNS / TNS after routing, extracted (ss)
     - -0.390 / -11.05 ns
     - -0.566 / -11.49 ns
   * - Setup WNS / TNS after the ECO, extracted (ss)
     - -0.387 / -13.14 ns
     - -2.202 / -14.70 ns
   * - Hold WNS after the ECO, extracted (ff)
     - +0.140 ns
     - +0.138 ns

The ECO stage made A's setup worse. Its ``repair_design`` before the
reroute inserted 148 buffers, its hold repair 754, and the reroute of 2,099
nets gave some of the new buffers far longer wires than the repair
assumed: the worst path after it runs from ``u_out.adv`` to bank 2's
``din0[21]`` through ``load_slew48940``, a buf_2 that drives 0.475 pF with
3.59 ns of slew. Slew and load repair belong after the ECO's reroute; that
change is not part of this run.

Clock trees from the pin
------------------------

The tree stage now sizes each root's delay section to 3.75 ns from the pin.
A's ``clk`` tree alone already starts at 3.879 ns, so it takes no delay
cell; ``axil_clk`` takes three in A and four in B, and B's ``clk`` one.
Routed and extracted, at ss_100C_1v60, from the pin (``make
clock-report-routed``; the hand-off prints the same figures):

.. list-table::
   :header-rows: 1

   * - Clock
     - Run 025, from the pin (driver taken off by hand)
     - This run
   * - A ``clk``
     - 3.894 to 4.522 ns
     - 4.144 to 4.880 ns, skew 0.736 ns
   * - B ``clk``
     - 3.310 to 4.034 ns
     - 3.783 to 4.359 ns, skew 0.576 ns
   * - A ``axil_clk``
     - 3.538 to 3.560 ns
     - 3.706 to 3.765 ns
   * - B ``axil_clk``
     - 3.357 to 3.446 ns
     - 3.718 to 3.794 ns

Both ``axil_clk`` trees and B's earliest ``clk`` sinks now lie inside the
window; both ``clk`` trees end later than 4.0 ns once routed, and A's
spreads over the skew limit. At the typical corner the sink slew is 0.112
ns in A and 0.116 ns in B, within 0.15 ns.

Revision B
----------

Revision B was laid out from this run's stitched netlist (die 3079.885 x
2125.32 um, 56.9% at floorplan), its repairs limited to sizing and buffers
by their options.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - This run
   * - Setup WNS / TNS at placement (ss)
     - -0.17 / -0.34 ns
     - -0.36 / -4.03 ns
   * - Band density after global placement
     - 76.2 to 76.4%
     - 76.0 to 76.2%
   * - Worst band cut
     - 97.6%, 11 cuts over 75%
     - 918 nets at x = 2,610 um, 101.9%, 10 cuts over 75%
   * - ``clk`` after the tree stage, from the pin (ss)
     - 3.538 to 4.025 ns with the driver counted
     - 3.610 to 3.919 ns, skew 0.310 ns, one delay cell
   * - Overflow after global route
     - 4,173
     - 9,888 (met1 1,876, met2 688, met3 7,095, met4 229)
   * - Router violations, antenna nets, open nets
     - 0, 0, 0
     - 0, 0, 0
   * - Setup WNS / TNS after routing, extracted (ss)
     - -0.822 / -37.01 ns
     - -1.233 / -154.63 ns
   * - Setup WNS / TNS after the ECO, extracted (ss)
     - -1.554 / -42.52 ns
     - -1.232 / -153.75 ns
   * - Hold WNS after the ECO, extracted (ff)
     -
     - +0.108 ns

B's setup misses on paths from the west input ports into the decimator,
whose long wires B's repairs may only size and buffer. Its global route
overflows by more than twice run 025's, in the band's west part as in A;
the router clears it.

Sign-off
--------

``make signoff`` ran the whole sign-off command on each revision's final
layout (``signoff run -j 7``), one revision at a time, about 2 hours each,
and the project's own checks after it.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Result
     - SIGNOFF FAIL: 27 checks pass; slack and electrical open; record
       failed
     - SIGNOFF FAIL: 28 checks pass, frozen among them; slack and
       electrical open; record failed
   * - Setup, worst (ss, functional mode)
     - -1.880 ns, 22 of 55,675 endpoints, TNS -6.519 ns, ``u_out.adv`` to
       bank 2's ``din0[21]``
     - -1.058 ns, 313 of 55,670 endpoints, TNS -79.53 ns, ``s_prv_tvalid``
       to ``u_decimator.ready[1]``
   * - Hold, worst
     - +0.135 ns
     - +0.073 ns
   * - Slew misses at ss, tt, ff
     - 123 (worst 3.563 ns), 36, 8
     - 56 (worst 2.741 ns), 8, 2
   * - Capacitance misses at ss, tt
     - 15, 2
     - 4, 0
   * - Static IR drop, VDD and VSS
     - 2.51%, 2.54%
     - 2.42%, 2.47%
   * - Power on the workload
     - 466.19 mW
     - 459.31 mW
   * - drc, lvs, antenna, crossings, clocks, gatesim, rtl, equiv
     - pass
     - pass

The record check failed in both runs because ``runs/signoff.csv`` still
held run 019's figures. The slack and electrical misses all lie on nets
of buffers that the ECO stage's ``repair_design`` inserted before its
reroute (A), or on the long wires from the west input ports (B).

The project's own checks on the same layouts: the floorplan check, the
clock gates' test enable (16 gates in A, 13 in B), the scan shift of all
16 chains of each final netlist, the four-state reset check, the router's
violations (0, 0, 0), the routed hold at ff (A +0.123 ns, B +0.105 ns),
the proofs of both final netlists against the RTL (A 50 s, B 43 s), B's
final netlist against A's stitched netlist (492 s) and B's pins against
A's (345 signal pins) pass. The placement measurement, the cut budget, the
routed clock report and the routed setup fail in both, as
``signoff/pending`` lists. ``make handoff`` and ``make check-handoff``
gave 0 failures for each revision.

Record and a second sign-off
----------------------------

The build folder was lost once more with its machine, and both revisions
were laid out again from an empty build folder at commit ``7896776``
(placement, then A and B side by side on 6 threads each, 30 minutes on
15 cores); every stage's figures equal the ones above. On those layouts
``signoff run --only placement,constrained --record`` renewed revision A's
areas and ``timed_endpoints`` (111,607), and ``signoff run --only
size,bench,structure,placement,routing,power,slack,exceptions,constrained
--record`` every figure of revision B; revision A's other figures had been
renewed the same way on the first build of this run. ``make signoff`` at
commit ``3f152b8`` then ran the whole sign-off command and the project's
own checks on both revisions again, in 1 hour 52 minutes:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Result
     - SIGNOFF OPEN: 28 checks pass, record among them; slack and
       electrical open
     - SIGNOFF OPEN: 29 checks pass, frozen and record among them; slack
       and electrical open
   * - Sign-off command, 7 cores
     - 2,966 s to its last check (drc)
     - 2,820 s to its last check (drc)
   * - Slack and electrical
     - as in the first run, figure for figure
     - as in the first run, figure for figure
   * - Project's own checks
     - as in the first run; equiv-routed and the scan shift on the final
       database pass
     - as in the first run; equiv-routed 23 s, equiv-frozen 99 s, scan
       shift and pin comparison pass

The proofs' times differ from the first run's; their results do not.
