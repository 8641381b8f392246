Optical-flow engine specification
=================================

The optical-flow engine ``ofe`` computes two-level pyramidal Lucas-Kanade
flow for pairs of 8-bit grey frames. A DMA outside the block reads a frame
pair from DRAM in vertical stripes and streams the previous and the current
frame into the engine side by side. The engine averages each frame 2x2 into a
fine level (half resolution) and again into a coarse level (quarter
resolution), solves the coarse level first, and warps the current frame of
the fine level by the rounded and doubled coarse flow before it solves the
residual. Flow leaves on one 64-bit AXI4-Stream, two Q8.8 vectors per beat.

The block is built flat on sky130hd at 100 MHz, with twelve 512x32 line-buffer
SRAMs and one 256x32 flow SRAM. It synthesizes to about 126,000 cells with two
solver lanes, against the first estimate of 90,000 (the line-buffer pool and
the gradient array came out larger than planned). Revision A is laid out at
the base outline. Revision B is built from revision A's frozen netlist on an
outline whose east edge is 3% of the width further west.

Ports and registers are specified in :doc:`interface`. This document owns
every bit width and rounding rule, and the bit-exact model in ``model/``
follows it.

The two-level scheme, the triangular window with its add-only recurrence,
and the row order are those of "Implementation and performance analysis of
optical flow based motion estimation on FPGA" (sections 2.2.1 and 2.2.2).
Reuse of column sums between neighbouring windows is that of "A Real-time
Optical-flow Detection System" (section 3.1).

Geometry
--------

A job is one frame pair. Its geometry comes from three registers, latched
when the job starts.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Register field
     - Meaning
     - Range
     - Full size
   * - ``H``
     - ``FRAME_ROWS``
     - Frame height in full-resolution rows
     - 16 to 1080, multiple of 4
     - 1080
   * - ``K``
     - ``STRIPE_COLS``
     - Coarse output columns per stripe
     - 8 to 120, even
     - 120
   * - ``S``
     - ``STRIPES``
     - Stripes per frame
     - 1 to 15
     - 4

The other sizes follow from them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Full size
   * - Frame width ``W``
     - 4 K S
     - 1920
   * - Fine level rows ``FH``, coarse level rows ``CH``
     - H/2, H/4
     - 540, 270
   * - Fine and coarse output columns per stripe
     - 2K, K
     - 240, 120
   * - Input columns per stripe, beats per row pair
     - 4K + 96, K + 24
     - 576, 144
   * - Fine and coarse stripe columns (local)
     - 2K + 48, K + 24
     - 288, 144
   * - Fine entering columns per row, cycles
     - 2K + 12, K + 6
     - 252, 126
   * - Coarse entering columns per row, cycles
     - K + 18, (K + 18)/2
     - 138, 69

Stripe ``s`` (0 to S-1) starts at full-resolution column ``4Ks - 48``. Local
column ``j`` of a stripe at the fine level is fine frame column
``2Ks - 24 + j``, and at the coarse level coarse frame column ``Ks - 12 + j``.
Fine local columns 24 to 2K+23 and coarse local columns 12 to K+11 are the
stripe's outputs. The 24-column margin on each side covers the window radius
of 5, the central difference and the warp of up to 4 fine pixels, with room
to spare.

Padding at the frame edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

The DMA replicates edge columns: input column ``k`` of stripe ``s`` carries
frame column ``clamp(4Ks - 48 + k, 0, W - 1)``. The engine replicates edge
rows: every row index at either level is clamped to the rows of that level
before a pixel is read (``clamp(y, 0, FH - 1)`` at the fine level). Rows
are clamped after the warp offset is added.

Input format
~~~~~~~~~~~~

Each input stream carries one frame. A beat holds four columns of a row pair:
bits 31:0 are row ``2r`` and bits 63:32 are row ``2r + 1``, with byte ``i``
of each half at stripe input column ``4m + i`` for beat ``m`` of the row.
The DMA sends stripe 0 to S-1, each as row pairs 0 to H/2-1, each row pair as
beats 0 to K+23. ``tuser`` is set on the first beat of each stripe and
``tlast`` on the last beat of each row pair. ``s_prv_`` carries the previous
frame and ``s_cur_`` the current one.

