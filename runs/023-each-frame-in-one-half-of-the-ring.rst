Run 023: each frame in one half of the ring, judged at global route
===================================================================

Run 022's two pipelines removed most of the overflow but cost area. This run
tries a change of the pool alone: the previous frame's rows in the six banks
of the west half of the ring (9, 10, 11, 0, 1, 2) and the current frame's
rows in the six of the east half (3 to 8), where today every row of both
frames is spread over all twelve banks. Each frame's words then meet its own
row windows in its own half of the band, and only the two window buses
reach the gradient array. The pipeline from the window bus on, the cycle
budget and the ports stay as they are. A structural trial was synthesized
and laid out through global route in a copy of the tree on 4 threads (commit
``ba5de7d`` with trial RTL), and nothing of it entered the project.

The trial
---------

Only the read side of ``ofe_linebuf`` changed: two rotators of three steps
over six places, one on the west banks' captured words and one on the east
banks', in place of the four-step rotator over twelve; held words of phase
0 for nine current and six previous row ports; and the row ports fed from
the two halves (a place of the east half serves current rows ``L``,
``L+6``, ``L+12`` and, for three places, ``L+18``; a place of the west half
previous rows ``L``, ``L+6`` and, for one place, row 12). The addresses, the
write side and the selects of the present design were left, so the trial
computes nothing of use and was not simulated.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Present design (run 021)
     - Trial, each frame in one half
   * - Cells, registers
     - 125,642, 26,246
     - 122,628, 26,342
   * - Die at 52%
     - 3183.88 x 2125.32 um (6.767 mm2)
     - 3172.84 x 2125.32 um (6.743 mm2)
   * - Worst band cut
     - 2,333 nets at x = 1,010 um (112.1%)
     - 2,006 nets at x = 810 um (96.5%); 113.7% beside the flow SRAM
   * - Nets across x = 1,010 um longer than 600 um
     - 675
     - 365
   * - Setup WNS at placement (ss)
     - -0.19 ns
     - -0.37 ns
   * - Overflow after global route
     - 12,646 (met3 8,053, met1 3,382)
     - 3,249 (met3 2,400, met1 620)
   * - Setup WNS at global route (ss)
     - -1.28 ns
     - -0.58 ns
   * - Router violations after its first pass
     - 41,053
     - 201
   * - Router violations and antenna nets after the route stage
     - 41,053 and 1,556
     - 30 and 1

At the same outline and 3,000 fewer cells, the overflow fell to a quarter.
The gradient array still stood at the band's west end with its products
running east to the accumulators (624 of its nets at x = 810 um), and the
lanes beside the flow SRAM at the east end filled that narrow part of the
band to 113.7%. A second placement of the same netlist held the gradient
array and the accumulators, with the cones of their 9,867 registers (46,456
cells), in a region at x = 900 to 2,050 um. It was worse: the region stood at
75% density, pushed both read paths and the decimator aside, and the worst
cut rose to 2,884 nets at x = 2,010 um (140.1%), so it was not routed. A
third placement lifted the flow SRAM to 80 um above the south row, as
revision B does: the cut beside it fell from 113.7% to 95.9%, but global
route overflowed by 5,415 tracks, more than with the SRAM where it stands,
so it was not routed either.

The trial with the flow SRAM in place was then routed in full on 8 threads.
The router's first pass stopped with 201 violations (181 of them shorts,
90 on met2) once the count no longer fell. Its report puts them at the
band's south edge over the south row's east column, 74 of them within x =
2,963 to 2,978 um and y = 707 to 721 um, marked "more nets than tracks", and
the rest in 25 other small places. The band's west half, where the present
design leaves tens of thousands, routed clean. 32 nets broke the antenna
ratio before the flow's repair. After that repair and the router's further
rounds the route stage ended with 30 violations (29 shorts, 13 of them within
x = 2,968 to 2,973 um at the band's south edge, the rest in 11 other small
places nearby) and one net over the antenna ratio. Extraction then refused
the layout for its 42 faults, nets that touch other nets, so the trial has
no routed timing.

What a design of it has to settle
---------------------------------

Worked through on paper, not built:

* Bank map. Word ``w`` of row ``n`` lies in bank ``(w + n + o) mod 6`` of its
  frame's half. A fine row of 72 words puts 12 in each bank, so a bank of
  the east half holds 26 current fine rows and 14 current coarse rows (396
  words) and a bank of the west half 22 previous fine rows and 14 previous
  coarse rows (348 words).
* Reads. In a two-cycle slot the 21 current fine rows put four reads into
  three of the east banks and three into the other three, so three banks
  read on port 0 in both cycles; the 13 previous rows put at most three
  into a west bank. No bank takes more than four reads (two on each port).
* Port 0. With four reads a bank has no port-0 cycle left in that slot. An
  east bank then leaves three port-0 cycles a slot, 1.5 a cycle, to the
  current frame's writes and read-backs, which reach 1.25 a cycle in the
  input row pairs that make a coarse row (a fine word every second beat, a
  read-back every second beat, a coarse word every fourth). Today twelve
  banks leave six a cycle to both frames. The write queues have to ride
  this, and the workload run has to show the frame pair still within
  400,000 cycles.
* Held words grow from 12 to 15 (nine current, six previous); the rotators
  shrink from 3,072 to about 2,300 two-input selects.

Outcome
-------

This is the smallest change found so far that removes most of the overflow
at its cause, and it keeps the pipeline, the cycle budget and the area. It
was written up as a planned change ("Each frame in one half of the bank
ring"), reviewed independently (design review R19 and R20, both low and
folded into the plan), and is the change to build next.
