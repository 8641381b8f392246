Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, against the requirements alone. Each row gives the failing case that was
shown, its severity, the fix that the specification now carries, and the test
or run that covers it. Rows R12 to R14 come from a second review of the plan.
Row R15 comes from the first global route and the first detailed route, and
rows R16 and R17 from working the two changes that R15 names through the
cycle budget and the pipeline's stalls. Row R18 comes from working the
reorganization that run 020 names through the pool's bank map, and rows R19
and R20 from an independent review of the change that keeps each frame in
one half of the bank ring, made from the requirements and the specification
alone before the change was built. The status column says what has run so far and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 22 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - The fine pass warps entering columns 120s-6 to 120s+245 of stripe s,
       which read coarse columns 120s-3 to 120s+122. A coarse pass that
       solved only its 120 outputs left six coarse columns a stripe
       unwritten, so fine outputs next to every seam were warped by stale
       or power-up contents.
     - The coarse pass solves and writes 126 columns (69 cycles a row) and
       sends the inner 120.
     - Bench run ``seams`` (motion across every seam, every vector compared
       with the model); gate-level runs from random starts.
     - passes (bench, commit ``42f5bd5``)
   * - R2
     - high
     - 343,440 cycles plus 15 cycles a row plus four stripe fills gave
       400,104 cycles, over the limit. Pools of 21 and 13 rows stall or
       deadlock at a stripe's row-pair rate.
     - Rows numbered across stripes, the next stripe's fill written into
       freed rows, at most 10 cycles of overhead a row (budget 381,096).
       The pool holds 26 + 22 fine and 14 + 14 coarse rows.
     - Bench run ``workload`` prints ``FIGURE frame_cycles`` for a full
       1920x1080 pair; run ``seams`` crosses three stripe changes.
     - passes: 364,955 cycles (bench, commit ``42f5bd5``)
   * - R3
     - medium
     - Entering pair (250, 251) uses the offset of coarse column 125 while
       the lanes emit columns 245 and 246, which need the offsets of 122
       and 123. One offset a cycle cannot serve both.
     - Warp per entering pair. Each lane takes its own offset from a delay
       line. Fine output pairs are realigned by one vector.
     - Bench run ``motion_edge`` (a motion edge between neighbouring coarse
       columns).
     - passes (bench, commit ``42f5bd5``)
   * - R4
     - medium
     - With the line-buffer word for dx = +4 read in the cycle of the flow
       read, it arrives three cycles later and leaves two cycles for the
       crossbar and select. One more register breaks the six-cycle limit.
     - Line-buffer words are read two words ahead of the flow read, in a
       fixed lockstep.
     - Assertion on the flow-read-to-gradient latency in ``ofe_linebuf``;
       placed timing of the offset fan-out at the slow corner.
     - assertion holds at five cycles in every four-state run (``make sim``) and fails on a copy that expects four; timing after the tree open
   * - R5
     - medium
     - ``rst_n`` alone, asserted mid-stripe, cleared core flops while
       ``axil_clk`` flops sampled them. A core event one ``clk`` cycle long
       could fall between two ``axil_clk`` edges. A one-cycle register
       strobe was seen on two ``clk`` edges.
     - Each reset is synchronized in its own domain. No single-cycle pulse
       crosses. The register domain reads the core's reset state.
     - Bench runs ``core_reset`` and ``axil_reset``, at both ``clk``
       parities, with an access in the first cycle after each reset.
     - passes (bench, commit ``42f5bd5``)
   * - R6
     - medium
     - A rescaled revision B floorplan moved channel i by 12.4 i um, so north
       pins over revision A's channels fell over B's macros.
     - Macro rows at the same coordinates in both revisions, inside B's
       outline. North pins only above channels. A routing strip along the
       die edge for the far control edge.
     - The pin comparison of revision B; the floorplan check in CI.
     - floorplan check passes in A and B; pin comparison passes on B's
       floorplan, placed and final DEF (run 018)
   * - R7
     - medium
     - Capture registers at the channel mouths put about 45 fF on the
       farthest ``dout`` pin, whose limit is 27.6 fF.
     - Capture registers within about 150 um of their pins, in the
       channels.
     - The electrical check of the sign-off command; the placement
       measurement script.
     - at most 69 um (run 004); electrical check open
   * - R8
     - high
     - Mirrored macros put two port-0 edges into one channel, 154 to 164
       wires against 163 tracks at 50 um and 146 in revision B.
     - Macros unmirrored, so every channel takes one read and one write
       edge, about 110 wires, at about 60 um.
     - Global route with no overflow in A and B, congestion map in the run
       record.
     - open: the mouths no longer overflow at 84 um (run 011); the band does
       (R15)
   * - R9
     - high
     - With channels carrying wires only, 1.0 mm2 of cells in 1.25 mm2 of
       band reached 89% in the middle third and 94% in the east third.
     - Placeable area defined with halos, bank-side registers in the
       channels, solver lane 1 out of the flow SRAM's third, and at most 65%
       density in any part of the band or a channel after global placement.
     - The placement measurement script, for A and B.
     - 60 to 62% in the band, 33 to 36% in the channels (run 004); B not built
   * - R10
     - high
     - Turned by 90 degrees, each SRAM's met4 supply stripes run parallel to
       met5, so a regular met5 pitch reaches them only by chance.
     - Each macro row gets met5 straps exactly over its SRAMs' stripes,
       found from the placed instances.
     - The unconnected-supply check in CI; the grid, macros and ir checks of
       the sign-off command.
     - every supply pin on its net (floorplan check); grid and ir checks open
   * - R11
     - medium
     - At ``LANES = 1`` the band is shorter than the flow SRAM.
     - The minimum cell area (0.75 mm2) is stated, and ``LANES = 1`` needs
       a new floorplan and misses the cycle limit.
     - The first synthesis's cell count and area in the run records.
     - recorded in run 001
   * - R12
     - high
     - After an odd number of STARTs, ``rst_n`` alone returned the core's
       copy of the start toggle to 0 while the register domain's stayed at
       1, so the core started a job that nobody asked for. ``axil_rst_n``
       alone did the same from the other side.
     - Toggle receivers copy the toggle without acting while either domain
       is in reset and for one cycle after.
     - Bench runs ``core_reset`` and ``axil_reset`` after an odd number of
       STARTs.
     - passes (bench runs ``core_reset`` and ``axil_reset``)
   * - R13
     - high
     - With 24 coarse outputs a stripe, a coarse row enters in 21 cycles and
       the next fine row can read offsets before an accumulator and solver
       latency of 50 cycles has written them.
     - Fine row 2q starts only after the first offset of coarse row q is
       written; coarse rows write faster than fine rows read.
     - Bench run ``narrow`` (K = 8, motion that changes every few rows),
       whose expected output differs when offsets come from the wrong row.
     - passes (bench run ``narrow``)
   * - R14
     - medium
     - A synchronized reset on asynchronous clear pins changes flops at any
       time within its recovery window, so a core flop could change just as
       ``clk`` samples it from the other domain, unseen by timing analysis
       and zero-delay simulation.
     - Every flop takes its reset through its data input, and clock gates
       are enabled during reset.
     - The structure of the synthesized netlist (no flop with an
       asynchronous set or reset); the crossings check of the sign-off
       command.
     - passes (no flop with an asynchronous set or reset; crossings check of run 015)
   * - R15
     - high
     - At 52%, global route overflows: placement fills the channels with free
       cells, so 330 to 490 nets leave each 60 um mouth against about 180
       tracks, and with the channels emptied about 2,200 nets still cross the
       middle of the band east to west, more than its horizontal tracks.
     - Partial. The channels are emptied by soft blockages and widened to 84
       um, the banks form a ring and the flow SRAM stands over the south
       row's east column, which takes the overflow from 27,624 to between
       6,821 and 10,358 and clears the mouths, but puts the band at 69% (run 011). Units
       held in data-flow order, lane 0 in the west and channels at 35% were
       all worse (runs 012 and 014). What is left needs fewer east-west nets
       in the pool's region: for example one 45-bit write bus from the
       decimator instead of about 210 bits broadcast to every bank, and
       read-backs taken from the port-0 capture registers instead of a
       second set of twelve, about 300 nets at the band's west half. That
       change to the architecture needs its own review.
     - Global route with no overflow and a clean detailed route, with the
       congestion figures in the run record.
     - open (runs 011 to 015: 10,358 tracks of overflow, 36,561 router
       violations in the band's west half; run 016: the worst cut carries
       2,333 nets, 112% of its tracks, and seven other placements and an RTL
       trial were worse; run 019: 12,646 tracks of overflow and 41,053
       violations at the release layout, and 14,876 and 84,587 in revision B;
       run 020: units held in data-flow order were worse, and the pool's
       rotator alone crosses the middle of its span with about 1,400 wires;
       run 021: a one-step rotator, the decimator at the west edge, the read
       path in bit slices and an untimed placement were worse, and 1,398 of
       the 2,333 nets across the hot cut span more than 200 um; run 022: a
       structural trial of two half-rate pipelines, each on the six banks of
       its half, overflowed by 987 tracks at its own outline of 7.15 mm2 and
       by 3,913 on revision A's; run 023: a trial with each frame's rows in
       one half of the bank ring overflowed by 3,249 at the same outline;
       runs 024 and 025: that change built, and with the flow SRAM centred
       in the band the router finishes with no violation in both revisions,
       while global route still overflows by 3,062 in A and 4,173 in B)
   * - R16
     - high
     - One write bus of one word a cycle from the decimator, as R15 proposes:
       each 321 compute cycles take two input row pairs, which give 288
       fine and 72 coarse words to write, 360 in all, so the bus would
       stretch every such period to at least 360 cycles and the frame pair
       to about 427,000 cycles against the limit of 400,000.
     - None adopted. The four write channels and two read-back channels
       stay, each granted by its bank where the read side leaves port 0
       free.
     - The workload run's ``FIGURE frame_cycles`` (364,959).
     - closed, change not made
   * - R17
     - high
     - Read-backs taken from the port-0 capture registers, as R15 proposes:
       while ``adv`` is low, a capture register holds the word of the step
       at the window load, and every bank is free on port 0 when the held
       step is in phase 0, so a read-back granted then overwrites a word
       that the window load still needs when the pipeline moves on.
     - None adopted. The twelve read-back registers stay on the free clock.
     - Bench runs backpressure and stall_one, which hold the output stream,
       and so the read side of the pool, while input keeps arriving, and
       compare every beat with the model.
     - closed, change not made
   * - R18
     - high
     - Rows kept whole in one bank, with the row windows and the column
       selects beside their banks, as run 020 proposes: the map from banks to
       row ports then changes once a row, but it still changes, since row
       port i reads row y-10+i, which lies in bank (y-10+i) mod 12. The
       rotation across all twelve banks stays, and it moves behind the
       windows and the column selects, where each of the 36 bank reads of a
       slot gives a 32-bit column word every cycle (1,152 bits) in place of
       the 24 captured words (768 bits) that the rotator takes now. Whole
       rows would fit in the banks (504 of each bank's 512 words), but more
       nets would cross the band, not fewer.
     - None adopted.
     - Reasoning on the bank map and the bus widths; no trial was built.
       Run 021 measures the flows across the band's hot cut that a change
       has to remove.
     - closed, change not made
   * - R19
     - low
     - The planned pool change said that during a stall only the three busy
       places of the current frame take no write. A stall that holds the
       second cycle of a fine slot (port 0 of all six current-frame banks
       reads rows 12 to 17) keeps every current-frame bank busy on port 0
       for the whole stall, so a check written from the text would fail on
       about half of all stalls.
     - The plan now says which cycle a stall holds and what each case
       blocks. Nothing is lost and nothing deadlocks, since ``adv`` depends
       only on the output.
     - The port-0 order assertion in ``ofe_linebuf``, which takes a bank's
       held port-0 read as busy, in every bench run of ``make sim`` (the
       ``narrow`` stall sweep, ``backpressure``, ``stall_one``), and the
       bench's comparison of every output beat.
     - closed, built
   * - R20
     - low
     - The planned pool change did not fix the order of the current frame's
       fine and coarse writes on port 0. With coarse writes first, an input
       row pair that makes a coarse row took up to 233 cycles for its 144
       beats in the review's cycle model, against 148 to 159 with fine
       writes first, and the budget argument rests on the order.
     - The plan fixes the order: read-backs, then fine writes, then coarse
       writes.
     - The port-0 order assertion in every bench run of ``make sim``, seen
       to fail on a pool that serves fine writes, then coarse writes, then
       read-backs (``sim-order-bad``), and the workload run's ``FIGURE
       frame_cycles`` (364,959, as before the change).
     - closed, built