Arithmetic
----------

All arithmetic is on integers. ``>>`` is an arithmetic shift (floor
division by a power of two), ``clamp(v, lo, hi)`` limits ``v`` to the range,
and ``P(c, r)`` is a full-resolution pixel.

Decimation
~~~~~~~~~~

.. code-block:: text

   F(x, y) = (P(2x, 2y) + P(2x+1, 2y) + P(2x, 2y+1) + P(2x+1, 2y+1) + 2) >> 2
   C(x, y) = (F(2x, 2y) + F(2x+1, 2y) + F(2x, 2y+1) + F(2x+1, 2y+1) + 2) >> 2

Both levels hold 8-bit pixels. One input row pair gives one fine row of each
frame. A coarse row is made when the odd fine row of its pair arrives, from
that row and the even fine row read back from the line-buffer pool.

Gradients
~~~~~~~~~

Both levels solve in pairs of entering columns ``(x, x+1)``, with ``x`` the
first local column of the pair. Fine rows enter columns 18 to 2K+29 in pairs
that start at even ``x``. Coarse rows enter columns 3 to K+20 in pairs that
start at odd ``x``.

For output row ``y`` and the pair at ``x``, the warp offset ``(dx, dy)`` is
``(2cx, 2cy)`` on the fine level, where ``(cx, cy)`` is the coarse offset
stored for coarse local column ``x/2`` of coarse row ``floor(y/2)``. It is
``(0, 0)`` on the coarse level. With ``I1`` the previous frame and ``I2`` the
current frame of the level, for columns ``u`` in ``x-1 .. x+2`` and rows
``v`` in ``y-6 .. y+6``:

.. code-block:: text

   A(u, v) = I1(u, clamp(v, 0, R-1))
   B(u, v) = I2(u + dx, clamp(v + dy, 0, R-1))
   M(u, v) = A(u, v) + B(u, v)                      9 bits, 0 to 510

with ``R`` the level's row count. The pair's gradients, for ``u`` in
``{x, x+1}`` and rows ``v`` in ``y-5 .. y+5``:

.. code-block:: text

   Ix(u, v) = M(u+1, v) - M(u-1, v)                 10 bits signed
   Iy(u, v) = M(u, v+1) - M(u, v-1)                 10 bits signed
   It(u, v) = B(u, v) - A(u, v)                     9 bits signed

Each gradient is four times the usual central difference of the mean frame,
which the solver's scale absorbs. Note that the warp offset is fixed for the
pair, so ``M(x+1, v)`` seen by the pair at ``x`` and by the pair at ``x+2``
can differ.

Products and window sums
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Pxx = Ix*Ix   Pyy = Iy*Iy   (18 bits unsigned)
   Pxy = Ix*Iy   Pxt = Ix*It   Pyt = Iy*It   (19 bits signed)

The window is 11 by 11 with triangular weights ``w(k) = 6 - |k|`` for ``k``
in -5..5 (1, 2, 3, 4, 5, 6, 5, 4, 3, 2, 1; sum 36). For each product ``p``:

.. code-block:: text

   CS_p(u)  = sum over k of w(k) * p(u, y + k)          column sum, 25 bits signed
   S_p(x')  = sum over k of w(k) * CS_p(x' + k)         window sum, 30 bits signed

Window sums are exact. ``S_xx`` and ``S_yy`` are at most 337,089,600, ``S_xy``
lies within +-337,089,600 (Ix and Iy can both reach 510 in every row), and
``S_xt`` and ``S_yt`` within +-168,544,800. The hardware forms ``CS`` with shifts
and adds and ``S`` with the recurrence of the first reference document
(section 2.2.1):

