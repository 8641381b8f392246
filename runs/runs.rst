Runs
====

Every run of the flow that decided something, newest last. Slack is at
ss_100C_1v60 with 5% derates and 0.3 ns of setup uncertainty, with
placement parasitics and ideal clocks unless the row says otherwise. Overflow
is that of global route, and the DRC column counts the router's violations.
Runs 013 and 015 have sign-off's own figures, from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Die
   * - 001
     - ``e5c8abb``
     - synthesis
     - +0.18 ns (estimate)
     -
     -
     -
     -
     - 132,153
     - 6.92 mm2
   * - 002
     - ``33e3d2f``
     - detailed placement
     - -1.33 ns
     - -141.53 ns
     - +0.68 ns
     -
     -
     - 132,153
     - 6.92 mm2
   * - 003
     - ``1074294``
     - detailed placement
     - -1.43 ns
     - -258.28 ns
     - +0.67 ns
     -
     -
     - 115,217
     - 6.49 mm2
   * - 004
     - ``02d6074``
     - detailed placement
     - -2.03 ns
     - -237.96 ns
     - +0.60 ns
     -
     -
     - 115,217
     - 6.49 mm2
   * - 005
     - ``a97eee0``
     - detailed placement, repaired
     - -0.71 ns
     - -77.23 ns
     - +0.60 ns
     -
     -
     - 115,217
     - 6.49 mm2
   * - 006
     - ``99e31af``
     - detailed placement, repaired
     - -0.14 ns
     - -0.55 ns
     - +0.64 ns
     -
     -
     - 121,567
     - 6.68 mm2
   * - 007
     - ``402f4ce``
     - global route, failed
     - +0.16 ns (after the tree)
     -
     - +0.49 ns (ss), +0.14 ns (ff)
     - 30,294
     -
     - 121,567
     - 6.68 mm2
   * - 008
     - ``40ea89d``
     - global route, failed
     -
     -
     -
     - 14,578
     -
     - 122,854
     - not recorded
   * - 009
     - ``b452434``
     - detailed placement, repaired
     - +0.03 ns
     - 0
     - +0.66 ns
     -
     -
     - 125,642
     - 6.77 mm2
   * - 010
     - ``802318b``
     - clock tree
     - -0.16 ns (after the tree)
     - -1.66 ns
     - +0.53 ns (ss), +0.11 ns (ff)
     -
     -
     - 125,642
     - 6.77 mm2
   * - 011
     - ``5f64c7a``
     - global route, overflow left
     - -0.46 ns (after the tree)
     - -18.98 ns
     - +0.50 ns (ss), +0.09 ns (ff)
     - 6,821
     -
     - 125,642
     - 6.77 mm2
   * - 012
     - ``5f64c7a``
     - global route, rejected
     - -0.41 ns (placement)
     -
     -
     - 73,075
     -
     - 125,642
     - 6.77 mm2
   * - 013
     - ``a0fc286``
     - GDS and sign-off run, dirty
     - -1.78 ns (sign-off, extracted)
     - -15.18 ns
     - met (sign-off)
     - 6,821
     - 44,421
     - 125,642
     - 6.77 mm2
   * - 014
     - ``5f64c7a``
     - global route and clock tree, rejected
     - -0.33 ns (placement)
     -
     -
     - 37,806 and 16,233
     -
     - 125,642
     - 6.77 mm2
   * - 015
     - ``c118088``
     - GDS and sign-off run, dirty
     - -0.90 ns (sign-off, extracted)
     - -3.78 ns
     - met (sign-off)
     - 10,358
     - 36,561
     - 125,642
     - 6.77 mm2
   * - 016
     - ``fce9b8f``
     - global placement, cut budget; eight placements rejected
     - -0.19 ns
     - -0.50 ns
     - +0.70 ns
     -
     -
     - 125,642
     - 6.77 mm2
   * - 017
     - ``a23c22d``
     - GDS, dirty
     - -1.28 ns (global route)
     - -46.10 ns
     - +0.03 ns (global route, ff)
     - 12,646
     - 41,053
     - 125,642
     - 6.77 mm2
   * - 018
     - on ``6550ac8``
     - revision B, GDS, dirty
     - -2.53 ns (global route)
     - -71.78 ns
     - +0.07 ns (ff, global route)
     - 23,875
     - 167,081
     - 125,642
     - 6.56 mm2
   * - 018
     - on ``6550ac8``
     - revision B, flow SRAM lifted, logic kept, global route
     - -1.48 ns (global route)
     - -217.13 ns
     - +0.03 ns (ff, global route)
     - 19,104
     -
     - 125,642
     - 6.56 mm2
   * - 019
     - ``f36f2db``
     - GDS, whole sign-off, release 1.0 (SIGNOFF OPEN)
     - -0.76 ns (sign-off)
     - -31.12 ns
     - +0.118 ns (sign-off)
     - 12,646
     - 41,053
     - 125,642
     - 6.77 mm2
   * - 019
     - ``f36f2db``
     - revision B, GDS, whole sign-off, release 1.0 (SIGNOFF FAIL)
     - -1.74 ns (sign-off)
     - -96.31 ns
     - +0.096 ns (sign-off)
     - 14,876
     - 84,587
     - 125,642
     - 6.56 mm2
   * - 020
     - on ``41f1159``
     - global placement, units in regions (two placements, worse)
     - -0.46 and -0.01 ns
     -
     -
     -
     -
     - 125,642
     - 6.77 mm2
   * - 021
     - ``2a2b038``
     - detailed route, rebuilt as run 019; four more placements (worse)
     - -0.19 ns (placement)
     - -0.50 ns
     - +0.70 ns (placement)
     - 12,646
     - 41,053
     - 125,642
     - 6.77 mm2
   * - 022
     - on ``d195a2f``
     - global route, trial RTL of two half-rate pipelines (own outline; A's
       outline)
     - -0.44 and -0.34 ns (global route)
     - -0.94 and -10.18 ns
     - +0.23 and +0.53 ns (global route)
     - 987 and 3,913
     -
     - 136,358
     - 7.15 and 6.77 mm2
   * - 023
     - on ``ba5de7d``
     - global route, trial RTL with each frame in one half of the ring
     - -0.58 ns (global route)
     - -15.25 ns
     - +0.52 ns (global route)
     - 3,249
     -
     - 122,628
     - 6.74 mm2
   * - 023
     - on ``ba5de7d``
     - detailed route of the same trial, route stage
     -
     -
     -
     - 3,249
     - 30
     - 122,628
     - 6.74 mm2
   * - 024
     - ``3cbd901``
     - detailed route with the flow SRAM 40 um above the south row, stopped after four iterations
     - -1.42 ns (global route)
     - -17.79 ns
     - +0.48 ns (global route)
     - 2,300
     - 30,917
     - 122,838
     - 6.76 mm2
   * - 024
     - ``9040f1b``
     - detailed route with the flow SRAM centred in the band
     - -0.53 ns (extracted)
     - -52.87 ns
     - +0.13 ns (extracted, ff)
     - 2,855
     - 0
     - 122,838
     - 6.76 mm2
   * - 024
     - ``56da2ba``
     - ECO, two rounds, then GDS
     - -0.055 ns (extracted)
     - -0.20 ns
     - +0.14 ns (extracted, ff)
     - 2,855
     - 0
     - 122,838
     - 6.76 mm2
   * - 024
     - ``56da2ba``
     - revision B from A's new stitched netlist, ECO and GDS
     - -1.07 ns (extracted)
     - -195.71 ns
     - +0.10 ns (extracted, ff)
     - 4,225
     - 0
     - A's stitched netlist
     - 6.55 mm2
   * - 025
     - ``472a570``
     - ECO in two rounds with slew repair, stopped in the second round's antenna rounds
     - -0.39 ns (extracted, route stage)
     - -11.05 ns
     - +0.08 ns (extracted, ff)
     - 3,062
     - 5 (second round)
     - 122,304
     - 6.75 mm2
   * - 025
     - ``4033162``
     - ECO in one round with slew repair, GDS, sign-off
     - -0.456 ns (sign-off)
     - -4.085 ns
     - met (sign-off)
     - 3,062
     - 0
     - 122,304
     - 6.75 mm2
   * - 025
     - ``4033162``
     - revision B from A's new stitched netlist, ECO in one round, GDS
     - -1.55 ns (extracted)
     - -42.52 ns
     - +0.13 ns (extracted, ff)
     - 4,173
     - 0
     - A's stitched netlist
     - 6.55 mm2
   * - 026
     - ``1537afb``
     - register fields on their resets, clock window from the pin, GDS,
       sign-off (again at ``3f152b8`` on the renewed record)
     - -1.880 ns (sign-off)
     - -6.519 ns
     - +0.135 ns (sign-off)
     - 2,577
     - 0
     - 122,796
     - 6.75 mm2
   * - 026
     - ``1537afb``
     - revision B from A's new stitched netlist, GDS, sign-off (again at
       ``3f152b8`` on the renewed record)
     - -1.058 ns (sign-off)
     - -79.53 ns
     - +0.073 ns (sign-off)
     - 9,888
     - 0
     - A's stitched netlist
     - 6.55 mm2
   * - 027
     - ``bd04ed4``
     - ECO stage in routed rounds on run 026's routed database, GDS,
       sign-off at ``841aeb7`` (again at ``ee77690`` on the renewed record)
     - -0.138 ns (sign-off)
     - -0.200 ns
     - +0.064 ns (sign-off)
     - 2,577
     - 0
     - 122,796
     - 6.75 mm2
   * - 027
     - ``bd04ed4``
     - revision B's ECO stage in routed rounds on run 026's routed
       database, GDS, sign-off at ``841aeb7``
     - -0.940 ns (sign-off)
     - -76.56 ns
     - +0.072 ns (sign-off)
     - 9,888
     - 0
     - A's stitched netlist
     - 6.55 mm2
