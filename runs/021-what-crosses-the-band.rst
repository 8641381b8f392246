Run 021: what crosses the band, and four more placements
========================================================

The layout was built again from an empty build folder at commit
``2a2b038`` (6 threads), and each figure came out as in run 019: synthesis,
floorplan and placement in about seven minutes, setup WNS -0.19 ns and TNS
-0.50 ns at placement, the worst band cut 2,333 nets at x = 1,010 um (112.1%
of its usable tracks), 12,646 tracks of overflow after global route, and
41,053 router violations with 1,556 nets over the antenna ratio.
The placement was then measured more finely than the cut budget does, and
four more placements were made from it in copies of the tree, on 4 threads,
and judged with ``make cut-budget``. None was better, and nothing of them
entered the flow. The routed netlist was then proven equal to the RTL for
the first time since the tree began to copy clock gates.

What crosses x = 1,010 um
-------------------------

Each net across the cut was followed back through combinational cells to
the registers that drive it, and forward to the registers that it reaches;
the most common register on each side names the flow. The scripts were
written for this measurement and are not part of the flow.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Nets
   * - Row windows (``cur_window``)
     - Window bus (``win_cur``), through the column and row selects
     - 239
   * - Port-1 captured words (``capture1``)
     - Held words (``hold``), through the rotator
     - 227
   * - Port-0 captured words (``capture0``)
     - Row windows, through the rotator and the row clamp
     - 130
   * - Read-back registers
     - The decimator's read-back buffer
     - 128
   * - The decimator's write queues (``queue_data``)
     - The banks' write data pins
     - 128
   * - Input ports
     - The decimator's input buffer
     - 66
   * - Other pool flows: the window bus, held words, clamp flags, selects,
       bank addresses
     - Row windows, the gradient array and the banks
     - 714
   * - Gradient array (``ix``, ``iy``, ``it``, frame sums, products)
     - Its later stages and the accumulators
     - 422
   * - Accumulators (``column_sum``, ``increment_lo``, ``weighted``)
     - Their later stages
     - 199
   * - Ports, registers and the rest
     -
     - 79

These are 2,332 nets; the cut budget counts 2,333 at the same cut.

By span, 352 of these 2,332 nets are shorter than 50 um, 582 span 50 to 200
um, 723 span 200 to 600 um and 675 span more than 600 um. The cut is full
of long nets, not of the band's local wiring. Buffer and inverter trees add
little: traced through buffers and inverters to their roots, the nets across
the cut come from 2,157 signals (2,134 at x = 810 um and 2,047 at x = 1,210
um), 8% fewer than the nets counted. The timing-driven global placement
does add those trees (9,861 inverters and 456 buffers before it, 22,437 and
6,454 after), but a long net with repeaters crosses a cut once.

The previous-frame half of the window bus sends four columns each cycle
where two are new, so it could be halved. It carries 21 nets across this cut
(``win_prv`` to the gradient array's frame sums), so halving it would save
at most about 20 nets here, and it was not tried.

Placements
----------

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst cut
     - Setup WNS at placement
   * - This build, free (as run 019)
     - 2,333 nets at x = 1,010 um (112.1%)
     - -0.19 ns
   * - RTL trial: the four-step rotator replaced by one 12-to-1 select per place
     - 2,435 nets at x = 1,010 um (117.2%)
     - -0.06 ns
   * - The decimator's registers and their input cones held at x = 20 to 320 um
     - 2,859 nets at x = 1,010 um (139.5%)
     - -0.24 ns
   * - The read path cut into eight bit slices at x = 1,250 to 1,637 um
     - 3,019 nets at x = 1,410 um (151.0%)
     - -0.14 ns
   * - Global placement without timing
     - 2,472 nets at x = 1,010 um (116.5%)
     - (not timed)

The one-step rotator crosses the middle of its own span with 24 words
instead of 44, but the captured words then run to every place, and the
worst cut rose by 102 nets. With the decimator at the west edge beside its
inputs, its read-back and write nets ran the length of the band, and the
pool's nets rose to 1,698 at the same cut. The bit slices used the fact that
the rotator, the row clamp, the windows and both selects never mix bits of
different position within a byte, so each of the eight slices held every
register bit with one position within the byte (hold, windows, window bus:
598 registers and about 1,820 cells each, 451 shared cells left free), about
48 um wide across the band's height. Inside a slice that narrow, the
placer's spread of each cell across its width put about half of the slice's
own nets across any cut through it, and every slice still needs the
captured words of all twelve banks: the cuts inside the slices reached
2,685 and 3,019 nets. Without timing, the placer spread the units much as
with it.

Equivalence of the routed netlist
---------------------------------

On this build's routed database, ``make equiv-routed`` ended inconclusive as
in runs 017 and 019: the checker spent its 600 s (6 threads) without a
relation between the registers, and named the tree's 14 copies of clock
gates among the registers without a partner. Paired registers with copies
allowed stopped on the 577 registers that the reference names after nets,
and clock gates read as enables also spent the 600 s. The netlist for the
proofs is now written with each copy folded into its original, after a check
that the copy's CLK, GATE and SCE pins reach the original's drivers with the
same polarity (``tools/merge_gate_copies.tcl``, commit ``d3550be``). All 14
copies passed the check, and the routed netlist was proven equal to the RTL
in 53 s. ``make gate-copies-bad`` moves the first copy's GATE pin to its SCE
net and sees the fold refuse it. ``equivalence_routed`` leaves
``signoff/pending``.

Outcome
-------

The band stays as in run 019. Of the nets across the hot cut, 1,398 span
more than 200 um: the twelve banks' words on their way to the read path,
the read path's own stages (rotator, windows, selects), the write and
read-back buses, and the gradient array's results on their way to the
accumulators. Each of the changes tried in runs 016, 020 and this run moved
these flows between cuts or shrank one of them by a few percent. The cut
budget calls for about 770 fewer nets at x = 1,010 um, which only an
organization that keeps the wide stages of the pipeline beside the banks
that feed them can give. Design review R18 sets out why the change that run
020 named, rows kept whole in one bank, does not do that.

One organization that would: two pipelines at half the rate, each with one
solver lane, a gradient array and an accumulator for one column, and the six
banks of its own half of the band, which hold that half of every row. Each
half then reads 34 words every four cycles, 8.5 a cycle against the 9 that
its six banks give, and no bank word, window or product crosses the band's
middle. Run 022 tries its structure at global route and works out its
cycles, bank reads, output order and area.
