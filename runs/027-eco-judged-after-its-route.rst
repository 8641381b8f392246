Run 027: the ECO stage judged on the wires routed after it
==========================================================

Run 026's ECO stage handed over a database slower than the one it was
given. It ran ``repair_design`` and ``repair_timing`` on the extracted
routed wires, took the wires off the 2,099 nets that they touched, routed
them again and wrote the result whatever its timing was. ``repair_design``
had sized and placed its 148 buffers for the wires as they were, and the
reroute gave some of them far longer ones: on revision A the flow's
extraction read setup -0.566 ns before the stage and -2.202 ns after it,
and sign-off read -1.880 ns with 123, 36 and 8 slew misses and 15 and 2
capacitance misses, all on the stage's own buffers, against the -0.456 ns
that the project had stated for run 025. Revision B's slew and
capacitance misses lay on the same kind of buffer. The order had stood
since run 025.

This run changes the flow in one step, and lays out the ECO and GDS
stages of both revisions once with it, from run 026's routed databases,
which no change reaches (the files of commit ``1537afb`` up to the route
stage):

* ``make check-eco`` times the route stage's database and the ECO stage's
  output afresh at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and fails
  where the output's setup or hold slack is lower than its input's and
  negative, or where it has more pins over a slew or capacitance limit
  (commit ``e161f58``). ``make check-eco-bad`` sees it fail on figures
  made from run 026's revision A that are worse in one way each, and on a
  missing figures line.
* The ECO stage times the functional mode, and hands its repairs to the
  router's routed-repair rounds: each round is routed and extracted before
  it is judged, and a round that costs slack, hold or limits is taken
  back. A first call repairs slew and load, hold and setup; a second
  repairs setup alone, taking any gain, for up to six rounds. The stage then
  extracts both corners with their own rules and hands over its input
  unchanged if the result is worse in setup, hold (also with the scan
  controls free), slew misses or capacitance misses (``fd91ec2``,
  ``bd04ed4``).

The check before the mend
-------------------------

``make check-eco`` on run 026's revision A, before the ECO stage was
changed (3 minutes 56 seconds):

.. code-block:: text

   check-eco: ss_100C_1v60: setup WNS -0.566 -> -2.202 ns (TNS -11.49 -> -14.70), hold WNS 0.542 -> 0.561 ns, slew misses 245 -> 127, capacitance misses 8 -> 20
   check-eco: ss_100C_1v60: the ECO output is worse than its input: setup WNS -0.566 -> -2.202 ns; capacitance misses 8 -> 20
   check-eco: tt_025C_1v80: setup WNS 2.461 -> 2.441 ns (TNS 0.00 -> 0.00), hold WNS 0.226 -> 0.251 ns, slew misses 16 -> 37, capacitance misses 0 -> 2
   check-eco: tt_025C_1v80: the ECO output is worse than its input: slew misses 16 -> 37; capacitance misses 0 -> 2
   check-eco: ff_n40C_1v95: setup WNS 3.621 -> 3.617 ns (TNS 0.00 -> 0.00), hold WNS 0.123 -> 0.138 ns, slew misses 0 -> 8, capacitance misses 0 -> 0
   check-eco: ff_n40C_1v95: the ECO output is worse than its input: slew misses 0 -> 8
   check-eco: failed

The check counts pins over a limit in the flow's own extraction, one corner
a session, so its counts differ from sign-off's (123, 36 and 8 slew misses
on the same database).

Trials on run 026's routed databases
------------------------------------

Each trial started from the route stage's database in a scratch folder.
Figures are the flow's, in one session with both corners extracted; the
stage timing, one corner a session, reads a little worse (below).

