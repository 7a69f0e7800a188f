Sign-off of route-5
===================

Route-4 (Clock distribution by trunk, H-tree and insertion targets) failed two items of the sign-off command: hold at the fast corner (-0.009 ns at two data pins of the pilot memory) and clock pin slew at the typical corner (188 ps at six register clock pins behind one padding buffer). The ECO that mended both left the trunk's net clknet_trunk open, so its result could not be signed off either. Route-5 removes the slew miss at its cause in the clock targets, makes the ECO safe for the clock tree's wires, and makes the ECO a stage of make signoff, whose result is the database that is signed off.

Changes
-------

- flow/clock_targets.tcl: a buffer in front of a group of ungated registers drives all of them over a leaf. A group of more than two registers now gets sg13g2_buf_4 and one of more than four sg13g2_buf_8; a clock gate keeps sg13g2_buf_2. Once a branch's step is measured, a cell goes in only where the branch stays early by at least a third of a step (or, for a single cell, where it is early by more than two thirds of one), so that a step that grows on the next cells overshoots less. The buffer pass may take 12 rounds instead of 8.
- flow/eco.tcl, flow/eco_extract.tcl, flow/eco_parasitics.tcl: the routed database is extracted in a session of its own; nets with a non-default rule that the ECO does not change lose the rule while the router runs; cells with slow edges on setup paths are sized up on the extraction (ECO stage, On route-4, and below).
- Makefile, flow/eco.mk, signoff/fbrx.toml: make signoff runs make eco after the layout and signs off its database and GDS (variant eco); the hand-off views and the own checks read the same database, and the routed picture is drawn from it.

