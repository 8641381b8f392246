Verification
============

The self-checking testbench ``tb/ofe_tb.sv`` drives ``ofe`` only through its
ports and compares every output beat (data, ``tlast`` and ``tuser``) with the
beats that the bit-exact model in ``model/`` wrote into ``tests/cases/``. The
testbench builds the input beats from the case's two frames as the
specification says, so the frames are the only input. The sign-off command
runs it in Verilator, and ``make sim`` runs the same runs in the four-state
simulator, which also checks the RTL's assertions.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks beyond the output beats
   * - ``workload``
     - 1920x1080, four stripes
     - Prints ``FIGURE frame_cycles``; FRAME_CYCLES equals the bench's count
   * - ``seams``
     - objects across every stripe seam
     - Random input stalls, a first beat offered late
   * - ``motion_edge``
     - motion edge between neighbouring coarse columns
     - Each output column takes its own coarse offset. The case runs again
       with ``s_prv_`` held for 300 cycles after START and ``m_flow_tready``
       in bursts, which fills the previous frame's coarse write queue at a
       coarse push
   * - ``narrow``
     - K = 8, motion changing every few rows
     - Output backpressure; a job repeated under output stalls swept across
       the rows must give the unstalled output
   * - ``backpressure``
     - small
     - Random ``m_flow_tready`` bursts and input gaps
   * - ``stall_one``
     - small
     - One input stream held for long stretches while the other runs
   * - ``malformed``
     - small
     - Wrong ``tlast`` and ``tuser`` on both streams: ERROR, ERROR_INFO,
       outputs unchanged
   * - ``core_reset``
     - small
     - ``rst_n`` alone mid-traffic at both ``clk`` parities after an odd
       number of STARTs, an access in the first cycle after. A reset of 40
       cycles after a framing error keeps ERROR_INFO and clears FRAME_CYCLES.
       Eight resets of exactly four cycles while output runs, one in each
       eighth of the 64 cycles after output beat 40, then a checked job
   * - ``axil_reset``
     - small
     - ``axil_rst_n`` alone mid-job after an odd number of STARTs. A reset
       after a framing error clears ERROR_INFO and FRAME_CYCLES. A job with a
       framing error on each side of a reset shows only the later one in
       ERROR_INFO and raises ERROR once
   * - ``regs``
     - small
     - Register map, strobes, W1C, every row of the concurrent-request table
   * - ``flat``
     - flat areas, other geometries
     - Invalid vectors, threshold 0, rows of an odd number of pool words
   * - ``extremes``
     - window sums at their bounds
     - 30-bit window sums

Project checks
--------------

