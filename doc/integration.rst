Integration notes
=================

``ofe`` is a flat hard block with its own power grid up to met5. You place
it as a macro and connect its pins at the edges that the floorplan gives.
Revisions A and B have the same ports and chain order, and B is built from
A's frozen netlist. B's east edge lies 3% of A's width further west, and its
east pins keep their order and their north-south positions.

Views
-----

Each revision is handed over as the views below. ``make handoff`` writes
them for both revisions from the final databases that ``make gds`` leaves,
into ``build/handoff/a`` and ``build/handoff/b``. ``make check-handoff``
compares every view of each revision with that revision's final DEF and the
functional constraints.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``ofe.gds``
     - Top cell ``ofe`` with the SRAM layouts merged and each pin shape also
       on the drawing purpose of its layer, so that your wires meet metal
   * - Abstract
     - ``ofe.lef``
     - Signal pins, ``VDD`` and ``VSS`` pins on the met5 straps, met1 to met4
       blocked over the whole block, met5 blocked only under the straps
   * - Timing models
     - ``ofe_ss_100C_1v60.lib``, ``ofe_tt_025C_1v80.lib``,
       ``ofe_ff_n40C_1v95.lib``
     - Functional mode, with clock tree delays, setup and hold at the inputs
       and clock-to-output delays
   * - Netlist
     - ``ofe.v``
     - Flat netlist of the routed block without filler and tap cells and
       without supply pins
   * - Parasitics
     - ``ofe_ss_100C_1v60.spef``, ``ofe_tt_025C_1v80.spef``,
       ``ofe_ff_n40C_1v95.spef``
     - Extracted with the kit's rules for each corner
   * - Constraints
     - ``ofe_func.sdc``, ``ofe_shift.sdc``
     - The block's own constraints, with each port budget tied to the
       register nearest the mean clock arrival at the slow corner

Each timing model is written in a session that has only its own corner
loaded, from that corner's parasitics. With several corners loaded, the fast
model would carry the slow clock-to-output delays and hide hold misses at
the chip level. The models are written without the driving cells of the
block's constraints, so the delay of your own driver and wire counts once.
The SRAMs have typical views only, which every corner uses with a 10%
derate, so the model arcs that pass through an SRAM are estimates.

Neither revision's layout is signed off (run 027). Both route with no
violation and no open net, and the views and every figure below come from
those layouts. Both miss setup at the slow corner: A by 0.14 ns on the
two paths from the ``s_prv_tvalid`` and ``s_cur_tvalid`` inputs into the
decimator, B by 0.94 ns on those paths and on register paths inside (313
endpoints). B misses the 1 ns slew limit on 2 pins by 3 ps, and both
``clk`` trees end later than the specification's window. Until a revision
signs off, its views serve for planning the chip's floorplan, trees and
budgets, not for the chip's sign-off.

Pins
----

