fbrx4: first full pass
======================

The first full pass of fbrx4 ran make final LEVEL=fbrx4 from the placed database (8 threads, 12:38 to 14:58 UTC, 2 h 20 min) with the flow of release 1.1 unchanged: the clock distribution of flow/clock_tree.tcl, the local trees, the padding of flow/clock_targets.tcl, and the route stage with its fitted RC and 0.3 ns setup margin.

Clock tree
----------

The clock script finds the registers and places the taps between their 1st and 99th percentile, so the longer block gets a wider tap pitch and longer H-tree branches from the same spacing rules (repeaters at most 800 um apart on the trunk and 400 um on the H-tree).

.. list-table::
   :header-rows: 1

   * - figure (clock tree stage log)
     - fbrx4
     - fbrx 1.1
   * - taps
     - 8, from 553 to 3,474 um, 417 um apart
     - 8, from 559 to 3,144 um, 369 um apart
   * - trunk and H-tree repeaters, taps aside
     - 17
     - 11
   * - clock gates, and copies for registers in other slices
     - 167 and 61
     - 133 and 41
   * - cells in front of early branches
     - 708
     - 582
   * - branch arrivals after padding, estimate
     - 3.216 to 3.385 ns against a target of 3.336 ns
     - 
   * - hold buffers at the tree
     - 734
     - 585

Each first-level branch of the H-tree is 835 um long and takes three repeaters instead of two, and each second-level branch two instead of one, which adds two repeater stages to the insertion delay of every register.

Routing
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fbrx4
     - fbrx 1.1
   * - setup WNS at global route (flow estimate)
     - +0.460 ns (gen_lane[3].u_lane/product_ad[31])
     - +0.776 ns
   * - hold WNS at global route, fast
     - +0.075 ns
     - +0.072 ns
   * - overflow
     - 0 (Metal2 42.8%, Metal3 38.5%, Metal4 9.8%, Metal5 13.1% used)
     - 0
   * - global route wire length
     - 4,696,747 um
     - 3,778,675 um
   * - detailed route violations
     - 0 after the last pass
     - 0
   * - run time, tree, global route, detailed route
     - 10.6, 43.6 and 70.1 min
     - 8.9, 51.3 and 56.4 min

On the routed database (make stage-report LEVEL=fbrx4 REPORT_STAGE=6_final, flow extraction) setup has +0.843 ns of slack at the slow corner and hold +0.056 ns at the fast corner and +0.174 ns at the slow corner, and the layout holds 73,821 standard cells of 1,159,291 um2 without fill. The base layout therefore meets setup before its ECO, as the plan asks.

ECO
---

make eco LEVEL=fbrx4 ran the scripted ECO of fbrx on the routed database (39 min). On its extraction, made as sign-off makes it, the base layout already met setup and hold, so the ECO sized no cell and inserted no port or hold buffer. Its repair found five nets over the fanout limit and split them with eight buffers (seven sg13g2_buf_1 and one sg13g2_buf_8), and its routing pass added two antenna diodes. Timed on the ECO's result at the slow corner, the paths through the eight buffers keep 4.30 ns of slack or more: they carry the scan enable to clock gates (lanes 1 and 3, the register block, the ring node and the skid buffer) and two enables of the pilot estimator, so no weak buffer stands on a worst path.

.. code-block:: text

    before slow: setup WNS 0.454 ns, hold WNS 0.201 ns, hold TNS 0.000 ns
    before fast: setup WNS 2.870 ns, hold WNS 0.062 ns, hold TNS 0.000 ns
    cells on setup paths sized up: 0
    after slow: setup WNS 0.455 ns, hold WNS 0.201 ns, hold TNS 0.000 ns
    after fast: setup WNS 2.870 ns, hold WNS 0.062 ns, hold TNS 0.000 ns
    after: 0 ports without a buffer, 73831 standard cells
    cells added: 10

The worst setup endpoints on the extraction are the intake's arrival counts (u_intake/gen_stream[0].count[2], +0.45 ns), while the flow's extraction of the same database read +0.843 ns at lane 3's multiplier: the class of long intake nets that the flow's estimate reads low (runs, Global route against extraction).

Sign-off run
------------

signoff run signoff/fbrx4.toml -j 10 ran on the ECO result from 15:40 UTC, beside make checks, make clock-report and make views views-compare with LEVEL=fbrx4, on the working checkout of 97919a6. Every check that had ended when this record was written passed:

.. code-block:: text

    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        16 of 16 items passed, 38 s
    PASS  slack        42 of 42 items passed, 256 s
    PASS  corners      12 of 12 items passed, 257 s
    PASS  clocks       16 of 16 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 1027 s
    PASS  equiv        6 of 6 items passed, 1751 s
    PASS  power        4 of 4 items passed, 1796 s
    PASS  routing      6 of 6 items passed, 2024 s
    PASS  ir           2 of 2 items passed, 2150 s
    PASS  rtl          7 of 7 items passed, 2634 s
    PASS  lvs          13 of 13 items passed, 2684 s

Lock, design, placement, structure, grid, antenna, parasitics, electrical, crossings, coverage, constrained, exceptions, sdc, macros and mutants passed as well. drc, which ran the kit's extra rule sets too, had not ended after 95 minutes (the main deck reported 0 errors for its maximum rule set in 1,417 s), so the run has no verdict yet, and the goals, faults and record checks were not reached. The power table sums to 51.47 mW (7.72 mW of it in the SRAMs). The IR check found 0.90 mV worst on VDD and 0.82 mV on VSS with ideal straps.

.. list-table::
   :header-rows: 1

   * - own check (LEVEL=fbrx4, CHECKS_ECO_REQUIRED=1)
     - figure
     - limit
   * - scan_shift
     - 7,946 of 7,946 flip-flops
     - every flip-flop
   * - reset_xcheck
     - 0 unknown samples in 1,500 cycles
     - 0
   * - clock_skew
     - 0.438 ns
     - 0.6 ns
   * - sram_clock
     - 0.090 ns
     - 0.3 ns
   * - gating_share
     - 98.8%
     - 85%
   * - clock_power
     - 15.98 mW
     - 21 mW
   * - utilization
     - 52.94%
     - 53%

The clock report gives a mean insertion of 2.745 ns at the slow corner (2.513 to 2.950 ns) and 3,679 clock cells on clk with 855 hold buffers. The views check passed, and every port of the six timing models is within 0.010 ns of flat timing.

Not run in this pass: the release run, --record, and the CI run of the final commit (CI was emulated on a clean clone of 13d2dc6 with an empty HOME: make ci passed for both levels in 27 min 34 s, with the fbrx4 flow running on the same machine).
