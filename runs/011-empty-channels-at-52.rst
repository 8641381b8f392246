Run 011: empty channels and a ring of banks at 52%
==================================================

The changes that run 008 tried went into the flow at 52%, on the netlist of
commit ``5f64c7a`` (125,642 cells), placed on 6 threads: soft blockages over
the channels and end strips outside the capture fences, 84 um channels, the
flow SRAM over the south row's east column, the south row numbered east to
west, and 100 global-route rounds. The same netlist on the floorplan of run
009 was routed first as the reference.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 floorplan
     - This run
   * - Overflow met1 / met2 / met3 / met4
     - 3,617 / 7,204 / 10,015 / 6,788
     - 2,235 / 337 / 5,646 / 128
   * - Total overflow
     - 27,624
     - 8,346 (6,821 after the stage's timing repair)
   * - Tightest gcell
     - 464% at (2663.4, 676.2) um
     - 192% at (1048.8, 1421.4) um
   * - Band density west / middle / east
     - not measured
     - 69.5 / 69.5 / 69.4% (over 65%)
   * - Channel density
     - 32 to 35%
     - 8.6 to 9.5%
   * - Setup WNS / TNS after the tree (ss)
     - -0.16 / -1.66 ns (run 010)
     - -0.46 / -18.98 ns
   * - Hold WNS after the tree, ss / ff
     - +0.53 / +0.11 ns (run 010)
     - +0.50 / +0.09 ns

The mouths and the area south of the flow SRAM no longer overflow. What is
left is horizontal, on met3 and met1, in the band between x = 600 and
1,600 um, strongest in line with channel 1, where the nets that leave the
channel turn along the band, plus about 1,000 in the 40 um gap between the
flow SRAM and the south row.

Counted from the placed database, 2,151 nets cross x = 950 um and 2,177
cross x = 1,300 um, against about 1,020 met3 and 2,040 met1 tracks over the
band's 695 um. At x = 1,300 um the largest groups are the read rotator (376),
the captured read words (capture1 192, capture0 106, read-back 128), the
decimator's write bus to every bank (171 data and 49 bank numbers), the
accumulators' column sums and weights (285) and the gradients (about 250).
The read words and the write bus run to every bank, so they cross the band
wherever the logic sits.

Outcome
-------

Adopted: the overflow falls to a third. The band stays over the plan's 65%
limit, and global route does not close.
