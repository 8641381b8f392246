Run 009: setup met at placement
===============================

Runs 006 and 007 showed that the same netlist lands between -0.14 and
-0.73 ns at placement, because a few stages that synthesis builds as ripple
chains sit within a nanosecond of the period and move with the placement.
The worst of run 007 (the floorplan fix of commit ``c937e60``) was the
gradient's first stage, eight full adders from the window bus to Ix, and the
solver's middle partial products. Commit ``b452434`` registers the frame sums
in a stage of their own and builds the middle partial products from radix-4
Booth rows joined in their own stage. Latency from the window bus to the
solver output grows from 30 to 32 cycles.

A synthesis aim of 0.9 of the period was tried on the same RTL: it added
4,000 cells and placed at -0.19 ns, so synthesis keeps its full period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 floorplan (``c937e60``)
     - Run 009 (``b452434``)
     - Same, synthesis aim 0.9
   * - Cells
     - 122,854
     - 125,642
     - 129,642
   * - Die
     - 3150.30 x 2125.32 um
     - 3183.88 x 2125.32 um (6.77 mm2)
     - not recorded
   * - Setup WNS, TNS at placement
     - -0.73 ns, -17.88 ns
     - +0.03 ns, 0
     - -0.19 ns, -1.24 ns
   * - Hold WNS at placement
     - +0.70 ns
     - +0.66 ns
     - +0.62 ns

The run gave the same figures on 4 and on 6 threads. Band density after
global placement is 60.3%, 59.7% and 62.4%, the channels 31.9 to 34.8%, the
farthest capture register 65.2 um from its pin, and the 16 chains hold 1,640
or 1,641 flops. The closest endpoints are in the gradient's products:

.. code-block:: text

   u_gradient.grad_xx[17]$_DFF_P_/D                   9.22    9.19    0.03 (MET)
   u_gradient.grad_xy[113]$_DFF_P_/D                  9.22    9.13    0.09 (MET)
   g_lane[0].u_solver.partial_low[3][28]$_DFF_P_/D    9.22    9.12    0.09 (MET)
