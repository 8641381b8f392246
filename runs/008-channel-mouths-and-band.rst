Run 008: channel mouths and the band at global route
====================================================

Run 007 stopped at global route with 30,294 tracks of overflow. The same
floorplan with the netlist of commit ``40ea89d`` gave 26,922, and its worst gcells sat at the
channel mouths (up to 450% near (1393.8, 1476.6) um) and in the gap under the
flow SRAM. The router also reported the band's outline as too narrow:

.. code-block:: text

   [WARNING GRT-1285] 3993 nets must cross the edge of the area from (0.0, 696.9)
   to (2739.3, 1476.6) um, but at these settings the router counts 3223 tracks across it

Cause
-----

The floorplan assumed about 110 wires a channel. Counted from the placed
netlist, 330 to 490 nets left each channel, because global placement put 490
to 660 free cells into every channel beside 150 to 190 fenced capture
registers. They sat at both ends of the fences: near the mouth, and near the die
edge, pulled there by the north pins and the port-1 address pins (AXI4-Lite
registers, window and hold registers). Of the nets through the mouth of north
channel 1, 336 came from free cells, 61 from scan chains and 46 from the fences.

With those cells gone, the wires that must still leave a channel are four
32-bit words (din0, the captured dout0 word, the read-back copy of dout0 and the
captured dout1 word), eight address and clock pins, and up to 38 north pins:
150 to 200 nets, against about 180 vertical tracks in a 60 um mouth.

The flow SRAM stood flush with the core's east edge and closed in the area
south of it. That area held 15,000 cells, whose 386 outside nets left through
the 40 um gap that also carries the flow SRAM's port-0 pins.

Fix
---

- Soft blockages cover each channel and west strip outside the capture fences
  (``regions.tcl``). Channel density fell from about 35% to 9%.
- Channels are 84 um wide (``common.tcl``), so 180 to 200 nets use 70 to 80% of
  the mouth's met2 and met4 tracks. Revision B's outline allows up to 90 um.
- The flow SRAM's west edge lines up with the east column of the south row, so
  the area south of it opens north past the flow SRAM (``macros.tcl``).
- The south row is numbered east to west, so that banks p and p + 1 of the read
  rotator are neighbours (its four stages span 94 bank widths instead of 116).
- Global route gets 100 congestion rounds, because the overflow still fell by
  2 to 4% a round when the stock 30 ended (``config.mk``).

Results
-------

Steps 1 and 2 ran on a floorplan that had added rows until the core top met a
6.9 um line, which left utilization at 49.3% and failed the floorplan check.
Step 1 holds the blockages, the wider channels and the flow SRAM's place, and
step 2 adds the bank order and the longer global route. Step 3 is step 2 on
the current floorplan, which keeps 52% and takes the difference in width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (49.3%)
     - Step 1 (49.3%)
     - Step 2 (49.3%)
     - Step 3 (52.0%)
   * - Overflow met1 / met2 / met3 / met4
     - 2,930 / 9,433 / 6,429 / 8,130
     - 743 / 288 / 5,041 / 91
     - 545 / 248 / 2,392 / 154
     - 3,130 / 1,144 / 9,857 / 447
   * - Total overflow
     - 26,922
     - 6,163
     - 3,339
     - 14,578
   * - Tightest gcell
     - 450% at (1393.8, 1476.6)
     - 169% at (1048.8, 1476.6)
     - 151% at (1048.8, 1476.6)
     - 204% at (2553.0, 745.2)
   * - Die over capacity
     - 21.7%
     - 17.9%
     - 17.7%
     - 19.8%
   * - Placement setup WNS, TNS
     - -0.71, -14.97 ns
     - -0.40, -4.16 ns
     - -0.17, -1.08 ns
     - -0.17, -0.70 ns
   * - Setup WNS after the tree (ss)
     - -0.51 ns
     - -0.55 ns
     - -0.64 ns
     - -0.63 ns
   * - Band density west, middle, east
     - not measured
     - 64.5, 64.5, 64.4%
     - 64.4, 64.4, 64.3%
     - 68.6, 68.5, 68.4% (over 65%)
   * - Worst read pin to capture register
     - not measured
     - 68.3 um
     - 71.2 um
     - 69.8 um

Hold after the tree stayed at +0.30 ns or more (ss) and +0.08 ns or more (ff).
The channels held 8.5 to 9.7% in every step. ``make check-floorplan`` passes
in step 3 (52.0%).

What is left
------------

After step 1 the mouths carry no overflow. At 49.3% most of what is left is
horizontal, on met3 and met1, spread over the band between x = 600 and
1800 um. Signals cross the macro rows on no horizontal layer, so every
east-west net must pass through the band, and at 52% the band is 717 um tall
instead of 763 um. In step 3 the overflow in the band's west half rose to
about 11,000, and the junction of the flow SRAM's gap with the mouth of south
channel 4 took about 1,100 (the tightest gcell). An earlier run at 52% showed
the shortfall on a vertical cut through the west edge of bank 2:

.. code-block:: text

   [WARNING GRT-1285] 2281 nets must cross the edge of the area from (0.0, 0.0)
   to (1055.7, 2128.0) um, but at these settings the router counts 2171 tracks across it

About 2,200 nets cross x = 1100 um. The largest groups are the current-frame
window (about 350), the captured read words and their rotation (about 570), the
decimator's write data to all banks (126) and the gradients (about 270).
Step 2 came within 3,339 tracks with a band 6% taller, so closing at 52%
takes roughly 10% more band height (a lower utilization or another outline
ratio), or 200 to 300 fewer nets across the middle of the band. With the channels empty, the band
is also over the 65% density limit at 52%, since 1.34 mm2 of cells needs
2.07 mm2 of band rows. Letting logic back into the channels gives density
back but brings back the mouth overflow of the first run.

Not run: detailed routing, the sign-off checks and revision B. The congestion
heat map was not saved, because OpenROAD's own global route of the tree
database had not finished after ten minutes. The figures here come from the
router's congestion reports.

Outcome
-------

None of these changes went into the flow. At the specification's 52% they
cut the overflow by half but put the band over its 65% density limit, and
they do not close global route. The choice between more band height and
fewer east-west nets belongs to the architecture and is the next step.
