First placement
===============

The first placements of the full RTL checked that the floorplan holds the design and that the pipeline meets 9.708 ns at the slow corner before the clock tree, with scan flip-flops, 5% derate and 0.3 ns uncertainty in. The target for this stage was a worst slack no worse than -0.49 ns, about 5% of the period.

The first run placed the four-lane RTL. While it ran, the lane count was set to three from the synthesis counts (Lane count from the first synthesis), and the second run placed the three-lane RTL in the outline derived from its synthesis (die 3900.96 x 975.24 um, 52.9% of the core at the synthesized area, 55.9% after placement).

.. list-table::
   :header-rows: 1

   * - figure
     - place-1 (4 lanes)
     - place-2 (3 lanes)
   * - setup worst slack, slow
     - +0.428 ns
     - +0.297 ns
   * - setup total negative slack
     - 0
     - 0
   * - hold worst slack, fast, before repair
     - -0.273 ns
     - -0.267 ns
   * - shift mode setup worst slack
     - +8.59 ns
     - +8.63 ns

Both runs meet the placement target with margin. The worst paths of place-2 are the lane multipliers (gen_lane[2].u_lane/operand_b_imag[5] to product_ad[31], +0.30 ns, product_bd[31] at +0.31 ns) and the pilot estimator's channel sample register (u_pilot/value, +0.46 ns), so the 16 x 16 multiply in one stage is the limit of the pipeline.

The read path of every SRAM (DR5), from A_CLK to its capture register with ideal clocks:

.. list-table::
   :header-rows: 1

   * - SRAM
     - slack (ns)
   * - gen_lane[0] bank
     - +1.146
   * - gen_lane[1] bank
     - +1.268
   * - gen_lane[2] bank
     - +1.150
   * - taps 512 x 32
     - +1.922
   * - coefficients 256 x 32
     - +2.756
   * - pilot memory 1024 x 32
     - +1.286

These leave 1.15 ns or more for the clock skew between each SRAM and its capture registers, against the 0.3 ns allowed. Hold at the fast corner is not repaired before the tree, so its figure only shows the size of the repair to come. The 36 crossing endpoints from clk to ring_clk and 50 from ring_clk to clk all have a max-delay bound, and signoff run --early passes lock, sdc, constrained and exceptions on the place-2 database.

Not checked at this stage: clock skew, the SRAM clock lag, routing and drop, which need the tree and the routed database.
