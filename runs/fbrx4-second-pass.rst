fbrx4: second pass, with the release 1.3 mend
=============================================

fbrx4 is now built from release 1.3's sources, so its layout of the first pass (fbrx4: first full pass) no longer matches its RTL. make eco LEVEL=fbrx4 ran the same flow again from synthesis (8 threads, 00:31 to 04:13 UTC, beside the fbrx13 run, its sign-off and CI), and make signoff4 SIGNOFF_RECORD=--record SIGNOFF_JOBS=8 followed on the checkout of 0412451. The outline and every setting are those of the first pass.

Flow
----

Synthesis gave 63,254 cells, 58,470 logic cells and 927,710 um2, so the fixed outline (sized for 926,433 um2) starts at 52.97%. The clock distribution placed 8 taps from 558.9 to 3,470.2 um, 415.9 um apart, with 17 trunk and H-tree buffers, 46 clock gate copies and 32 buffer copies at the fanout limit, and 712 hold buffers after the tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (slow corner setup, fast corner hold)
     - setup (ns)
     - hold (ns)
     - other
   * - global route, after the route stage's repair
     - +0.571
     - +0.080
     - 0 overflow, 4,703,040 um
   * - detailed route
     -
     -
     - 0 violations, 44 min
   * - routed base, flow extraction
     - +0.848
     - +0.057
     - 73,806 cells, 1,158,300 um2
   * - ECO, its own extraction before
     - +0.493
     - +0.056
     -
   * - ECO, its own extraction after
     - +0.121
     - +0.056
     - 4 fanout buffers on 3 nets

Global route took about 1 h 50 min, 75 minutes of it in the hold repair of the first repair_timing, which legalized the placement after each ten buffers on this loaded machine. The first pass needed 44 minutes for the whole stage.

The ECO found three nets over the library's fanout limit of 8 and split them with four sg13g2_buf_1. One of them, u_intake/fanout30281, drives half the loads of u_intake/write_stream[1], which starts the worst setup paths of the block (to u_intake/gen_stream[*].position[5]). The ECO sizes cells on setup paths before it splits nets, so the new buffer stays at the smallest size, and the worst slack falls from +0.493 to +0.121 ns. It is met, but the ECO gave away 0.37 ns that sizing the new buffers afterwards would keep. The first pass's ECO put its fanout buffers on paths with 4.3 ns of slack and lost nothing.

Sign-off
--------

make signoff4 ran the sign-off command, the own checks with the clock report and the views side by side. The kit's extra DRC rule sets were left out (decks.extra_rules = false), as a release of this size leaves them out.

::

    PASS  drc          3 of 3 items passed, 2333 s
    PASS  rtl          7 of 7 items passed, 2345 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fbrx4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run went from 04:13 to 04:53 UTC. The rtl check rests 575 of 26,203 compare points on 20,000 random cycles, the multiplier products as at three lanes. As for fbrx13, the whole make exited 2 only because the part with the own checks ended its shell before it wrote its status (mended since); all seven own checks and the clock report passed in its log, and make checks clock-report LEVEL=fbrx4 CHECKS_ECO_REQUIRED=1 was run again on the same database, and all seven checks and the clock report passed with exit status 0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - second pass (this run)
     - first pass
   * - setup, func, slow / typical / fast
     - +0.121 / +2.616 / +3.181 ns
     - +0.456 / +2.191 / +2.869 ns
   * - setup, shift, slow
     - +8.564 ns
     - +8.614 ns
   * - hold, fast / typical / slow
     - +0.056 / +0.111 / +0.201 ns
     - +0.062 / +0.119 / +0.201 ns
   * - power, typical corner, workload
     - 50.24 mW (SRAMs 7.72 mW), 1.57 mW per stream
     - 51.47 mW
   * - static IR drop, VDD / VSS
     - 1.15 / 0.95 mV
     - 0.90 / 0.82 mV
   * - core skew, own script, slow
     - 0.440 ns
     - 0.438 ns
   * - mean clk insertion, slow (earliest to latest)
     - 2.725 ns (2.438 to 2.878)
     - 2.745 ns (2.513 to 2.950)
   * - SRAM clock lag, gating share, clock power
     - 0.107 ns, 98.8%, 14.81 mW
     - 0.090 ns, 98.8%, 15.98 mW
   * - scan, reset X, utilization
     - 7,955 of 7,955, clean, 52.97%
     - 7,946 of 7,946, clean, 52.94%
   * - hold buffers
     - 884
     - 855
   * - views
     - checked, every port of the six models within 0.010 ns
     - same

Not run: the kit's extra DRC rules, the density rules, and a release run on a clean checkout.
