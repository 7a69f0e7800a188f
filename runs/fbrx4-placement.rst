fbrx4: first placement
======================

The first placement of fbrx4 (make place LEVEL=fbrx4, 8 threads) checked that the floorplan holds four lanes in the fixed outline, that the control region, a quarter narrower than in fbrx, is not crowded, and that the pipeline meets 9.708 ns at the slow corner before the clock tree, with scan flip-flops, 5% derate and 0.3 ns uncertainty in. The target for this stage is a worst slack no worse than about 5% of the period (-0.49 ns).

.. list-table::
   :header-rows: 1

   * - figure (make flow-report LEVEL=fbrx4)
     - fbrx4 place-1
     - fbrx place-3 (3 lanes)
   * - setup worst slack, func, slow
     - +0.685 ns
     - +0.679 ns
   * - setup total negative slack
     - 0
     - 0
   * - hold worst slack, fast, before repair
     - -0.270 ns
     - -0.275 ns
   * - shift mode setup worst slack
     - +8.623 ns
     - 
   * - standard cell area after placement
     - 1,003,573 um2 (55% of the core with the macros)
     - 865,598 um2

The worst paths are the CORDIC's x register in the pilot estimator (u_pilot/u_cordic/x[33], +0.69 ns) and the multiplier of lane 3 (gen_lane[3].u_lane/product_ad[31], +0.94 ns), the same classes as in fbrx. Every SRAM read path leaves more than 1.1 ns for the clock skew between the macro and its capture registers, against the 0.3 ns allowed:

.. list-table::
   :header-rows: 1

   * - SRAM
     - read path slack (ns)
   * - gen_lane[0] bank
     - +1.194
   * - gen_lane[1] bank
     - +1.183
   * - gen_lane[2] bank
     - +1.137
   * - gen_lane[3] bank
     - +1.190
   * - taps 512 x 32
     - +2.092
   * - coefficients 256 x 32
     - +3.399
   * - pilot memory 1024 x 32
     - +1.251

The 36 crossing endpoints from clk to ring_clk and 50 from ring_clk to clk have their max-delay bound, make check-floorplan LEVEL=fbrx4 passes (macros in place with their pins towards the logic, pins on their edges, eight scan chains of 1,122 to 1,123 flip-flops and one of 90), and make early LEVEL=fbrx4 passes lock, constrained, exceptions and sdc on the placed database (47,204 timed endpoints).

Placed density
--------------

The standard cell area placed in each 100 um column of the core, over the area that the macros and their 20 um keep-out leave free, was measured on the placed database with a short OpenROAD query that is not kept. The control region (x below 922 um) peaks at 0.48, against 0.50 in the same region of fbrx's place-3, and the lane array at 0.62, the placer's target density. The west 300 um of the control region and the east 400 um of the block, over lane 3's bank, hold almost no cells in both layouts, so the narrower control region is not crowded.

Not checked at this stage: clock skew, SRAM clock lag, routing and drop.
