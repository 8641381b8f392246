Run 022: two half-rate pipelines, judged at global route
========================================================

Run 021 found that 1,398 of the 2,333 nets across the band's hottest cut
span more than 200 um, and estimated an organization that keeps each bank's
words in its own half of the band: two pipelines at one column a cycle, each
with six banks, a read path, a gradient array and an accumulator for one
column, and one solver lane. Before any specification or review, a
structural trial of that organization was synthesized and laid out through
global route in copies of the tree on 4 threads (commit ``d195a2f`` with
trial RTL). Nothing of it entered the project.

The trial
---------

The trial RTL keeps the ports, the registers, the decimator, the scheduler,
the flow SRAM and the output packer, and the twelve banks with their write
and read-back logic and addresses. It replaces the read side of the pool,
the gradient array and the accumulators:

* two read paths, one on banks 9, 10, 11, 0, 1 and 2 (the west half of the
  ring) and one on banks 3 to 8, each with its captured words, a rotator of
  three steps over six places, held words of three phases, 21 and 13 row
  windows of 112 and 56 bits that shift a byte a cycle, the row clamp, the
  column and row selects, and a window bus of 13 lines of three columns
  (624 bits);
* in each lane, a gradient array for one column (11 points) and an
  accumulator that advances one column a cycle with 12 column sums of
  history, ahead of the present solver.

Its bank map, addresses and selects were not worked out, so it computes
nothing of use and was not simulated. Only its structure and bus widths
stand for the organization, and its area is that of a plain version of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Present design (run 021)
     - Trial at its own 52% outline
     - Trial on revision A's outline
   * - Cells, registers
     - 125,642, 26,246
     - 136,358, 31,416
     - 136,358, 31,416
   * - Die, utilization
     - 3183.88 x 2125.32 um (6.767 mm2), 52.1%
     - 3246.44 x 2201.48 um (7.147 mm2), 52%
     - 3183.88 x 2125.32 um, 59.1%
   * - Band density after global placement
     - 69%
     - 67%
     - 78%
   * - Worst band cut
     - 2,333 nets at x = 1,010 um (112.1%)
     - 1,822 nets at x = 1,410 um (78.6%); 84.3% under the flow SRAM
     - 1,900 nets at x = 810 um (94.6%)
   * - Nets across x = 1,010 um longer than 600 um
     - 675
     - 232
     - not measured
   * - Setup WNS at placement (ss)
     - -0.19 ns
     - -0.24 ns
     - -0.42 ns
   * - Overflow after global route
     - 12,646 (met3 8,053, met1 3,382)
     - 987 (met3 833)
     - 3,913 (met3 3,036, met1 724)
   * - Setup WNS at global route (ss)
     - -1.28 ns
     - -0.44 ns
     - -0.34 ns

On the same outline, with 14% more cell area and the band at 78% instead of
69%, the trial overflowed by less than a third of the present design's
tracks, and at its own outline by less than a tenth. In both, the words of
the twelve banks no longer run to one read path: the cuts in each half
carry that half's read path and lanes, and the largest single flows across
the middle are the decimator's write bus and read-backs, which the trial
left as they are (580 of the decimator's nets cross x = 1,410 um on A's
outline).

The trial's ``clk`` tree reached its flops at 4.79 to 5.19 ns, because it
hangs the windows and held words of both halves, about 8,000 flops, on one
clock gate; a design of its own would give each half its own gates, and this
figure was not judged.

What a design of it has to settle
---------------------------------

Worked through on paper after the trial, not built:

* Arithmetic. The specification fixes one warp offset for each pair of
  fine columns. A half that enters one column a cycle stays bit-exact if
  column ``u`` reads its three bus columns with the offset of the pair at
  ``2 floor(u/2)``.
* Cycles. With one column a cycle a half enters only its outputs and five
  columns on each side: 130 cycles a fine row and 76 a coarse row at full
  size, if each half solves the coarse columns that its own fine rows read
  (the two ranges overlap by six). With the specification's allowance of 10
  cycles a row the frame pair takes 397,296 cycles, within 400,000.
* Banks. With six banks a half and four-cycle slots, each bank gives four
  reads on port 1 and two on port 0; 21 current and 13 previous rows at one
  offset put at most six reads into a bank on the fine level, and offsets
  three banks apart at most five on the coarse level. A half's words of a
  row (36 of 72 on the fine level, 21 of 36 on the coarse level) take 400 of
  a bank's 512 words.
* Output order. Both halves produce vectors at once, but a row's west
  vectors leave before its east vectors, so about one row of vectors (120 at
  full size, 3,840 bits) has to wait whatever the two halves' phase. The
  trial had no such buffer. In flops it adds about 0.1 mm2 of cells; in the
  banks' spare words it takes about 21 of a half's 24 port-0 cycles a slot
  (10 of them row reads), or about 17 if both halves share it.

Outcome
-------

The organization removes most of the band's overflow at the cause, and it
is the direction for the next change of the architecture. It cannot be
taken as the trial stands: the trial's outline at 52% is 7.147 mm2, over
the specification's 7 mm2 and over the 6.77 mm2 of the lock, before the
buffer that the output order needs. The extra registers are a second set of
row windows (about 2,500), held words of four-cycle slots (about 1,000) and
a second column-sum history, and a design has to win that area back, or
more, before it gets its specification, the review of R15 to R18's kind, the
RTL with the bench, mutants, coverage and equivalence, and a new freeze that
revision B is rebuilt from. None of this was started in this run.
