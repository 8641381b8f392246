Run 020: units held in data-flow order, judged by the cut budget
==================================================================

Run 017's placement (commit ``a23c22d``, the same placement as run 015) was
measured again with ``make cut-budget`` at commit ``41f1159``: the table is
identical line for line with run 016's. Two more placements were made from
it with unit regions, on 4 and 3 threads in copies of the tree, and judged
at global placement. Both were worse and nothing of them entered the flow.

Where the units stand
---------------------

The cut table names the unit of the register behind each driver. Together
with the cell area that each unit holds in each 400 um column of the band
(flops and the logic they drive), it shows the order in which the placer put
the units along the band:

.. list-table::
   :header-rows: 1

   * - Unit
     - Where most of it stands (x, um)
     - What it sends, and to whom
   * - Line-buffer pool, read path (rotator, windows, selects)
     - 400 to 1,600
     - 832 bits of window to the gradient array
   * - Gradient array
     - 0 to 1,600, most of it west of 800
     - the five products of 11 rows and two columns, about 2,000 bits, to the
       accumulators
   * - Accumulators
     - 1,600 to 2,400, a quarter of them west of 800
     - five window sums of two columns, about 300 bits, to the lanes
   * - Decimator
     - 1,200 to 2,000
     - the write bus to every bank, read-backs from them
   * - Solver lanes
     - 2,000 to 3,200
     - vectors to the packer at the east edge

The gradient array therefore sends its products back east through the
hottest cuts: 404 to 439 of its nets cross each cut between x = 610 and
1,410 um. Over all 15 band cuts the nets come to 81.5% of the usable tracks
on average (59% to 112%), so even a perfectly even spread of the same nets
would stay above the 75% aim, though below the 90% at which global route
began to overflow.

Attempts: units held in regions
-------------------------------

In the first, the solver lanes, the gradient array with the accumulators
(one region, so that the products stay inside it), and the pool's read path
were each held in an inclusive region across the band's height, sized at 70%
of the cells that their flops and the logic behind them hold, from the west:
lanes at x = 20 to 1,001 um (0.469 mm2 of cells), gradient and accumulators
at 1,002 to 2,170 um (0.559 mm2), the read path at 2,171 to 2,623 um (0.216
mm2). The decimator, scheduler and packer stayed free.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst cut
     - Cuts over 75%, band and mouths
     - Setup WNS at placement
   * - Run 017, free
     - 2,333 nets at x = 1,010 um (112.1%)
     - 9 of 15 and 2 of 10
     - -0.19 ns
   * - Lanes, gradient and accumulators, read path in regions from the west
     - 4,105 nets at x = 2,410 um (208.6%)
     - 13 of 15 and 6 of 10
     - -0.46 ns
   * - Gradient and accumulators alone in one region at x = 1,100 to 2,268 um
     - 2,933 nets at x = 1,410 um (143.2%)
     - 11 of 15 and 2 of 10
     - -0.01 ns

The second placement held only the gradient array and the accumulators,
next to the middle of the band, so that their products would stay away
from the west half. The read path stayed in the west half (1,631 of its nets
cross x = 610 um), so the window bus and the lanes' inputs crossed the
region instead: 1,029 gradient, 824 pool and 388 lane nets at x = 1,410 um.
Setup at placement improved to -0.01 ns, since the products' paths got
shorter, but the band did not.

In the first placement the regions filled the band, and the free units were
pushed to its east end: the decimator, whose inputs enter on the west edge,
ended east of x = 2,600 um, so 643 port nets and 460 of its own crossed x =
2,410 um, and the read path, now east of the middle, drew every west bank's
words through the gradient region. The pool's own nets still counted 2,433
inside its region. Holding whole units in place moves their neighbours as
well, as runs 012 and 016 found, and the read path carries 1,000 to 2,400
nets across any cut inside it wherever it stands.

Why the read path is wide wherever it stands
--------------------------------------------

The read path rotates the twelve banks' captured words (two 32-bit words a
bank, 64 bits a place) in four steps of 1, 2, 4 and 8 places. Laid out along
the band, each step sends every place's word to the place that many steps
on, cyclically, so the middle of the rotator's own span is crossed by about
twice the step's size in places for each step: 2 + 4 + 8 + 8 = 22 places of
64 bits, about 1,400 wires, before the windows, selects and the words that
pass through. That alone is 67% of a cut's 2,080 usable tracks, against the
75% aim for everything. Holding the rotator in a column of its own (run 016)
or in a region (this run) only moves that crossing; a new organization has
to take the rotation off the band's horizontal tracks, for example by
keeping rows whole in one bank, so that the bank-to-row map changes only
once a row and the windows and column selects stay beside their banks.
Stacking the places in the band's height (run 016) did not move the steps to
the vertical layers, because each place's cells still spread east to west.

Outcome
-------

The band stays as in run 017. The placements of runs 011 to 020 have now
tried the floorplan (channel widths, the bank ring, the flow SRAM), the units
held in regions (seven ways), the rotator as one column and the places
stacked north to south, and an RTL trial with copied selects; none brought
the worst cut below 107%. ``cut_budget`` and ``global_route`` stay in
``signoff/pending``.