.. list-table::
   :header-rows: 1

   * - Trial
     - Revision A
     - Revision B
     - Outcome
   * - Timing repair, reroute, then ``repair_design`` on the rerouted
       wires and a second reroute (scan controls free, as the old stage)
     - after the second reroute setup worse than before it, 100 slew and
       15 capacitance misses
     -
     - the order alone is no cure: ``repair_design`` still sizes its
       buffers for wires that the router has not laid
   * - Routed-repair rounds with the scan controls free
     - the worst path runs from ``test_mode``, which no mode times, and
       the rounds set it apart (-1.706 ns before and after)
     -
     - the stage times the functional mode instead
   * - Routed-repair rounds, functional mode, one call
     - -0.510 -> -0.381 ns, 0 slew and capacitance misses
     - -1.138 -> -1.140 ns, 131 -> 0 slew misses
     - the rounds ended short of the target; the router's closing message
       is quoted in ``tools/eco_repair.tcl``
   * - The same with more rounds, each kept for any gain
     - -0.387 ns
     - -0.972 ns
     -
   * - A second call for setup alone, each round kept for any gain, three
       rounds
     -
     - -0.928 ns; each of the three rounds gained
     -
   * - The same with six rounds
     - -0.070 ns, TNS -0.19 ns; 262 buffers in its first round, then new
       routes for 13 late nets that went round
     - -0.928 ns (rounds 4 and 5 taken back)
     - adopted
   * - Slew and capacitance repaired with 5% of each limit in hand
     - -0.334 ns in the flow, -0.421 ns at sign-off (3 endpoints)
     - -0.969 ns in the flow, -0.994 ns at sign-off; no slew miss
     - not adopted: it cleared B's two slew misses at 1.003 ns and cost A
       0.28 ns and B 0.05 ns of setup at sign-off