Nothing before the clock tree stage changed, so route-5 kept synthesis, floorplan and placement of route-4 by their content stamps and was built from the clock tree stage with NUM_CORES = 8.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - route-4
     - route-5
   * - clock tree: core skew on placement estimates (scripts/clock_skew.tcl)
     - 0.486 ns
     - 0.447 ns
   * - clock tree: padding cells
     - 795
     - 804
   * - global route: setup, hold (flow's estimate), overflow
     - +0.199 ns, +0.004 ns, 0
     - +0.198 ns, +0.025 ns, 0
   * - global route, detailed route: time
     - 47 min, 54 min
     - 42 min, 56 min
   * - detailed route: violations
     - 0
     - 0

Tool lines of the clock targets (4_1_cts.log):

::

    clock targets: clk, sg13g2_buf_2, round 7, 153 branches from 4.079 ns (u_regs/u_gate_divide/u_cell) to 4.234 ns (gen_lane\[2\].u_lane/u_gate_pipe/u_cell) against 4.196 ns, 0 padded
    clock targets: 804 cells in front of early branches
    clock fanout: 0 buffer copies in all

ECO
---

The extraction of the routed database, made as the sign-off command makes it, showed a setup miss that the flow's own estimate (+0.198 ns at global route) had not: seven enables of the clock gates of u_intake/gen_fifo[1], -0.255 ns worst and -1.15 ns in all. All seven paths run through u_intake/_4467_, an sg13g2_a22oi_1 with eight loads and a 1.9 ns edge, and the sg13g2_inv_1 after it (1.2 ns). The library has no larger a22oi, so the ECO sized up the cells after it with edges over 0.3 ns. make eco (6_eco.log):

::

    before slow: setup WNS -0.255 ns, hold WNS 0.026 ns, hold TNS 0.000 ns
    before fast: setup WNS 2.812 ns, hold WNS -0.013 ns, hold TNS -0.016 ns
    before typ: setup WNS 2.145 ns, hold WNS 0.011 ns, hold TNS 0.000 ns
    setup round 1: 5 cells sized up, slow setup WNS 0.323 ns
    cells on setup paths sized up: 5
    port buffers: 0 inserted
    pins over their limits: 0 buffers inserted
    clock padding buffers before more than four registers: 0 sized up
    endpoints left by hold repair: 0 delay cells inserted
    nets whose non-default rule is set aside while routing: 479
    after slow: setup WNS 0.318 ns, hold WNS 0.047 ns, hold TNS 0.000 ns
    after fast: setup WNS 2.812 ns, hold WNS 0.032 ns, hold TNS 0.000 ns
    after typ: setup WNS 2.145 ns, hold WNS 0.049 ns, hold TNS 0.000 ns
    cells added: 19

Hold repair put six hold buffers at the fast-corner endpoints and repair_design three buffers on ten nets; 29 nets were rerouted. The stage took about 35 minutes with 8 threads, most of it in the router's pin access and its two passes (one for antennas).

Figures
-------

The figures of the ECO result come from signoff run --record --only with every check but bench, coverage, mutants, gatesim, equiv, rtl, drc and lvs (build/signoff/record5), which renewed runs/signoff.csv, and from make checks and make clock-report on the same database. Slack and clocks reported only that the two pending rows of route-4 had nothing left under them; the rows were removed. The whole run is in Release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (base)
     - route-5 (ECO result)
   * - setup slack, func, slow
     - +0.013 ns
     - +0.318 ns
   * - hold slack, fast, typical, slow
     - -0.009, +0.028, +0.030 ns
     - +0.032, +0.049, +0.047 ns
   * - clock pin slew, typical, worst
     - 188 ps
     - 145 ps
   * - core skew, slow (scripts/clock_skew.tcl)
     - 0.593 ns
     - 0.572 ns
   * - core skew, sign-off command's figure
     - 0.588 ns
     - 0.565 ns
   * - core skew, typical and fast
     - 0.356, 0.239 ns
     - 0.350, 0.228 ns
   * - skew among the lane registers, slow
     - 0.473 ns
     - 0.469 ns
   * - clk insertion at the slow corner, mean (earliest to latest)
     - 3.929 ns (3.657 to 4.250)
     - 3.979 ns (3.703 to 4.275)
   * - SRAM A_CLK lag behind its capture registers (DR5)
     - 0.019 ns
     - 0.020 ns
   * - port skew (sign-off)
     - 0.326 ns
     - 0.303 ns
   * - clock network cells on clk; hold buffers
     - 3,626; 1,023
     - 3,642; 1,076
   * - power, of it in the clock network
     - 52.4 mW, 23.7 mW
     - 53.2 mW, 24.5 mW
   * - static IR drop
     - 1.74 mV (0.14%)
     - 1.80 mV (0.15%)
   * - placed cells, cell area
     - 60,318; 1,010,523 um2
     - 60,386; 1,013,466 um2
   * - wire length
     - 2,845,740 um
     - 2,850,164 um

The worst clock pin edge (145 ps, 5 ps inside the limit) is at u_coef/result_ref[7], the only register of its leaf net that lies 800 um west of the sg13g2_buf_16 driving it and the other three; the tree builder clustered it there. The skew aim of 0.5 ns is still missed (0.572 ns): the earliest register is again in lane 2 (gen_lane[2].u_lane/round_real[18], 3.703 ns), whose branch comes out earlier after routing than on placement estimates (0.447 ns), and the latest is in u_intake/gen_fifo[1].

Own checks on the ECO result (make checks): scan shift 6,515 of 6,515 flip-flops, reset X clean, core skew 0.572 ns, SRAM clock lag 0.020 ns, gating share 98.6% (6,423 of 6,515 flip-flops), utilization 52.94%, all passing.

Drop with feeds at the chip's crossings
---------------------------------------

The sign-off command feeds each supply over the whole length of its 50 TopMetal1 straps. To see what the straps themselves add, power and ir were run once more on the ECO result (signoff run --only power,ir, build/signoff/ir-points) with a copy of signoff/fbrx.toml whose [power] section gives point feeds only where a chip TopMetal2 grid with stripes every 100 um, alternating VDD and VSS, would cross the straps: sources.VDD at each VDD strap centre (x = 69.16 + 75.6 k um) at y = 100, 300, 500, 700 and 900 um (250 points), and sources.VSS at each VSS strap centre (x = 31.36 + 75.6 k um) at y = 200, 400, 600 and 800 um (200 points), all on TopMetal1.

.. list-table::
   :header-rows: 1

   * - rail
     - straps fed along their length (release run)
     - point feeds at the crossings
   * - VDD
     - 1.80 mV (0.150%)
     - 2.02 mV (0.168%)
   * - VSS
     - 1.34 mV (0.111%)
     - 1.46 mV (0.122%)

The worst points are the same cells in both runs (u_coef/hold23914 and clk_delay_69123446, near the middle of the block), so the drop is set by the grid below TopMetal1, and the straps add about 0.2 mV at this crossing pitch.
