Run 016: cut budget of the band and the pool's read path
========================================================

Run 015's placement (commit ``c118088``, 125,642 cells) was measured with
the new cut budget, ``make cut-budget`` (``scripts/cut_budget.tcl``, commit
``fce9b8f``), and seven other placements were made from it on 4 threads and
judged at global placement. None was better, and nothing of them entered the
flow.

The budget
----------

The script cuts the band every 200 um and counts the nets whose pins lie on
both sides of the cut, each under the unit of the register behind its
driver. The tracks across a cut are all of met3 over the band's height, less
any macro in the band (the flow SRAM east of x = 2,553 um), and the share of
met1 that the cells leave: six of a row's eight met1 tracks clear the
rails, and since the router reaches every li1 pin through met1, half of met1
is counted as taken where cells stand. At the band's 69% that is 1,050 met3
and 1,029 met1 tracks. A channel mouth counts the nets between the channel
and the rest against met2 and met4 across its width, less the power straps.
The aim is 75% at every cut.

On run 015's placement:

.. list-table::
   :header-rows: 1

   * - Cut (um)
     - Nets
     - Share of tracks
     - Largest groups
     - Overflow of run 015 in the 200 um column
   * - x = 610
     - 1,679
     - 81%
     - pool 843, gradients 414
     - 490
   * - x = 810
     - 2,222
     - 107%
     - pool 1,234, gradients 404
     - 2,884
   * - x = 1,010
     - 2,333
     - 112%
     - pool 1,327, gradients 430, accumulators 199, decimator 188
     - 3,106
   * - x = 1,210
     - 2,130
     - 102%
     - pool 1,050, gradients 436
     - 1,653
   * - x = 1,410
     - 1,986
     - 95%
     - pool 693, gradients 439, decimator 284
     - 1,088
   * - x = 1,610
     - 1,802
     - 87%
     - pool 562, decimator 429
     - 119
   * - x = 2,410
     - 1,509
     - 73%
     - lanes 928, pool 349
     - 454
   * - x = 2,610
     - 953
     - 104% (flow SRAM)
     - lanes 576
     - 208

Global route began to overflow where a cut passed about 90% of the tracks
counted this way, so the 75% aim leaves room for the detailed router, which
left ten times the overflow as violations in run 015. The mouths carry 166
to 201 nets against 259 tracks (64 to 78%). At x = 1,010 um the pool's nets
are its captured words on their way to the rotator (capture1 225, capture0
130, read-backs 128), the row windows and their selects (cur_window 156,
cur_column 122, t4_first_bank 135, t4_phase 70, row_shift 53) and the write
bus (queue_read 120, queue_bank 49).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst cut
     - At
   * - Run 015, free
     - 2,333 nets (112%)
     - x = 1,010
   * - Decimator held at x = 10 to 300 um, rotator and windows at 1,300 to 1,800
     - 3,162 nets
     - x = 1,600
   * - Decimator at 10 to 300, rotator and windows at 1,050 to 1,550
     - 2,933 nets
     - x = 1,200
   * - Decimator at 10 to 300 alone
     - 2,364 nets
     - x = 1,000
   * - Rotator and hold registers (6,312 cells) in a column at 1,000 to 1,131
     - 3,266 nets (157%)
     - x = 1,010
   * - The same column at 1,500 to 1,631
     - 2,516 nets (121%)
     - x = 1,610
   * - RTL with copied selects and gates, read-backs masked in ring order
     - 2,424 nets (117%)
     - x = 810
   * - The twelve places, each with its rotator cone and row windows, stacked
       north to south in a column at 1,300 to 1,703 um, in folded ring order
     - 2,717 nets (128%)
     - x = 1,410
   * - The same with each window's column and row selects, 1,300 to 1,783 um
     - 2,591 nets (123%)
     - x = 1,410

The first three were counted with an earlier version of the script at x =
400 to 2,800 um. Holding the rotator and windows in one place put their own
wiring across the cut there: a four-step rotator over twelve places moves
each word by up to eight places, about 1,000 nets wherever its places lie
side by side. Stacking the places north to south, so that the rotator's steps would run
on the vertical layers, did not help either: within a column 400 to 480 um
wide, each place's windows, selects and rotator cells still spread east to
west, and 1,000 to 1,300 of the pool's own nets crossed the cut inside it.
The RTL trial gave every place of the rotator and every row
port its own copy of its select and load flag, every bank's capture
registers and every row port their own clock gate, and masked each bank's
read-back word with its own flags so that the two returned words were an
OR in ring order. The placer spread the copies as it had spread the
originals, the rotator's nets rose from 135 to 450 at x = 1,010 um, and
``clk`` came to 4.19 to 4.57 ns, later than before. The RTL stays frozen.

Two changes named in design review R15 fail on their own terms (R16 and R17
in the review): one write bus of one word a cycle cannot carry the 360
words that each 321 cycles of input need, and read-backs taken from the
port-0 capture registers would overwrite words that a stalled pipeline
still holds there.

Outcome
-------

The band stays as in run 015, and ``cut_budget`` joins ``global_route`` in
``signoff/pending``. The largest share of every hot cut belongs to the
pool's read path, whose twelve words meet all 34 row ports, so the next
change has to reorganize that path so that the rotation runs where the band
has room for it, or where the wires run vertically, rather than move units
along the band.