Each of these has a make target and a second target that must fail on a
bad input.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Bad input
   * - ``check-model``
     - The model's recurrence, rounding, sign and scale, and each case's
       sensitivity to the faults it is meant to catch
     - Planted faults in the model
   * - ``sim``
     - Every bench run in four states, with the warped-fetch assertion and
       the pool's port-0 order assertion (a bank that reads on port 0 grants
       nothing, read-backs go before fine writes and fine before coarse
       writes of the same frame, and each request names a bank of its
       frame's half)
     - ``sim-assert-bad``: a pool that expects its pixels a cycle early;
       ``sim-order-bad``: a pool that serves fine writes, then coarse
       writes, then read-backs
   * - ``xcheck``
     - No control output unknown after reset, RTL and synthesized netlist
     - ``xcheck-bad``: one control register without its reset
   * - ``scan-sim``
     - Patterns through all 16 chains in shift mode, each at its stitched
       length: of the route stage's netlist in CI, of the final netlist, the
       one handed over, under ``make signoff``
     - ``scan-sim-bad``: two links swapped, one link cut
   * - ``check-floorplan``
     - Layers, macros, orientation, legality, supplies, resets, halos,
       keep-outs, utilization, pin sides, chains
     - ``check-floorplan-bad``: a spoiled database and settings
   * - ``measure-placement``
     - Density of the band and the channels, read pin to capture register
     -
   * - ``cut-budget``
     - Nets across the band every 200 um and across each channel mouth,
       against the tracks that the router can use there, at most 75%
     - ``cut-budget-bad``: the free logic mirrored east to west
   * - ``compare-pins``
     - Revision B's DEF against revision A's final DEF: the same west, south
       and north die edges, the east edge moved in by 3% of A's width, the
       same pins on the same edges and layers, every west, north and south
       shape exactly where it was, and every east pin in A's order at A's
       north-south position and depth from the edge
     - ``compare-pins-bad``: a copy of B's DEF with one north pin moved by a
       track, and one with the two southernmost east pins swapped
   * - ``check-placed-slack``, ``check-placed-hold``
     - Setup, and hold, at placement, each a check of its own
     - ``check-slack-bad``: for each setup and hold check at placement and
       after routing, reports that miss only that check's slack
   * - ``equiv``, ``equiv-placed``, ``equiv-routed``
     - Synthesized, placed and routed netlists equal to the RTL in functional
       mode (the routed one from the route stage in CI, from the final
       database under ``make signoff``); before a layout's netlist is written, each copy of a clock gate
       that the tree made is folded back into its original once its CLK,
       GATE and SCE pins are found to reach the original's drivers through
       buffers and inverters of the same polarity
     - ``equiv-bad``: one gate changed; ``gate-copies-bad``: the first copy's
       GATE pin moved to its SCE net, which the fold must refuse
   * - ``equiv-frozen`` (revision B)
     - Revision B's final netlist equal to revision A's stitched netlist, the
       frozen start, in functional mode
     - ``equiv-frozen-bad``: the same gate changed in a copy of B's netlist
   * - ``clock-report``
     - Insertion delay from the clock pin, skew and sink slew per clock and
       corner, flops and SRAM clock pins
     - ``clock-report-bad``: a skew limit the design misses
   * - ``check-clock-gates``
     - Every clock gate's test enable traced to ``scan_en`` through buffers
       and inverters, after the tree stage (CI) and on the final database
       (``make signoff``)
     - ``check-clock-gates-bad``: one gate's SCE moved to its GATE net
   * - ``check-handoff``
     - Every hand-off view present and not empty, abstract pins equal to the
       final DEF's in name, direction, layer and place, obstructions, timing
       model pins, clock pins and an arc for each clock that the design times
       a port against, netlist ports equal to the DEF's
     - ``check-handoff-bad``: a moved pin, a missing arc, a dropped port
   * - ``check-grt``
     - No overflow left by global route
     -
   * - ``check-route``, ``check-routed-slack``, ``check-routed-hold``
     - No router violation, antenna violation or open net left in the
       detailed route, no negative setup slack, and no negative hold slack,
       at the slow and fast corners with extracted parasitics, on the route
       stage's database
     - ``check-slack-bad`` for the two slack checks
   * - ``check-eco``
     - The ECO stage's output against the route stage's database that it
       was given, both timed afresh at the slow, typical and fast corners
       with extracted parasitics: no lower setup or hold slack where the
       output's is negative, and no more pins over a slew or capacitance
       limit; a missing figure fails. It failed on run 026's revision A,
       whose ECO stage repaired before it routed
     - ``check-eco-bad``: figures made from run 026's revision A, worse in
       setup, in hold, in slew misses or in capacitance misses alone, and
       one corner without its figures line. ``eco-guard-bad`` (not in CI,
       since it routes): the ECO stage run with the repairs that it made up
       to run 026, which must hand over its input unchanged

``check-grt``, ``check-route`` and the slack checks read figures that the
router and the timer print, and fail when a figure is missing. ``check-grt``
and ``check-route`` were seen to fail on the design itself (runs 013 and
015), and neither has a target of its own for a bad input.

Coverage and mutants
--------------------

The RTL is frozen at the content of commit ``0632d7c``. From the commit that
declares the freeze, CI runs the sign-off coverage check with the bench, and
a later RTL change needs a reason from a report, a review row or a failing
test. The coverage check excludes nothing. At that commit the runs reach
99.7% of the RTL's lines (1,203 of 1,207) and 99.3% of its branches (420 of
423), and catch 28 of 30 mutants over all modules and 18 of 20 in control
logic. Four survive:

