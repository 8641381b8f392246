Planned change: each frame in one half of the bank ring
=======================================================

This plan changes the line-buffer pool so that the band between the SRAM
rows can be routed. It is not built yet. Until its RTL has passed the bench,
mutants, coverage and equivalence, the specification describes the present
pool, and this document describes only what changes. Ports, registers,
arithmetic, output order, the pipeline from the window bus on, and the
model stay as they are. The plan was reviewed independently from the
requirements and the specification, and what the review showed is in the
design review (R19, R20) and is folded in below.

Why
---

Today every row of both frames is spread over all twelve banks, so every
bank's words run to one read path, and its rotator, windows and selects
cross the band's west half. At the hottest cut 1,398 of 2,333 nets span more
than 200 um, and global route overflows by 12,646 tracks (run 021). A
structural trial of this plan, with the present pipeline, overflowed by
3,249 tracks at the same outline, with 3,000 fewer cells, and its route
stage ended with 30 violations, against 41,053 (run 023).

Bank map
--------

The previous frame's rows are kept in the six banks of the ring's west half
and the current frame's rows in the six of its east half:

.. list-table::
   :header-rows: 1

   * - Frame
     - Banks, in ring order (place 0 to 5)
     - Where they stand
   * - Previous
     - 9, 10, 11, 0, 1, 2
     - the three west columns of both rows
   * - Current
     - 3, 4, 5, 6, 7, 8
     - the three east columns of both rows

Word ``w`` of row ``n`` lies in place ``(w + n + o) mod 6`` of its frame's
half, at address ``base + (n mod slots) * words/6 + floor(w/6)``.

.. list-table::
   :header-rows: 1

   * - Rows
     - Slots
     - Words per row
     - Bank address base
     - Place offset ``o``
   * - Current frame, fine
     - 26
     - 72
     - 0
     - 0
   * - Current frame, coarse
     - 14
     - 36
     - 312
     - 0
   * - Previous frame, fine
     - 22
     - 72
     - 0
     - 0
   * - Previous frame, coarse
     - 14
     - 36
     - 264
     - 0

A current-frame bank uses 396 of its 512 words, and a previous-frame bank
348.

Reads
-----

All row ports still read the same word index in the same two-cycle slot.
The 21 current rows of a fine row fall on the six current-frame places in
turn, so places 0 to 2 after the slot's first place read four rows (port 1
in both cycles, port 0 in both) and places 3 to 5 three (port 0 in the
second cycle only). The 13 previous rows put two reads into each
previous-frame place (port 1) and a third into place 0 (port 0, second
cycle). On the coarse level each frame has 13 rows, which again gives one
place three reads and the others two.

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

Rows count from the top of the level's read window (``y-10`` for current
fine rows, ``y-6`` otherwise). Every row of the window lies at place ``i mod
6``, whatever the first place and the word, so each row port is served
exactly once. Words read in the first cycle are held until the window load
in the second: nine for the current frame and six for the previous frame,
15 in all against 12 today. Each half has its own rotator of three steps
over six places for each port, so a word is rotated only among the banks of
its own half.

Port 0, writes and read-backs
-----------------------------

Port 0 of a bank takes writes and read-backs in every cycle that the read
side leaves free: read-backs first, then fine writes, then coarse writes.
The budget below rests on that order. In a fine row's slot, places 0
to 2 of the current frame are busy on port 0 in both cycles, so the
current-frame half leaves three port-0 cycles a slot (1.5 a cycle) to the
current frame's writes and read-backs. In the input row pairs that make a
coarse row those need up to 1.25 a cycle at one input beat a cycle: a fine
word every second beat, a read-back word every second beat and a coarse word
every fourth. On coarse rows, and in the previous-frame half at all times,
at least 11 port-0 cycles a slot are free. The write queues get four entries
each in place of two, so that a word can wait for its bank to fall out of
the busy places, which move by one place every slot.

All three free port-0 cycles of a current-frame slot fall in its first
cycle, so each of the three streams takes at most one a slot, which is the
rate that one input beat a cycle needs. In a cycle model of port 0 made for
the review, with four-entry queues, an input row pair that makes a coarse
row took 148 to 159 cycles for its 144 beats, and
the coarse rows, with 11 free cycles a slot, let the queues catch up, so the
budget of 381,096 cycles stands. With coarse writes ahead of fine writes,
such a row pair took up to 233 cycles.

While ``adv`` is low, each bank repeats the read of the last advancing
cycle, as today. A stall that holds the first cycle of a fine slot leaves
places 3 to 5 of the current frame free on port 0 in every stall cycle. A
stall that holds the second cycle keeps port 0 of all six current-frame banks
busy, and no current-frame write or read-back goes in until the pipeline
moves. Nothing is lost and nothing waits on the pool, because ``adv``
depends only on the output. Input beats then wait, which the stall already
allows.

Floorplan and placement
-----------------------

The macro rows, the ring order of the banks, the channels and the pins stay
as they are. The previous frame's banks stand in the three west columns and
the current frame's in the three east columns, split at the middle channel.
The previous frame's read path is expected beside the west half's banks and
the current frame's read path, with the warp's selects, beside the east
half's. The decimator writes each frame only into its own half, so its
current-frame writes and read-backs still cross the west half of the band.
The warped fetch keeps its five advancing cycles, so at most one register
stage can be added on the window bus between the selects and the gradient
array.

Units that change
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``ofe_decimator``
     - Bank and address of each write and read-back from its frame's half
       and the six-place map; write queues of four entries
   * - ``ofe_sched``
     - The first place of each frame's read window for every slot
   * - ``ofe_linebuf``
     - Addresses and port-0 reads in both cycles of a slot, two rotators
       over six places, 15 held words, the row ports of the table above,
       and the port-0 order of read-backs, fine writes and coarse writes

The row clamp, the windows, the column and row selects, the warped fetch,
the read-back registers and everything downstream of the window bus stay as
they are.

What the RTL has to show
------------------------

* The workload run keeps the frame pair within 400,000 cycles with the
  reduced port-0 capacity of the current-frame half, and a bench check of
  the port-0 order (read-backs, fine writes, coarse writes) holds.
* The bench, mutants, coverage and equivalence pass on the changed RTL, and
  the new freeze's outline at 52% stays within 6.77 mm2.
* The cut budget and global route of the real RTL, against runs 021 and
  023.