.. code-block:: text

   S(x'+1) = S(x') + D(x')
   D(x'+1) = D(x') + CS(x'+7) - 2 CS(x'+1) + CS(x'-5)

starting from zero with ``CS`` taken as zero left of the first entering
column, applied twice per cycle. Every window that the engine uses lies
inside the entering columns, so the recurrence gives the exact sum.

The pair entered at ``x`` completes the windows centred on ``x-5`` and
``x-4``. Fine rows therefore solve columns 23 to 2K+24 and coarse rows
columns 8 to K+15.

Solver
~~~~~~

.. code-block:: text

   axx = Sxx >> 8   ayy = Syy >> 8   axy = Sxy >> 8   bx = Sxt >> 8   by = Syt >> 8
   det = axx*ayy - axy*axy                           43 bits signed
   nx  = axy*by - ayy*bx                             43 bits signed
   ny  = axy*bx - axx*by                             43 bits signed

The vector is valid when ``det >= THRESHOLD * 65536`` and ``det > 0``, with
``THRESHOLD`` the 16-bit register. A valid vector has, for each component
``n`` of ``(nx, ny)``:

.. code-block:: text

   q = min(32767, floor((1024*|n| + floor(det/2)) / det))
   v = sign(n) * q                                   Q8.8, 16 bits signed

which is ``4n/det`` pixels rounded to the nearest 1/256, ties away from zero,
and saturated to +-32767. An invalid vector is encoded as ``0x8000`` in both
components. A valid vector never holds ``0x8000``.

Coarse offset and fine result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the coarse level each component of a valid vector gives an offset
``c = clamp((v + 128) >> 8, -2, 2)``, in coarse pixels. An invalid vector
gives ``(0, 0)``. Offsets are stored for coarse local columns 9 to K+14 of
every coarse row, which are all the columns that fine rows read.

On the fine level, the output at local column ``u`` of row ``y`` takes the
offset ``(cx, cy)`` of coarse local column ``floor(u/2)`` of coarse row
``floor(y/2)``, which is the offset of the pair that entered at
``2 floor(u/2)``. An invalid residual gives an invalid output. Otherwise each
component is

.. code-block:: text

   v_out = clamp(v_residual + 512*c, -32767, 32767)

Output order
------------

For each stripe in turn, rows are solved and sent in the order of the row
order table of the first reference document: coarse row ``q`` is followed by
fine rows ``2q`` and ``2q+1``, for ``q`` from 0 to CH-1. A coarse row sends
K vectors (K/2 beats) and a fine row 2K vectors (K beats), in increasing
column order. Each beat holds the even column in bits 31:0 and the next odd
column in bits 63:32. A vector holds ``vx`` in bits 15:0 and ``vy`` in bits
31:16.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``m_flow_tlast``
     - Last beat of an output row of a stripe
   * - ``m_flow_tuser[0]``
     - First beat of the job
   * - ``m_flow_tuser[1]``
     - 1 on a coarse row, 0 on a fine row
   * - ``m_flow_tuser[4:2]``
     - Camera number of the job

A job sends ``S (CH K/2 + FH K)`` beats, 324,000 at full size.

Jobs and errors
---------------

Software writes the geometry, camera and threshold, then ``CTRL.START``. The
core latches the configuration when the command arrives and takes input
beats from then until the job's last input beat. A job ends when its last
output beat is taken, which sets ``IRQ_STATUS.DONE`` and stores the job's
cycle count. A START written while a job runs, or while the core is in reset,
is ignored and sets ``IRQ_STATUS.OVERRUN``. A START with a geometry outside
the ranges above is ignored and sets ``IRQ_STATUS.ERROR`` with
``ERROR_INFO.CONFIG``.

The engine frames its input by counting beats. ``tlast`` and ``tuser`` are
checked against the count and never change it, so a misframed stream cannot
hang the engine. A mismatch sets the matching ``ERROR_INFO`` bit and, once
per job, ``IRQ_STATUS.ERROR``; the job still runs to its end with the data
as received. ``ERROR_INFO`` clears when the next job starts.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axil_clk``
     - Held
   * - ``func``
     - 10 ns
     - 20 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

``axil_clk`` comes from the same source as ``clk`` at half its rate, with
rising edges aligned, and paths between the two are timed as synchronous.
There is no synchronizer between them. Because an ``axil_clk`` edge falls on
every second ``clk`` edge, no signal that lasts one ``clk`` cycle crosses.
The register domain sends commands as toggles, the core reports events as
toggles, and everything else that crosses is a level that is stable for many
cycles.

Each reset passes a two-flop synchronizer in its own domain. Every flop of
the design takes its domain's synchronized reset through its data input, so
a reset changes flops only at its own clock's edges, and paths into the
other domain stay timed. Clock gates are enabled while their domain is in
reset, so that the reset reaches gated flops. In test mode the synchronizers
are bypassed, and the reset ports act directly. The bypass is a multiplexer
cell instantiated in ``ofe_reset_sync``, because synthesis had built it with
a consensus term that let the raw reset reach about 2,000 pins beside the
synchronizer (run 025).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core stops at once: the running job is dropped without a DONE,
       input ``tready`` and ``m_flow_tvalid`` are low, and pool and flow
       SRAM contents become meaningless. ``STATUS.CORE_RESET`` reads 1 and
       ``STATUS.BUSY`` 0. Registers keep their values.
   * - ``axil_rst_n`` alone
     - Registers return to their reset values and the AXI4-Lite port accepts
       nothing. A running job runs to its end, and its DONE is not reported.
   * - Both
     - Everything returns to reset.

Toggle receivers copy the sender's toggle without acting on it while either
domain is in reset, and for the first cycle after. A lone reset of either
domain therefore never creates or loses a command: after reset the two
copies are equal whatever number of commands came before.

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ofe_decimator``
     - Input streams, framing checks, 2x2 averages, coarse rows from the
       read-back even fine row, pool write requests
   * - ``ofe_linebuf``
     - The twelve 512x32 SRAMs, write and read-back ports, read capture
       registers, one 6-bank rotator for each frame's half feeding 21
       current-frame and 13 previous-frame row ports, the warp shifter, the
       row clamp
   * - ``ofe_flowbuf``
     - The 256x32 flow SRAM, offset writes from the solvers, offset reads
       for the warp
   * - ``ofe_sched``
     - Job start, row order, stripe and row counters, row start conditions,
       pair issue
   * - ``ofe_gradient``
     - Ix, Iy, It and the five products for the 11 rows of both entering
       columns
   * - ``ofe_accum``
     - Shift-add column sums and the row recurrence, two columns per cycle
   * - ``ofe_solver``
     - One per lane: 2x2 solve, threshold, division, Q8.8 output, coarse
       offset
   * - ``ofe_out``
     - Column selection, realignment of fine pairs, beat packing, output
       skid buffer
   * - ``ofe_regs``
     - AXI4-Lite registers and the interrupt, on ``axil_clk``

``LANES`` sets the number of solver lanes and is 2. Lane 0 solves the lower
column of each pair and lane 1 the upper one. With one lane a frame pair would
take about 730,000 cycles, over the limit of 400,000, so two lanes stay even
though the count lies above the estimate. The count and the choice are
recorded in the run records.

Unit interfaces
~~~~~~~~~~~~~~~

Signals between the register domain and the core are levels or toggles.
``cfg_*`` and ``axil_reset`` come from ``ofe_regs``, the rest from the core.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_rows``, ``cfg_stripe_cols``, ``cfg_stripes``
     - 11, 7, 4
     - Geometry registers, checked by ``ofe_regs`` before it sends START
   * - ``cfg_camera``, ``cfg_threshold``
     - 3, 16
     - Camera and threshold registers
   * - ``start_toggle``
     - 1
     - Flips once for every START that ``ofe_regs`` passes on
   * - ``axil_reset``
     - 1
     - The register domain is in reset
   * - ``core_reset``
     - 1
     - The core domain is in reset
   * - ``busy``
     - 1
     - A job is running
   * - ``done_toggle``, ``error_toggle``, ``overrun_toggle``
     - 1 each
     - Flip once for each job end, first framing error of a job, and START
       that the core ignored
   * - ``error_info``
     - 4
     - Framing error bits of the running or last job
   * - ``frame_cycles``
     - 24
     - Cycle count of the last job, stable once ``done_toggle`` flips

The front end (``ofe_decimator``, ``ofe_linebuf``, ``ofe_flowbuf``,
``ofe_sched``) hands one entering column pair a cycle to the gradient array.
Every pipeline register downstream loads only in cycles where ``adv`` is 1,
and so does every register that takes a ``win_``, ``acc_`` or ``sol_``
signal.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``win_valid``
     - 1
     - A pair is present
   * - ``win_level``
     - 1
     - 1 on a coarse row
   * - ``win_row``
     - 10
     - Row of the level within the stripe (``y`` or ``q``)
   * - ``win_col``
     - 9
     - Local column ``x`` of the pair's first column
   * - ``win_first``, ``win_last``
     - 1 each
     - First and last pair of the row
   * - ``win_job_first``, ``win_job_last``
     - 1 each
     - First pair of the job's first row, last pair of its last row
   * - ``win_offset``
     - 6
     - The pair's coarse offset: [2:0] ``cx``, [5:3] ``cy``, signed; 0 on
       coarse rows
   * - ``win_cur``
     - 416
     - ``B(u, v)``: byte ``4i + k`` is row ``y-6+i`` and column ``x-1+k``
   * - ``win_prv``
     - 416
     - ``A(u, v)``, packed as ``win_cur``

``ofe_accum`` passes the tags on as ``acc_*`` with the window sums of the
columns ``x-5`` (lane 0) and ``x-4`` (lane 1), and replaces the offset with
``acc_offset_lo`` and ``acc_offset_hi``: the offsets of the pairs that
entered three and two pairs earlier in the same row, which are the offsets of
those two columns. The solvers return ``sol_valid``, the tags,
``sol_vector_lo`` and ``sol_vector_hi`` (32 bits, the final vectors), and on
coarse rows ``sol_coarse_lo`` and ``sol_coarse_hi`` (6 bits, the rounded
offsets). ``ofe_flowbuf`` writes every coarse pair at word ``col/2`` and
reports the first write of each coarse row to ``ofe_sched``. ``ofe_out``
keeps the output columns, realigns fine rows by one vector, raises
``job_end`` for one cycle when the job's last beat is taken, and drives
``adv``.

Pipeline advance
~~~~~~~~~~~~~~~~

The read side of the pool, the gradient array, the accumulators and the
solvers form one pipeline without internal stalls. One registered enable,
``adv``, advances all of it. Each unit clocks these registers from its own
clock gates (``sky130_fd_sc_hd__sdlclkp`` behind a wrapper), enabled by
``adv``, or by ``adv`` and a stage's own condition, or the core reset, with
the test enable on ``scan_en``. ``ofe_out``
drops ``adv`` while its skid buffer cannot take the beats still in flight.
While ``adv`` is low, each SRAM read port repeats the read of the last
advancing cycle, so that the held capture register loads the right word when
the pipeline moves on. The write side of the pool runs on the free clock and
takes port 0 of a bank only where the read side leaves it free, so writes can
wait while the pipeline is stalled.

Line-buffer pool
~~~~~~~~~~~~~~~~

Rows are numbered continuously across stripes (``n = s FH + y`` at the fine
level, ``s CH + q`` at the coarse level), so that the next stripe's first 14
input row pairs are written into rows that the current stripe freed during
its tail. The previous frame's rows are kept in the six banks of the bank
ring's west half and the current frame's rows in the six of its east half:

.. list-table::
   :header-rows: 1

   * - Frame
     - Banks, in ring order (place 0 to 5)
     - Where they stand
   * - Previous
     - 9, 10, 11, 0, 1, 2
     - the three west columns of both macro rows
   * - Current
     - 3, 4, 5, 6, 7, 8
     - the three east columns of both macro rows

Within its frame's half, every row is spread over the six banks by word:
word ``w`` of row ``n`` lies in place ``(w + n) mod 6`` at address
``base + (n mod slots) * words/6 + floor(w/6)``.

.. list-table::
   :header-rows: 1

   * - Rows
     - Slots
     - Words per row
     - Bank address base
   * - Current frame, fine
     - 26
     - 72
     - 0
   * - Current frame, coarse
     - 14
     - 36
     - 312
   * - Previous frame, fine
     - 22
     - 72
     - 0
   * - Previous frame, coarse
     - 14
     - 36
     - 264

A current-frame bank uses 396 of its 512 words, and a previous-frame bank
348.

A fine row reads 21 current-frame rows (``y-10 .. y+10``, the 13 window and
gradient rows and 8 rows of vertical warp) and 13 previous-frame rows
(``y-6 .. y+6``). A coarse row reads 13 rows of each frame (``q-6 ..
q+6``). All row ports read the same word index in the same two-cycle slot.
Counted from the top of the level's read window, row ``i`` lies at place
``i mod 6`` from the slot's first place, whatever the word and the first
place, so each place serves the rows below:

.. list-table::
   :header-rows: 1

   * - Place ``L``, counted from the slot's first place
     - Port 1, first cycle
     - Port 1, second cycle
     - Port 0, first cycle
     - Port 0, second cycle
   * - Current frame, fine rows
     - row ``L``
     - row ``L+6``
     - row ``L+18`` (``L`` < 3)
     - row ``L+12``
   * - Current frame, coarse rows
     - row ``L``
     - row ``L+6``
     -
     - row 12 (``L`` = 0)
   * - Previous frame
     - row ``L``
     - row ``L+6``
     -
     - row 12 (``L`` = 0)

The scheduler gives each slot the first place of each frame's window, and
the pool adds ``w mod 6``. Words read in the first cycle are held until the
window load in the second: nine for the current frame and six for the
previous frame. Each half has its own rotator of three steps (1, 2 and 4
places) for each port, so a word is rotated only among the banks of its own
half. On coarse rows the current frame's rows enter ports 4 to 16 of the 21,
which are the only ones that the coarse row select reaches. A read port
whose row lies outside the frame reads a slot that is never used, and the
row clamp takes the data of the nearest row inside the frame instead.

Port 0 of a bank takes the decimator's writes and read-backs of its own
frame in every cycle that the read side leaves free: read-backs first, then
fine writes, then coarse writes. An assertion in ``ofe_linebuf`` checks that
order and that every request names a bank of its frame's half. In a fine
row's slot, places 0 to 2 of the current frame are busy on port 0 in both
cycles, so the current-frame half leaves three port-0 cycles a slot, all in
its first cycle, to the current frame's writes and read-backs; an input row
pair that makes a coarse row needs up to 1.25 a cycle at one input beat a
cycle (a fine word every second beat, a read-back every second beat and a
coarse word every fourth). On coarse rows, and in the previous-frame half at
all times, at least 11 port-0 cycles a slot are free. Each of the six
request queues (fine, coarse and read-back, for each frame) holds four
entries, so that a word can wait for its bank to leave the busy places,
which move by one place every slot.

While ``adv`` is low, each bank repeats the read of the last advancing
cycle. A stall that holds the first cycle of a fine slot leaves places 3 to
5 of the current frame free on port 0. A stall that holds the second cycle
keeps port 0 of all six current-frame banks busy, and no current-frame
write or read-back goes in until the pipeline moves. Nothing is lost and
nothing waits on the pool, because ``adv`` depends only on the output; input
beats then wait, which the stall already allows.

Each SRAM gives its read data after the falling edge of its clock, with half
a cycle to the capture register and at most 27.6 fF on a ``dout`` pin, so the
capture registers stand in the channel within about 150 um of their bank.

Warped fetch
~~~~~~~~~~~~

Line-buffer words are read in a fixed lockstep with the flow SRAM read of
the same column pair, so that the line-buffer read latency lies outside the
warp path. From the flow SRAM read to the pixels at the gradient inputs takes
five advancing cycles, within the limit of six: the read, the doubling and
clamping of the offset, its fan-out to the warped rows, and one combined row
and column select. An assertion in ``ofe_linebuf`` checks that latency.

Flow SRAM
~~~~~~~~~

The flow SRAM holds two coarse rows of offsets, one being written and one
being read. Word ``m`` of row ``q`` lies at address ``128 (q mod 2) + m`` and
holds the offsets of coarse local columns ``2m`` and ``2m+1``, 3 bits a
component (bits 2:0 ``cx`` and 5:3 ``cy`` of the even column, bits 8:6 and
11:9 of the odd one). Fine row ``2q`` starts only after word 4 of coarse row
``q``, which holds column 9, the first that fine rows read, has been written.
Coarse rows write two columns a cycle without gaps and fine rows read one, so
every later read also follows its write, at any stripe width.

The accumulator and solver latency must stay under about 60 cycles, so that
at full width the wait above costs nothing. From the window bus to the solver
output it is 32 advancing cycles.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles per frame pair
   * - Fine rows, 4 x 540 x 126
     - 272,160
   * - Coarse rows, 4 x 270 x 69
     - 74,520
   * - Fill before the first row of the first stripe (14 row pairs x 144 beats)
     - 2,016
   * - Row overhead, at most 10 cycles for each of 3,240 rows
     - 32,400
   * - Total
     - 381,096 (limit 400,000)

The fill of stripes 1 to 3 is hidden. The input needs 288 beats per stream for
every 321 compute cycles, so input streams are stalled about 10% of the time.
The figure ``frame_cycles`` runs from the first input beat taken to the last
output beat taken.

These figures are for the full-size pair. For other geometries the cycle count
is not specified.

Scan
----

Every flop is on one of 16 scan chains of nearly equal length, stitched by
location after the first global placement. A lockup latch is placed where a
chain passes from ``axil_clk`` flops to ``clk`` flops. No chain ends on the
first stage of a reset synchronizer. ``scan_en`` gets a buffer tree. The
stitched netlist is the frozen netlist from which revision B is built, so B
keeps A's chain order.

Clock trees
-----------

In shift mode the tester drives both clock ports with the 25 MHz shift clock.
Each tree gets a delay section at its root where the tree alone falls short,
so that every flop and SRAM clock pin sees 3.5 to 4.0 ns of insertion delay at
the slow corner, measured from the edge at the clock pin, with skew within
0.6 ns. The sections are sized to the window's centre with the clock ports
undriven. In run 026 ``axil_clk`` takes three delay cells in A and four in
B. In revision A the tree builder may copy each clock gate near
the flops it drives, because the pool's gate alone drives about 2,200 flops
spread over the whole die: with one gate the tree reached it early and
spanned the die below it, and ``clk`` came to 4.03 to 4.31 ns, and with
copies it reached 3.60 to 3.92 ns with placement parasitics (run 017). On
run 026's placement ``clk`` needs no delay section and reaches 3.88 to 4.58
ns from the pin, over the window, and 4.14 to 4.88 ns once routed, which
stays open; revision B's ``clk`` takes one delay cell and reaches 3.61 to
3.92 ns, and 3.78 to 4.36 ns once routed.
Revision B keeps the clock gates of A's frozen netlist and makes no copies.
The tree builder holds the clock slew at the flops to 0.18 ns at the slow
corner, so that the typical corner stays near its 0.15 ns limit once the
wires are routed. SRAM clock pins are hung on copies of the nearest leaf
driver, so that they see the flops' stage count, and a copy whose pin lies
more than 250 um away stands 100 um from the pin.

Floorplan
---------

Utilization is the standard-cell area of the scan-inserted netlist over the
placeable core area, which is the core less the macros grown by their 10 um
halos. The core is 3 by 2 and sized for 52%. The figures below hold for the
netlist of run 026:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Twelve 512x32 SRAMs with halos, 436.54 x 703.10 um each
     - 3.683 mm2
   * - 256x32 SRAM with halo, 499.78 x 417.50 um
     - 0.209 mm2
   * - Standard cells of the scan-inserted netlist, 1.424 mm2, at 52.0%
     - 2.739 mm2 placeable
   * - Core, 3155.14 x 2083.52 um
     - 6.574 mm2
   * - Die, 3175.14 x 2125.32 um
     - 6.748 mm2 (limit 7 mm2)

The macro rows stand flush with the north and south core edges, so the parts
of their halos outside the core do not count, and the placeable area is the
core less 3.845 mm2, and the rows snap to a 6.9 um line, so the width takes up the difference and the aspect is 1.50 within about 1%. The floorplan script derives the outline from the scan-inserted
cell area of each netlist and prints it, so these figures move with the RTL. The macro rows
need a die at least 2968 um wide, which 52% gives from about 1.02 mm2 of
cells upwards. The twelve line-buffer SRAMs stand in two rows of six
along the north and south core edges, turned by 90 degrees (417 um wide and
683 um tall) and not mirrored against each other: each has its port-1 edge to
the west and its port-0 edge to the east. Each of the five channels between
neighbours therefore takes one read edge and one write edge. The plan
counted about 110 wires for each and 60 um of width, but the placed netlist
sends 150 to 200 nets out of each mouth (four 32-bit words, the address and
clock pins and up to 38 north pins), so the channels are 84 um wide, which
puts them at 70 to 80% of the mouth's vertical tracks. Soft placement
blockages cover every channel and end strip outside the capture fences,
because free logic placed there pulled several hundred nets through each
mouth. The north row holds banks 0 to 5 from west to east and the south
row banks 6 to 11 from east to west, so the banks form a ring and neighbours
in the read rotation stand side by side. A 40 um strip west of the first macro serves
its port-1 edge and a 40 um strip east of the last its port-0 edge, so that
each end has room for its capture registers beside the halo. Each
macro's port-0 control edge faces the central band, and the port-1 control
edge faces a routing strip along the die edge under a hard placement
blockage. The macro rows stand at the same coordinates in both revisions,
inside revision B's outline, so revision A's extra 3% at the east holds
logic.

The central band, about 700 um tall between the rows, carries the data west
to east. Placement is free within the band, and after global placement it
puts the decimator's input buffer at the west edge, the previous frame's
read path (its rotator, held words and row windows) and the gradient array
in the west part, the current frame's read path, the write queues and the
scheduler in the middle, the accumulators along the band's south half from
the west part to the middle, and the two solver lanes in the east part,
reaching into revision A's extra strip beside both rows (run 024). The flow
SRAM sits unrotated at the east end of the band over the south row's east
column, 158 um above the row, which centres it in the band's height. With
the plan's 40 um channel under it, the row's east column sent its words and
write data through the same strip that the placer had filled with solver
cells, and the router left more than 40,000 violations there (run 024). The
output packer is beside it. The plan asks that no part
of the band or of a channel be denser than 65% after global placement,
before the tree and repair. With the channels kept empty, the band reaches
about 69.5% at 52%, because the netlist has 1.43 mm2 of cells against the
plan's 1.0 mm2 (runs 008 and 011).

Inputs use the west edge within the band, the flow output the east edge
within the band, and AXI4-Lite, interrupt, clocks, resets and scan the north
edge, above the channels only, with the clocks near the centre. Signals route
on met1 to met4. The power grid has met1 rails, met4 vertical straps in the
band and channels, and met5 horizontal straps over the whole die. Each macro
row gets its own met5 straps placed exactly over its SRAMs' met4 supply
stripes, found from the placed instances. The chip's grid feeds the met5
straps at the west and east edges, and static IR drop is computed from those
points: at most 3% on each rail at the slow corner with 8 mW for each SRAM.

Revision B
----------

Revision B is laid out from revision A's stitched netlist, so it has A's
logic, scan chains and clock gates, and only clock and repair buffers and
cell sizes can differ. Its repairs therefore swap no pins and rebuild no
logic, which A's repairs do. The tap cells that the netlist carries from A's rows
are removed before the outline is set, and new ones are inserted for B's
rows. B's die is A's die with the east edge moved in by 3% of A's width,
rounded down to the 5 nm grid, and the flow reads A's die from A's placed
DEF. The core keeps A's west, south and north edges and its 766 rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Die
     - 3175.14 x 2125.32 um
     - 3079.885 x 2125.32 um (95.255 um less)
   * - Core
     - 3155.14 x 2083.52 um
     - 3059.46 x 2083.52 um
   * - Placeable area, floorplan check
     - 2.725 mm2
     - 2.526 mm2
   * - Utilization at floorplan, floorplan check
     - 52.2%
     - 56.9%

The macro rows end 3009.24 um from the west die edge with their east strip,
so both rows stand at A's coordinates in B. The flow SRAM keeps A's x
coordinate, because its west edge already lines up with the east side of the
south row's east channel, and any move west would put it over that
channel's mouth. The strip between its halo and the east core edge narrows
from 122 um to 27 um. With the flow SRAM 40 um above the row, as in the
first layouts, B's channel below it could not let its nets out to the east,
and B lifted it to 80 um (run 018). Since the SRAM stands centred in the
band in A (158 um above the row), B keeps A's place for it. The grid is drawn again
for B's core, with the met5 straps ending at the new east edge. West and
north pins keep A's coordinates exactly. The east pins keep their order and
their north-south positions, and stand on the new edge at A's depth.