Every signal pin sits on a die edge. The figures are pin centres in the
block's coordinates, with revision A's die from (0, 0) to (3175.14,
2125.32) um (run 027; the PINS section of the final DEF equals the route
stage's, so the ECO stage moved no pin).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer and size
     - Position (um)
   * - ``s_cur_*``, 68 pins
     - west
     - met3, 0.8 x 0.3 um
     - y 789.14 to 1062.50
   * - ``s_prv_*``, 68 pins
     - west
     - met3, 0.8 x 0.3 um
     - y 1067.26 to 1340.62
   * - ``m_flow_*``, 72 pins
     - east
     - met3, 0.8 x 0.3 um
     - y 1161.78 to 1405.22
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - north
     - met2, 0.14 x 0.49 um
     - x 491.51 to 525.55
   * - ``irq``, ``s_axil_araddr``, ``s_axil_aw*``, ``s_axil_ar*``, ``s_axil_b*``
     - north
     - met2, 0.14 x 0.49 um
     - x 997.97 to 1020.05
   * - ``rst_n``, ``test_mode``, ``clk``, ``axil_clk``, ``scan_en``,
       ``axil_rst_n``
     - north
     - met2, 0.14 x 0.49 um
     - x 1507.65 to 1512.25, in this order
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - north
     - met2, 0.14 x 0.49 um
     - x 1994.33 to 2026.53
   * - ``scan_in``, ``scan_out``
     - north
     - met2, 0.14 x 0.49 um
     - x 2496.65 to 2525.17

Buses run in bit order from low to high, south to north on the west and
east edges and west to east on the north edge. The south edge has no pins.
The north pins stand over the channels between the SRAMs, so that their
wires do not cross a macro. The abstract holds the exact shapes.

Clocks
------

Drive ``clk`` at 100 MHz and ``axil_clk`` at 50 MHz from the same source,
with rising edges aligned. The block times paths between them as
synchronous and has no synchronizer between them, so a phase error between
the two clocks eats into those paths.

The port budgets count from the mean clock arrival at the block's
registers. Build the trees of the neighbouring blocks so that their
registers see the clock when the block's registers do, which is the mean
insertion delay below after the clock edge at the block's pin. The
specification asks for 3.5 to 4.0 ns at the slow corner with at most
0.6 ns of skew.

.. list-table:: Insertion delay, routed and extracted as drawn, from an ideal edge at the clock pin (ns, run 027)
   :header-rows: 1

   * - Revision and corner
     - ``clk`` min
     - ``clk`` mean
     - ``clk`` max
     - ``axil_clk`` min
     - ``axil_clk`` mean
     - ``axil_clk`` max
   * - A, ss_100C_1v60
     - 4.146
     - 4.265
     - 4.881
     - 3.706
     - 3.719
     - 3.761
   * - A, tt_025C_1v80
     - 2.280
     - 2.357
     - 2.693
     - 2.049
     - 2.057
     - 2.080
   * - A, ff_n40C_1v95
     - 1.523
     - 1.586
     - 1.791
     - 1.368
     - 1.377
     - 1.392
   * - B, ss_100C_1v60
     - 3.783
     - 4.002
     - 4.357
     - 3.718
     - 3.785
     - 3.794
   * - B, tt_025C_1v80
     - 2.077
     - 2.209
     - 2.440
     - 2.051
     - 2.091
     - 2.096
   * - B, ff_n40C_1v95
     - 1.390
     - 1.480
     - 1.630
     - 1.367
     - 1.398
     - 1.402

Each figure is the midway point between early and late arrival over every
flop and SRAM clock pin (26,712 for ``clk`` and 97 for ``axil_clk``), as
``make handoff`` prints it when it writes the timing models. The project's
clock report (``make clock-report-routed``) measures the same figure and
gives the same values. At the slow corner ``axil_clk`` lies inside the
window in both revisions, while both ``clk`` trees end later than 4.0 ns:
A's spreads 0.735 ns, over the skew limit, and B's 0.574 ns. The timing
models carry the same spread in their clock tree path delays, so the chip's
timing sees it. Build your trees to each revision's own figures.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block, functional mode
     - Shift mode
   * - ``s_cur_*``, ``s_prv_*``
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - ``m_flow_*``
     - ``clk``
     - 4.5 ns
     - 4.5 ns
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 10 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - ``clk``
     - 4.0 ns
     - 10 ns
   * - ``rst_n``, ``axil_rst_n``
     - none
     - at most 10 ns to the first synchronizer stage
     - at most 10 ns

The block is timed with a ``sky130_fd_sc_hd__buf_2`` driver and a 15 fF load
on every port. Minimum input and output delays are 0 ns.

Some ports have no arc in the timing models, because no timed path in the
block starts or ends at them. ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``,
``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]`` are not read.
``s_axil_bresp`` and ``s_axil_rresp`` are tied low. ``test_mode`` and
``scan_en`` are held at 0 in the functional mode. The constraints still
give these ports their budgets.

Scan and test mode
------------------

The block has 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
of 1,673 or 1,674 flops. In the shift mode, drive both clock ports with the
25 MHz shift clock, hold ``test_mode`` and ``scan_en`` at 1, and shift
through ``scan_in`` and ``scan_out``. ``ofe_shift.sdc`` holds the budgets of
that mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``test_mode``
     - 0
     - 1, which bypasses the reset synchronizers
   * - ``scan_en``
     - 0
     - 1, which selects the scan inputs and holds every clock gate open
   * - ``clk``, ``axil_clk``
     - 100 MHz and 50 MHz
     - 25 MHz shift clock on both

A lockup latch stands where a chain passes from ``axil_clk`` flops to
``clk`` flops. The chain order is the same in both revisions.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous inputs. Each is synchronized
in its own domain, so hold a reset for at least four cycles of its clock,
with the clock running. The two can be asserted and released independently.
In test mode the synchronizers are bypassed and the reset ports act on the
flops directly. Their effects are in the specification.

Power
-----

The supplies are ``VDD`` and ``VSS``, which also join the SRAMs' ``vccd1``
and ``vssd1`` pins. The block's grid ends in horizontal met5 straps, 29 for
each supply. Over the band they are 4.0 um wide at a pitch of 27.2 um, and
over each macro row they are laid exactly on the SRAMs' turned supply
stripes, 1.74 um wide. Every strap runs from the west to the east die edge,
and the abstract's ``VDD`` and ``VSS`` pins are those straps.

Feed the straps from the chip's grid at both ends, on the west and the east
edge. The block's inputs and flow output leave on those edges too, but only
on met3 inside the band, so the met5 ends are free, and feeding at both ends
halves the longest path along a strap compared with one end. Sign-off
computes static IR drop from exactly those points (``signoff/ofe.sources.toml``,
written by ``make power-sources`` from the final grid: 58 strap ends for each
supply). Inside the block the drop must stay within 3% of the supply on each
rail at the slow corner, with 8 mW for each SRAM, and the chip's own drop up
to the feed points adds to it.

Between the straps, met5 is free over the block. Keep your own met5 off the
straps, and route nothing of yours on met1 to met4 over the block.

Revision B
----------

Revision B's east edge lies 3% of A's die width (95.255 um) further west than
A's (die 3079.885 x 2125.32 um, run 027), so its die is that much narrower.
West, north and south pins keep their coordinates. East pins keep their
order and their north-south positions, and only their x coordinate follows
the new edge. The met5 straps end at B's east edge, so the east feed points
move with it. B is built from A's frozen netlist, with the same ports and
chain order. Only its clock and repair buffers and cell sizes may differ, so
its netlist, parasitics, timing models and insertion delays are B's own, and
you must take them from B's views rather than A's.
