Run 014: other placements and clock trees tried
===============================================

Three more changes were tried on the floorplan of run 011, each in its own
copy of the flow from the same netlist (commit ``5f64c7a``). None was
adopted.

Solver lane 0 in the west
-------------------------

The plan puts solver lane 0 in the west part of the band and lane 1 east of
the middle, with the data path between them. The placer puts both lanes at
the east end and the row windows, rotator and write queues west of the
middle, so the read words of about nine banks cross the band's west half.
Lane 0 and every cell that its registers drive (23,887 cells, 0.239 mm2)
were held between x = 50 and 606 um during global placement only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Lane 0 in the west
   * - Total overflow after global route
     - 6,821
     - 37,806
   * - Overflow met1 / met3
     - 1,719 / 4,354
     - 12,037 / 18,382
   * - Setup WNS at placement (ss)
     - +0.06 ns
     - -0.33 ns
   * - Band density west / middle / east
     - 69.5 / 69.5 / 69.4%
     - 68.2 / 70.9 / 70.8%

The lane's accumulator inputs, its flow output to the flow SRAM and the
output packer, and the west inputs to the decimator now crossed the band as
well, and the band's middle grew denser. Rejected, like the unit regions of
run 012.

Channels at 35% density
-----------------------

The channels hold about 9% of their area in run 011 while the band is at
69.5%. The soft blockages were given a maximum density of 35%, so that
placement could move some logic into them. Hard partial blockages failed
detailed placement, since the taps in the channels lie under them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Channels at 35%
   * - Channel density
     - 8.6 to 9.5%
     - 21.6 to 22.5%
   * - Band density
     - 69.4 to 69.5%
     - 66.5 to 66.6%
   * - Total overflow after global route
     - 6,821
     - 16,233
   * - Overflow met1 / met2 / met3 / met4
     - 1,719 / 389 / 4,354 / 359
     - 4,072 / 1,676 / 9,355 / 1,130

The cells in the channels brought back the vertical overflow at the mouths,
and the band stayed over 65%. Rejected.

A trunk to region roots for ``clk``
-----------------------------------

On the tree of run 010 the floor of ``clk`` is set by one gated clock, that
of the line-buffer pool (``u_linebuf.u_clock_gate``), whose 2,229 flops lie
over the whole die: the clock reaches the gate at 1.433 ns, the gate adds
0.425 ns and its tree 2.49 to 2.61 ns over 12 stages. Every other branch is
padded to match it. The port's ``buf_2`` driving cell costs 0.33 ns, and at
ss a ``clkinv_16`` stage on about 1,000 um of wire costs 0.25 to 0.32 ns.

Each of the 13 clock gates and the ungated flops got one root buffer per
region of a 4 by 2 grid (62 roots), fed by a ``clkinv_16`` trunk and balanced
by delay cells, and the tree builder built below the roots only.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Run 010
     - Trunk to region roots
   * - ``clk`` at ss, min / max
     - 4.343 / 4.728 ns
     - 4.274 / 4.664 ns
   * - ``clk`` skew, ss / tt / ff
     - 0.384 / 0.256 / 0.199 ns
     - 0.390 / 0.317 / 0.328 ns
   * - Setup WNS / TNS at ss
     - -0.163 / -1.66 ns
     - -0.157 / -0.49 ns
   * - Hold WNS at ss
     - +0.530 ns
     - +0.415 ns

The trunk reaches the roots at 2.9 to 3.1 ns, and the builder's trees below
a root take another 1.35 to 1.7 ns even for 68 sinks. Inverters as roots
gained 0.3 ns (3.92 to 4.38 ns) but left 0.26 ns between roots of one gate
after balancing and took setup to -0.49 ns. Cloning the clock gates gave a
later floor (4.27 to 4.87 ns). The gain of 0.07 ns did not pay for 143 fixed
trunk cells, so the tree of run 010 stays, and the window stays open.
