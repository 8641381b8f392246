Run 004: every flop on a chain, capture registers beside their banks
====================================================================

The netlist of commit ``1074294`` (115,217 cells, 21,702 flops) went through
floorplan, scan swap, global placement, chain stitching and detailed
placement on 6 threads in about 90 s.

The stitcher and the scan-enable hook-up took only the plain flops' scan
twins (``sdfxtp``), so the enable flops (``sedfxtp``) kept their ``SCD`` and
``SCE`` pins open (RSZ-0095, 11,684 floating pins) and stayed off the chains.
Both now take every scan twin. The chain check walked at most ten buffers
deep and stopped on the lockup latch's hop, which repair had given eleven
buffers and inverters. It now walks any cell with one signal input and one
output.

The capture registers stood up to 2.1 mm from their banks, because their
outputs fan out to the crossbar in the band and nothing held them near the
``dout`` pins. Port 1 of the westmost banks also faced a 20 um strip that has
no rows once the 10 um halo is cut. The west strip is now 40 um, like the
east strip, and each group of four ``dout`` pins has an exclusive fence, half
a channel wide, holding the registers that those pins feed. One fence per
read edge was tried first and left registers 430 um from their pins.

Global placement then raised its target density to 0.79 for routability and
the east band reached 71%. ``-routability_max_density 0.62`` caps it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Fences
     - Fences and cap
   * - Flops on chains
     - 17,737 of 23,579
     - 21,702 of 21,702
     - 21,702 of 21,702
   * - Worst read distance, pin to capture register
     - 2,095 um
     - 69 um
     - 69 um
   * - Band density, west, middle, east
     - 58%, 59%, 57%
     - 60%, 49%, 71%
     - 61%, 60%, 62%
   * - Setup WNS, TNS at ss_100C_1v60
     - -1.33 ns, -141.53 ns
     - -1.93 ns, -332.83 ns
     - -2.03 ns, -237.96 ns
   * - Hold WNS
     - +0.68 ns
     - +0.61 ns
     - +0.60 ns

The first column is the older netlist (run 002), so its slack is not
comparable. The worst paths are the decimator's ``queue_data`` enable flops
and the accumulators' ``step_sum`` loop, and they move by about 1 ns from one
placement to the next.
