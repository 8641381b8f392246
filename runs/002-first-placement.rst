Run 002: first placement of the full design
===========================================

The netlist of run 001 went through floorplan, scan swap, global placement,
chain stitching and detailed placement at commit ``33e3d2f``, in about 80 s
on 6 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3182.50 x 2174.28 um
   * - Utilization of the placeable area
     - 50.6%
   * - Setup WNS, TNS at ss_100C_1v60
     - -1.33 ns, -141.53 ns
   * - Hold WNS
     - +0.68 ns
   * - Flops on chains
     - 17,737 of 23,579

The worst paths ran through the solver's partial products, five full adders
in a chain and ten gates after them, and through the gradient's products
(-0.60 ns):

.. code-block:: text

   Startpoint: u_accum.window_sum[2][10]$_DFF_P_
   Endpoint: g_lane[1].u_solver.partial_high[4][29]$_DFF_P_
       1    1.03    3.47 v _161953_/COUT (sky130_fd_sc_hd__fa_1)
       1    0.91    4.38 v _187873_/COUT (sky130_fd_sc_hd__fa_1)
       ...
                  -1.33   slack (VIOLATED)

Synthesis had estimated +0.18 ns on the same paths. Scan flops add about
0.2 ns of setup, and placement wires the rest. The fix is in the RTL: the
solver's multiplies and the gradient's products get shallower stages.

The chain stitcher left the 5,842 enable flops off the chains, because it
took only the plain flops' scan twins, so the stitcher must take the
enable flops' twins as well.
