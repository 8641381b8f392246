Run 013: first detailed route and sign-off run
==============================================

The floorplan of run 011 (commit ``a0fc286``, netlist of ``5f64c7a``) went
through global route with its overflow left in place, detailed route on 8
threads, the ECO stage, fill and GDS, and then through a whole run of the
sign-off command. This is the first full pass, and it is dirty.

Detailed route
--------------

Global route left 6,821 tracks of overflow after its timing repair, and the
router stopped after 9 rounds, when the count no longer fell (20 minutes):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44421.
   Violations left: 17527 Short on met2, 5136 Short on met1, 4956 Short on met3,
   4571 Metal Spacing on met3, 4251 Metal Spacing on met1, 4158 Short on met4, ...

Almost every violation lies in the band between x = 600 and 1,800 um, the
area that global route could not fit (up to 8,486 in one 200 um square near
x = 1,000 um). The band east of x = 1,800 um and the channels are nearly
clean. Extraction refused the layout (``RCX-0577``, 16,345 faults), so the
ECO stage kept the routed database as it was, and the flow's own routed
timing has no figures. The final database has 1,517 nets that break antenna
rules. The routed netlist was proven equal to the RTL (64 s), and all 16
scan chains of it shift their patterns at their stitched lengths.

Sign-off
--------

``signoff run signoff/ofe.toml -j 8`` ran for 78 minutes up to the routing
check. The KLayout DRC deck had not finished after 86 minutes of its own on
the 337 MB GDS and was stopped, so drc and the checks after it (levels,
goals, faults, record) have no result from this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl
     - pass
     -
   * - parasitics, corners, power, exceptions, constrained, sdc
     - pass
     -
   * - structure
     - fail
     - lockup latch, OKAY responses and unread address and data bits not listed
   * - grid, macros
     - fail
     - every line-buffer SRAM's ``vssd1`` cut off: pdngen dropped the VSS
       strap of each row pair
   * - crossings
     - fail
     - a reset entry for shift mode, which the check never searches
   * - placement
     - fail
     - two buffers in the overlap of two capture fences
   * - antenna
     - fail
     - 1,209 nets
   * - electrical
     - fail
     - 595 slew misses at ss, worst 4.07 ns behind a detoured net of 1,353 fF;
       SRAM address pins against their 0.04 ns limit
   * - slack
     - fail
     - setup -1.78 ns at ss from ``u_out.adv`` to bank 11's ``din0``, 101 of
       54,186 endpoints, 15.18 ns in all; hold met everywhere, shift mode met
   * - clocks
     - fail
     - 21 flops at 155 ps of clock slew at tt against 150 ps
   * - ir
     - fail
     - VDD 4.06% (64.9 mV) at bank 3 with the feeds at the strap ends; VSS
       not in one piece
   * - lvs
     - fail
     - 1,369 shorts from the router's violations, VSS in 13 pieces
   * - routing
     - fail
     - 14 of 18 rule items, for example 8,716 shorts on met2

What followed
-------------

The grid, placement, structure, crossings, SRAM pin slew and clock slew
misses have fixes of their own (commits ``e27241d`` to ``408ad1c``), which run
015 carries. The shorts, antenna, slew and setup misses all come from the
overflowing band.
