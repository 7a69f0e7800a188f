First clock tree and route
==========================

Run route-1 took the Booth netlist (47,249 logic cells, 754,177 um2 at synthesis) from a new placement through the clock tree and routing to GDS, with the outline recomputed for the smaller area (die 3,794.88 x 948.78 um, 53.01% at the synthesized area). It was the first time the clock tree, hold repair and routing met this floorplan.

Clock tree
----------

clk enters at the east edge, about 2 mm from the middle of the sinks, and the tree builder balanced the gated branches against the free ones by adding up to 13 delay buffers to the free registers. Trials with buffer distances of 100 to 350 um gave 0.50 to 0.69 ns of core skew on placement parasitics and 3.1 to 4.1 ns of latency. A distance of 250 um with balanced levels gave the least skew, but it left 17 clock buffers driving 16 or 32 loads, above the Liberty fanout limit of 8:

::

    clock drivers over 8 loads: 17, largest 32

flow/cts.tcl now splits every clock buffer with more than eight loads into copies of at most eight, then reads the SDC again with the tree built, repairs timing and legalizes. After that the report reads:

::

    clock drivers over 8 loads: 0, largest 0
    clk: 6440 flip-flops, arrival 3.095 ns ... to 3.574 ns ..., skew 0.479 ns
    CHECK sram_clock 0.125 0.3 PASS

The flow's view of the SDC had an input delay on clk for scan_en and test_mode, so the SCE pins of the ring-domain clock gates were timed against clk, with which ring_clk has no common period, and showed a false -9 ns. That view now bounds both test controls by a 9.708 ns max delay from the port, and keeps a minimum input delay on the reset inputs so that hold repair covers reset removal in the shift mode (-0.08 ns at the tree before the change, +0.28 ns after). The sign-off modes never read that branch.

Routing
-------

Global routing, with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, had no overflow (Metal2 41.5%, Metal3 39.6%, Metal4 8.5%, Metal5 13.8%) and +0.301 ns of setup slack, so detailed routing was started. It went from 13,797 violations to 0 in five passes, in 55 minutes on 8 threads. Antenna repair put 34 diodes after global routing and 8 more after detailed routing, and no violation remains.

.. list-table::
   :header-rows: 1

   * - figure
     - at the tree
     - at global route
     - final, extracted
   * - setup worst slack, slow
     - +0.529 ns
     - +0.301 ns
     - +0.924 ns
   * - hold worst slack, fast
     - +0.046 ns
     - +0.023 ns
     - -0.008 ns
   * - core skew
     - 0.479 ns
     -
     - 0.636 ns
   * - worst SRAM A_CLK lag
     - 0.125 ns
     -
     - 0.129 ns
   * - cells without fill
     - 58,199
     - 58,327
     - 58,335

The final setup path is a bank read into gen_lane[0].u_lane/capture[49] (+0.902 ns), while at the tree and at global route it was the Booth multiplier of lane 2 (operand_b_imag to product_bd). The tree added 656 hold buffers.

What failed
-----------

- Core skew is 0.636 ns on extracted parasitics against the limit of 0.6 ns. The latest register is u_core_reset/stable and the earliest u_coef/twiddles_capture[23].
- One fast-corner hold endpoint, the scan input of u_intake/gen_fifo[1].gen_entry[6].value[6], misses by 8 ps.
- Four slew misses on the coefficient memory's A_DIN (up to 0.69 ns against 0.60 ns) and 19 capacitance misses on the A_DOUT pins of four SRAMs (up to 0.09 pF against 0.06 pF). Repair at global route had cleared them on estimated parasitics, and extraction brought them back.

These are left for a scripted ECO on the routed database. The flow's own IR analysis reads 36.4 mV (3.0%) on each rail with its default feed points, which is an estimate. Not run on this layout: signoff's extraction and timing, gate-level simulation, equivalence, power, DRC and LVS.