The written database of the adopted trial on A had no wiring fault and no
router DRC violation (the router's wiring and DRC checks).

Layout
------

The ECO stage ran on 8 threads, 168 s for A and 89 s for B, and the GDS
stage after it. Both repeat figure for figure when run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup WNS / TNS in the stage, both corners extracted (func)
     - -0.510 / -11.37 -> -0.070 / -0.19 ns
     - -1.138 / -153.35 -> -0.928 / -150.26 ns
   * - Hold WNS in the stage, functional and with the scan controls free
     - +0.123 -> +0.062 ns, both
     - +0.105 -> +0.105 ns, both
   * - Slew and capacitance misses in the stage
     - 245 and 8 -> 0 and 0
     - 131 and 0 -> 0 and 0
   * - ``make check-eco``, ss_100C_1v60
     - setup -0.566 -> -0.125 ns (TNS -11.49 -> -0.30), hold 0.542 ->
       0.504 ns, slew 245 -> 0, capacitance 8 -> 0
     - setup -1.233 -> -1.132 ns (TNS -154.63 -> -151.26), hold 0.464 ->
       0.463 ns, slew 131 -> 0, capacitance 0 -> 0
   * - ``make check-eco``, tt_025C_1v80
     - setup 2.461 -> 2.536 ns, hold 0.226 -> 0.158 ns, slew 16 -> 0
     - setup 2.201 -> 2.199 ns, hold 0.206 -> 0.206 ns, slew 1 -> 0
   * - ``make check-eco``, ff_n40C_1v95
     - setup 3.621 -> 3.620 ns, hold 0.123 -> 0.062 ns, no misses
     - setup 3.551 -> 3.542 ns, hold 0.105 -> 0.105 ns, no misses
   * - ``make check-eco``
     - passes
     - passes
   * - Antenna nets after the stage and in the final database
     - 0, 0
     - 0, 0

The guard
---------

``make eco-guard-bad`` runs the ECO stage on revision A's route stage
database with the repairs that it made up to run 026
(``tests/eco_bad/repair_before_route.tcl``), in a folder of its own
(574 s):

.. code-block:: text

   eco: routed, setup WNS -0.510 TNS -11.37 ns, hold WNS 0.123 ns (scan controls free 0.123 ns), 245 slew and 8 capacitance misses
   eco: repaired and routed, setup WNS -1.981 TNS -8.45 ns, hold WNS 0.138 ns (scan controls free 0.138 ns), 131 slew and 20 capacitance misses
   eco: the repaired database is worse than its input (setup -0.510 -> -1.981 ns; cap misses 8 -> 20); the input is handed over unchanged
   eco-guard-bad: the stage handed over its input unchanged, as it must

Its first try, without the old stage's antenna rounds, left 4 shorts that
the extraction refused, and the stage stopped with an error rather than
judging. Since commit ``eccf9e8`` a result that cannot be extracted counts
as worse and the input is handed over. Both revisions' ECO and GDS stages
were run again at that commit: the ECO databases, final DEFs and netlists
are the same byte for byte, and the GDS files equal by KLayout's layout
comparison (their headers carry the time of writing).

Sign-off of slack and electrical
--------------------------------

``signoff run --only slack,electrical`` on each final layout, before the
whole run:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Setup, worst (ss, functional mode)
     - -0.138 ns, 2 of 55,675 endpoints, TNS -0.200 ns, ``s_prv_tvalid``
       to ``u_decimator.ready[1]``
     - -0.940 ns, 313 of 55,670 endpoints, TNS -76.56 ns,
       ``s_cur_tvalid`` to ``u_decimator.ready[0]``
   * - Hold, worst
     - +0.064 ns
     - +0.072 ns
   * - Slew and capacitance misses
     - none at any corner
     - 2 slew misses at ss in both modes, 1.003 ns against 1 ns
       (``antload213/A`` and ``rebuffer18248/A``, one net); no capacitance
       miss

Revision A's setup is 0.318 ns better than the -0.456 ns stated for run
025 and 1.742 ns better than run 026's; the positive slack that the
specification asks for is still missed, on the input-port path from
``s_prv_tvalid``. ``signoff/pending`` was narrowed to these misses: A's
electrical rows and B's capacitance row were removed, since sign-off
reported that nothing failed under them.

Record and the whole sign-off run
---------------------------------

``signoff run --only slack,electrical,placement,power,routing --record``
on each final layout renewed the areas, wire length, power and slacks in
``runs/signoff.csv`` (commit ``841aeb7``). ``make signoff`` at that commit
then ran the whole sign-off command and the project's own checks on both
revisions, one at a time, the command on 7 cores:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Result
     - SIGNOFF FAIL: 28 checks pass; slack open; record failed on one
       figure (below)
     - SIGNOFF OPEN: 29 checks pass, frozen and record among them; slack and
       electrical open
   * - Sign-off command, 7 cores
     - 2,711 s to its last check (drc)
     - 2,956 s to its last check (drc)
   * - Setup, worst (ss, functional mode)
     - -0.138 ns, 2 of 55,675 endpoints, TNS -0.200 ns: ``s_prv_tvalid`` to
       ``u_decimator.ready[1]`` and ``s_cur_tvalid`` to
       ``u_decimator.ready[0]`` (-0.062 ns)
     - -0.940 ns, 313 of 55,670 endpoints, TNS -76.56 ns: ``s_cur_tvalid``
       to ``u_decimator.ready[0]``, ``s_prv_tvalid`` to
       ``u_decimator.ready[1]`` (-0.809 ns), then register paths in the
       accumulators and the decimator (-0.794 ns and less)
   * - Hold, worst
     - +0.064 ns
     - +0.072 ns
   * - Slew and capacitance misses
     - none
     - 2 slew misses at ss in both modes (1.003 ns)
   * - Static IR drop, VDD and VSS
     - 2.51%, 2.54%
     - 2.42%, 2.47%
   * - Power on the workload
     - 466.07 mW
     - 459.18 mW
   * - drc, lvs, antenna, crossings, clocks, gatesim, rtl, equiv
     - pass
     - pass

The record check of A failed on ``excepted_endpoints``: 4,454 against the
4,456 recorded from run 026, a figure that it compares exactly.
``signoff run --only exceptions
--record`` renewed it (commit ``93b20d6``), and the whole sign-off command
ran on A's layout once more at commit ``ee77690`` (2,957 s to drc): SIGNOFF
OPEN, 29 checks pass, record among them; slack open with the same figures.

The project's own checks on the same layouts pass: the floorplan check,
the clock gates' test enable (16 gates in A, 13 in B), the scan shift of
all 16 chains of each final netlist, the four-state reset check (A), the
router's violations (0, 0, 0), the routed hold, ``check-eco``, the proof
of each final netlist against the RTL (25 s each), B's final netlist
against A's stitched netlist (133 s) and B's pins against A's (345 signal
pins). The placement measurement, the cut budget, the routed clock report
and the routed setup of the route stage's database fail in both, as
``signoff/pending`` lists. ``make handoff`` and ``make check-handoff``
gave 0 failures for each revision; the clock insertion delays that the
hand-off prints moved by at most 4 ps from run 026's.

CI
--

``.ci/run`` on a clean clone of commit ``31c7a6c`` with an empty HOME, on
15 cores beside the two record runs above: 33 steps passed, none failed, 6
known misses (placed_setup, placement_density, cut_budget,
clock_insertion, global_route, routed_slack), 32 minutes. Its ECO step
reproduced the stage's figures (-0.510 -> -0.070 ns in the stage, 151 s).
At commit ``eccf9e8``, the same way: 33 passed, none failed, the same 6
known misses, 32 minutes.
