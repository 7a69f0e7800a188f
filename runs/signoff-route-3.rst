Sign-off of route-3
===================

Route-3 is the layout that make signoff built from a clean checkout of commit 04d3848 (synthesis with state encodings kept, buffers at SRAM pins and scan ports, the core reset synchronizer at the middle of the core's registers, clock copies with their own names, hold margin 0.08 ns), with NUM_CORES = 8. The sign-off run itself was made from the same checkout at commit 812d833, whose changes since 04d3848 touch no input of a flow stage, so every stage was kept by its stamp. The command was make signoff SIGNOFF_RECORD=--record, which wrote runs/signoff.csv.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 46,891 logic cells, 748,288 um2 (52.84% of the core with the macros)
   * - clock tree
     - 883 hold buffers at the tree, 16 buffer copies for the fanout limit
   * - global route
     - setup +0.077 ns, hold +0.055 ns, no overflow, 216 more hold buffers, 21 min
   * - detailed route
     - 0 violations, 57 min on 8 threads

Verdict
-------

::

    SIGNOFF PASS fbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 1 h 35 min on 8 jobs, most of it in drc. record was not applicable because the run wrote runs/signoff.csv itself.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup +0.804 ns (func, slow) and +8.536 ns (shift); hold +0.019 ns at the fast corner, +0.036 ns typical, +0.073 ns slow
   * - clocks, electrical
     - clock pin slew 134 ps at typical; no pin over its Liberty limits; every port buffered
   * - power
     - 48.5 mW at the typical corner in the workload: 19.9 mW clock network, 14.0 mW sequential, 8.1 mW combinational, 6.5 mW SRAMs, 17 uW leakage
   * - ir
     - 1.50 mV (0.12%) on VDD, 1.00 mV (0.08%) on VSS, each fed over its 50 TopMetal1 straps
   * - drc, lvs
     - 0 violations, density not checked; LVS clean with the SRAMs as black boxes
   * - rtl
     - pass; 500 of 21,472 compare points rest on 20,000 random cycles, and u_ring.cross_req never changed in them
   * - mutants
     - 90% and 95%, the four known survivors

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - scan shift
     - 6,516 of 6,516 flip-flops on eight chains (913 to 923, and 91 on ring_clk)
     - every flip-flop
     - pass
   * - reset X
     - no control output unknown after reset
     - none
     - pass
   * - core skew
     - 0.664 ns (2.303 to 2.967 ns); ring_clk 0.091 ns
     - 0.6 ns
     - **miss**
   * - SRAM clock (DR5)
     - 0.031 ns worst lag (taps memory); read slack +1.046 ns worst
     - 0.3 ns
     - pass
   * - gating share
     - 98.6% (6,424 of 6,516)
     - 85%
     - pass
   * - utilization
     - 52.84% at the synthesized area, 4.000 : 1
     - 53% +- 1 point
     - pass

The core skew misses its 0.6 ns. On route-2 it was 0.590 ns; the synthesis without state recoding moved the registers enough to put the latest, gen_lane[0].u_lane/pair_low[15], 0.664 ns after the earliest, u_out/gen_even[1].value[21]. The tree builder balances the gated branches against the free ones only coarsely, and the next step is a tree with fixed insertion targets for the gated branches. The ECO stage has nothing to repair on this layout, so the signed-off database is the base flow's.
