Clock distribution by trunk, H-tree and insertion targets
=========================================================

Route-3 missed the core skew target: 0.664 ns on scripts/clock_skew.tcl against 0.6 ns. Its tree was the stock builder's, with level balancing, and flow/cts.tcl copied 16 buffers in place that the builder had left with 16 or 32 loads. Route-4 replaces it with a distribution designed from the floorplan, and it also carries the synthesis change that makes the rtl check prove every compare point.

Cause
-----

The clock report on route-3 (make clock-report) lists the arrival at every clock gate and at the registers below it. The gates were reached between 1.31 and 2.40 ns, because the builder puts the gated branches' own delays into the tree above them only coarsely. The registers of u_out/gen_even[1] then arrived at 2.303 ns, and those of gen_lane[0].u_lane/pair_low at 2.967 ns, although the two gates below them had trees of equal depth. The spread inside one gated branch was at most 0.25 ns (gen_lane[2].u_lane/clk_pipe, whose registers span 2 mm). Most of the skew was therefore between branches, not within them.

The two skew figures of route-3 count the same 6,425 flip-flops and find the same earliest and latest. scripts/clock_skew.tcl reads the flow's SPEF and applies the func mode's 5% late derate to every arrival, as the targets are stated with 5% OCV. With the derate set to 1.0 the script gives 0.632 ns, so 0.032 ns of the difference is the derate and 0.013 ns is the difference between the flow's extraction and the sign-off command's (0.619 ns). The script counts the registers that the specification means, and it stays as it is.

Change
------

flow/clock_tree.tcl (before the tree builder) and flow/clock_targets.tcl (after it) build the distribution described in the plan (Clocks and resets):

- a trunk of sg13g2_buf_16 at most 250 um apart from the clk port on the east edge to the middle of the registers, on their mean row;
- an H-tree of equal branches to eight taps spread evenly over the registers, with double width and spacing on Metal4 and Metal5;
- every clock gate at the centroid of its registers and on the tap of its slice, and the tree builder making only the local trees under taps and gates, with a buffer at every branching point so that no net drives more than eight loads;
- delay cells and buffers in front of each early clock gate, and in front of each early group of registers without one, until every branch is within 0.06 ns of the latest;
- registers beside an SRAM not delayed to the SRAM's internal clock path (-no_insertion_delay), so that A_CLK arrives with its capture registers and the SRAM branches no longer set the insertion delay of the whole tree.

The synthesis change is in flow/canonicalize.tcl. The case table of fbrx_ring that maps core addresses became a ROM in the frontend. memory_dff then took the register at its address (part of address_held) into a synchronous read port, and memory_map turned the port back into logic with a register of its own, which had no RTL name. That register was listed under [[retimed]], and 500 compare points of the rtl check rested on random cycles. Case tables are now mapped to logic before synthesis (memory_map -rom-only), the register stays address_held, and the [[retimed]] entry is removed.

Tool lines
----------

::

    clock tree: 133 clock gates moved to the centroid of their loads
    clock tree: 8 taps from 558.6 to 3144.1 um at y 544.8 um, 369.4 um apart
    clock tree: 23 trunk and H-tree buffers, 8 taps
    clock targets: clk, sg13g2_buf_2, round 6, 153 branches from 4.079 ns (...) to 4.217 ns (u_regs/u_gate_response/u_cell) against 4.196 ns, 0 padded
    clock targets: 795 cells in front of early branches
    clock fanout: 0 buffer copies in all

Route-4
-------

Route-4 was built with NUM_CORES = 8 from the flow of commit a3283b8. make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=14, run from a clean checkout of commit 861b5f7, whose changes since touch no input of a flow stage, kept every stage by its content stamp and ran the sign-off, which wrote runs/signoff.csv. Global placement is unchanged in method, so the tree is judged against route-3 at the same stages. The figures of the tree come from make clock-report on the routed database with the flow's SPEF, read at each corner with the 5% derates of the constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - clk insertion at the slow corner, mean (earliest to latest)
     - 2.740 ns (2.303 to 2.967)
     - 3.929 ns (3.657 to 4.250)
   * - clk insertion, typical and fast, mean
     - 1.808 and 1.280 ns
     - 2.535 and 1.766 ns
   * - core skew, slow, typical, fast
     - 0.664, 0.410, 0.282 ns
     - 0.593, 0.356, 0.239 ns
   * - skew among the lane registers, slow
     - 0.563 ns
     - 0.473 ns
   * - core skew on the sign-off command's figure
     - 0.619 ns
     - 0.588 ns
   * - ring_clk skew, slow
     - 0.091 ns
     - 0.135 ns
   * - clock network cells on clk
     - 2,349 (1,859 sg13g2_buf_16, 317 inverters, 133 clock gates)
     - 3,626 (2,404 sg13g2_buf_16, 741 padding cells, 291 inverters, 133 clock gates)
   * - buffer copies for the fanout limit
     - 16
     - 0
   * - hold buffers
     - 1,099
     - 1,023
   * - clock network power, of the total
     - 19.9 of 48.5 mW
     - 23.7 of 52.4 mW
   * - setup slack, func, slow
     - +0.804 ns
     - +0.013 ns
   * - hold slack, fast
     - +0.019 ns
     - -0.009 ns
   * - at global route: setup, hold, overflow
     - +0.077 ns, +0.055 ns, 0
     - +0.199 ns, +0.004 ns, 0
   * - detailed route
     - 57 min, 0 violations
     - 54 min, 0 violations

