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