- ``u_sched.cycle_count`` with its clear stuck on. The mutant clears the
  24-bit cycle counter in every cycle where it neither starts nor counts.
  While a job counts, that happens only once the counter has saturated, so
  ``FRAME_CYCLES`` differs only for a job of more than 16.8 million cycles,
  46 times the workload's frame pair. A run cannot preset the counter
  instead, because the sign-off command refuses a testbench that names
  anything inside ``dut``, and it simulates the netlists and the mutants as
  flat designs in which the counter has no name.
- ``u_sched.issue_read`` without its reset. The first reset edge clears
  ``busy``, so from the second one on the flag loads 0 as before. The
  mutant differs only after a core reset of exactly one cycle, and the
  integration notes ask for at least four. Even then its one stray port-1
  read loads only the hold registers, and the next job's first phase-0 read
  reloads them before any window is loaded. The warped-fetch assertion
  judges no read from before a reset, so a one-cycle reset would not fail
  it, but no run applies one, because it lies outside the integration
  notes' reset rule.
- ``u_decimator.pop`` with one term inverted. The mutant holds every beat
  that makes no coarse push while the previous frame's coarse queue is full,
  and no longer holds a beat that does. A coarse push always follows an even
  beat (beats 3 mod 4, and the last beat of the row), so under the mutant
  the queue has a free entry at every coarse push and never overflows. It
  only adds stall cycles, and the output is unchanged. The specification
  fixes no cycle count but the frame pair's budget, so no port check can
  tell the two apart. The second job of ``motion_edge`` reaches a full queue
  at a coarse push with no grant on the unchanged RTL, and the mutant passes
  it.
- ``u_sched.fine_limit_cur`` loaded in every advancing issue cycle of a
  fine row instead of three slots in. The mutant loads the same limits
  sooner, from the row's first issue on, so the decimator can start on the
  slot of the previous row's top row while that row's last reads are still
  in the pool's read stages. The one read that an early write could still
  change is a port-1 read of the top row that a stall holds, in a slot's
  first cycle. In the current frame's half, the bank that holds the top row
  also reads fine row 18 on port 0 in that cycle, and the held port-0 read
  keeps every write out of the bank for the whole stall, while the
  decimator's words move through the six places in order, so it stops within
  a few words of the word that would collide. In the previous frame's half,
  port 0 is free in that cycle and the held word can be overwritten, but it
  holds columns 2K+32 to 2K+35, beyond the last column that any previous-frame
  window reads. The mutant therefore only frees rows a few cycles earlier:
  the first job of ``narrow`` takes 5,636 cycles against 5,806, and the
  specification fixes no cycle count but the frame pair's budget. A probe
  that swept a 250-cycle output stall over every output beat of wide-stripe
  jobs, with a monitor of port-0 writes to the address of a held read,
  found one overwrite, of a previous-frame word that no window reads, and no
  output difference. The old pool, with rows over all twelve banks, let the
  same mutant change the output, and the ``narrow`` stall sweep caught it.

Not covered
-----------

Revision A's clock tree copies 14 clock gates (run 017). With the copies
standing, ``equiv-routed`` ended inconclusive: the checker spent its 600 s
without relating the routed netlist's registers to the RTL's. Since run 021
the proof reads the routed netlist with each copy folded into its original,
and ends equivalent in under a minute. What the proof does not cover is that
a copy gates like its original; the fold stands for that by checking that
the copy is the same kind of cell and that its three inputs reach the same
drivers with the same polarity. Revision B's tree makes no copies, and B's
routed netlist is proven equal both to the RTL and to A's stitched netlist
(run 019).

The equivalence proofs hold ``test_mode`` and ``scan_en`` at 0, so scan and
test mode rest on the scan shift simulation alone, and no capture cycle is
simulated. Glitches on clocks and resets are left to timing and the
sign-off command's crossing check.