The tree was judged at the clock tree stage (core skew 0.486 ns on placement estimates) and at global route (0.489 ns) before detailed routing. After routing the lane 2 branches came out earlier than estimated, and the skew is 0.593 ns. The latest registers are the two of the core reset synchronizer (4.250 ns): their group was padded 0.05 ns past the latest branch on estimates, because a step measured on one buffer was larger for the next ones. The aim of 0.5 ns is therefore missed, although the target of 0.6 ns is met.

The insertion delay rose by 1.2 ns. The trunk and H-tree carry clk 1.9 mm from the east edge through 15 buffer stages to each tap, the buffer at every branching point adds a level to most local trees, and the padding brings every branch to the latest one. The padding and the new buffers add 1,277 cells to the clock network. Setup slack fell to +0.013 ns. The worst path now ends at the enable of a clock gate (u_intake/checking to gen_fifo[1].gen_entry[6].u_gate_entry): the gate's clock arrives 1.1 ns before that of the register that launches its enable, because the gate sits ahead of its own tree, and the longer tree below the common point costs more derate. With -no_insertion_delay the capture registers of an SRAM are also clocked with its A_CLK instead of later, which takes margin from the read paths.

Sign-off
--------

::

    SIGNOFF FAIL fbrx (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

Two checks failed. Hold at the fast corner misses by 0.009 ns at u_pilot/u_store/u_macro A_DIN[9] and A_DIN[5], two of 13,667 endpoints. Six register clock pins have 188 ps edges at the typical corner against 150 ps. All six hang on clk_delay_71323468, an sg13g2_buf_2 that the clock targets put in front of a group of ungated registers spread over a leaf (gen_lane[0].u_lane/frozen, u_seq/frozen, u_regs/release_count[1:2], u_regs/request_seen and u_regs/u_sync_request/meta). The rtl check passed with no [[retimed]] entry. 460 compare points stay undecided and rest on 20,000 random cycles: 448 multiplier product bits and 12 bits behind them (Verification, rtl check).

ECO
---

make eco now also sizes up to sg13g2_buf_8 every padding buffer that drives more than four register clock pins. On route-4 it sized up two (the one above, and one in front of five registers with 92 ps edges) and put six hold buffers at the pilot memory's data pins. Its own figures, from an extraction made as sign-off makes it:

::

    before slow: setup WNS 0.013 ns, hold WNS 0.030 ns, hold TNS 0.000 ns
    before fast: setup WNS 2.830 ns, hold WNS -0.009 ns, hold TNS -0.010 ns
    clock padding buffers before more than four registers: 2 sized up
    29 nets changed, 15 wires removed
    after slow: setup WNS 0.022 ns, hold WNS 0.026 ns, hold TNS 0.000 ns
    after fast: setup WNS 2.832 ns, hold WNS 0.026 ns, hold TNS 0.000 ns
    after electrical: 0 slew and 0 capacitance violations
    cells added: 18

A partial sign-off run on the ECO result (signoff run --only slack,clocks,electrical,antenna,routing,parasitics,corners,placement, with a copy of the configuration that names the ECO database) gave:

::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 60242 loaded nets have no or partial parasitics (unrouted or open?): clknet_trunk
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    FAIL  routing      4 of 6 items passed
            fail opens: 1 of 60246 signal nets open: clknet_trunk (clk_htree_a_1/A on Metal1 at 1603.010 549.785 um does not reach clk_trunk/X)
            fail rules/Min_Area/Metal5: 1 in violations.txt: clknet_trunk at 1843.200 548.940 um
    setup_slack_ns=0.022149 hold_slack_ns=0.025894

The ECO mends both misses, and clock pin slew passes on its result, but its incremental routing left clknet_trunk, the net from the trunk's last buffer to the two halves of the H-tree, open, with a Metal5 minimum-area fault beside it. That net carries a non-default rule, and the ECO neither changed its pins nor moved its cells, so it was not meant to be rerouted; the cause has not been analyzed. The ECO was run in a work folder of its own, beside the signed layout. drc, lvs and a whole sign-off run on an ECO result have not been made.

The run took 1 h 35 min on 14 jobs (drc 94 min, lvs 34 min, rtl 36 min). Power is 52.4 mW at the typical corner in the workload, 23.7 mW of it in the clock network; IR drop 1.74 mV (0.14%); 0 DRC violations, density not checked; LVS clean with the SRAMs as black boxes; cell area 1,010,523 um2 with 60,318 placed cells. The own checks on route-4: scan shift 6,515 of 6,515 flip-flops, reset X clean, core skew 0.593 ns, SRAM clock lag 0.019 ns, gating share 98.6%, utilization 52.94%, all passing. make signoff then wrote the clock report and the hand-off views of route-4: the view check passed, and the timing models of every corner and mode were within 0.010 ns of flat timing at every port (make views-compare). make signoff ended with a non-zero status, because the sign-off command failed.
