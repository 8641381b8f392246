Integration notes
=================

``ofe`` is a flat hard block with its own power grid up to met5. You place
it as a macro and connect its pins at the edges that the floorplan gives.
Revisions A and B have the same ports, netlist and chain order. B's east
edge lies 3% of A's width further west, and its east pins keep their order
and their north-south positions.

Views
-----

Each revision is handed over as the views below. None exists yet, because
revision A is not routed; the list fixes their names.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``ofe.gds``
   * - Abstract
     - ``ofe.lef``
   * - Timing models, slow and fast corners
     - ``ofe_ss_100C_1v60.lib``, ``ofe_ff_n40C_1v95.lib``
   * - Netlist
     - ``ofe.v``
   * - Parasitics
     - ``ofe_ss_100C_1v60.spef``, ``ofe_ff_n40C_1v95.spef``
   * - Constraints
     - ``ofe_func.sdc``, ``ofe_shift.sdc``

Each timing view is to be written in a session with one corner loaded, from
a constraint file without the port driving cells, so that the fast view
carries fast clock-to-output delays.

Clocks
------

Drive ``clk`` at 100 MHz and ``axil_clk`` at 50 MHz from the same source,
with rising edges aligned. The block times paths between them as
synchronous and has no synchronizer between them, so a phase error between
the two clocks eats into those paths. Each tree inside the block is built
to give 3.5 to 4.0 ns of insertion delay at the slow corner to every flop and
SRAM clock pin, with at most 0.6 ns of skew, to match the trees of the
neighbouring blocks; the README gives the figures measured so far. Port
budgets count from the mean clock arrival at the block's registers.

In the scan shift mode, drive both clock ports with the 25 MHz shift clock,
hold ``test_mode`` and ``scan_en`` at 1, and shift through ``scan_in`` and
``scan_out``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
   * - ``s_cur_*``, ``s_prv_*``
     - ``clk``
     - 4.0 ns
   * - ``m_flow_*``
     - ``clk``
     - 4.5 ns
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 10 ns
   * - ``rst_n``, ``axil_rst_n``
     - none
     - at most 10 ns to the first synchronizer stage

Every port is characterized with a ``sky130_fd_sc_hd__buf_2`` driver and a
15 fF load.

Resets
------

``rst_n`` and ``axil_rst_n`` are asynchronous inputs. Each is synchronized
in its own domain, so hold a reset for at least four cycles of its clock,
with the clock running. The two can be asserted and released independently.
Their effects are in the specification.

Power
-----

The supplies are ``VDD`` and ``VSS``, which also join the SRAMs' ``vccd1``
and ``vssd1`` pins. The block's grid ends in horizontal met5 straps, 1.6 um
wide at a 27.2 um pitch over the band, and straps over each macro row laid
exactly on the SRAMs' turned supply stripes. Every strap runs from the west
to the east die edge, and the LEF pins of ``VDD`` and ``VSS`` are those
straps.

Feed the straps from the chip's grid at both ends, on the west and the east
edge. The block's inputs and flow output leave on those edges too, but only
on met2 and met3 inside the band, so the met5 ends are free, and feeding at
both ends halves the longest path along a strap compared with one end.
Sign-off computes static IR drop from exactly those points
(``signoff/ofe.sources.toml``, written by ``make power-sources`` from the
final grid: 58 strap ends for ``VDD`` and 50 for ``VSS``). Inside the block
the drop must stay within 3% of the supply on each rail at the slow corner,
with 8 mW for each SRAM, and the chip's own drop up to the feed points adds
to it.
