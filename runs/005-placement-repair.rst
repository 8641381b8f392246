Run 005: synthesis margin against setup repair at placement
===========================================================

Placement of run 004 missed setup by 2.03 ns on a few hundred endpoints. Two
ways were tried on the netlist of commit ``1074294``.

A setup margin in synthesis only (on top of the 0.3 ns uncertainty) bought
area and cut TNS, but not WNS, which a few structural paths set and which
moves by about 1 ns from one placement to the next:

.. list-table::
   :header-rows: 1

   * - Synthesis margin
     - Cells
     - Cell area
     - Placed WNS
     - Placed TNS
   * - none
     - 115,217
     - 1.283 mm2
     - -1.93 ns
     - -333 ns
   * - 0.5 ns
     - 120,890
     - 1.298 mm2
     - -3.54 ns
     - -220 ns
   * - 1.3 ns
     - 131,110
     - 1.348 mm2
     - -2.83 ns
     - -126 ns

So synthesis keeps no margin. Setup repair was added to the placement step
instead, after the resizing of global placement and before detailed
placement (``flow/place_repair.tcl``). A single repair took WNS from -2.30 to
-0.87 ns, but detailed placement then moved some cells by up to 1,988 um and
the placed WNS came back at -2.02 ns: buffers that the repair had dropped
into a capture-register fence or a halo were legalized far away. The hook
now legalizes and repairs a second time.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - No repair (run 004)
     - -2.03 ns
     - -237.96 ns
     - +0.60 ns
   * - One repair
     - -2.02 ns
     - -93.69 ns
     - +0.62 ns
   * - Repair, legalize, repair
     - -0.71 ns
     - -77.23 ns
     - +0.60 ns

The paths left are structural: the accumulators' column sums (three full
adders and a 25-bit carry chain in one stage) and the gradient's products
(one multiply a stage, plus the wire from the window bus).

.. code-block:: text

   Startpoint: u_gradient.product_yt[6][2]$_DFF_P_
   Endpoint: u_accum.inner[4][0][24]$_DFF_P_
       1    0.00    0.16    0.98    3.23 v _155163_/COUT (sky130_fd_sc_hd__fa_1)
       1    0.00    0.16    0.91    4.13 v _168792_/COUT (sky130_fd_sc_hd__fa_1)
       3    0.01    0.15    1.15    5.29 ^ _170131_/SUM (sky130_fd_sc_hd__fa_1)
       ...
                                  9.86   data arrival time
