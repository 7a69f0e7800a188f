Release 1.1: clock power recovery
=================================

Release 1.0 spent 24.5 of its 53.2 mW in the clock network. Its tree builder used sg13g2_buf_16 at every level, down to leaf buffers with eight register clock pins, the trunk and H-tree reached each tap through 15 stages at 250 um, and padding brought every branch up to the latest one. Release 1.1 changes only the flow. The RTL is frozen and release 1.0 stays buildable from commit 00a34c1.

Changes
-------

- flow/clock_tree.tcl: trunk repeaters at most 800 um apart and H-tree repeaters at most 400 um apart, derived from the Metal4 and Metal5 RC at the slow corner (Specification, Clocks and resets). A clock gate whose registers lie in several tap slices gets a copy in each slice with eight or more of them, placed at their centroid (41 copies).
- flow/config.mk: the local trees use sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8, with sg13g2_buf_8 at the root and sg13g2_buf_4 as the cluster buffer, and sinks are clustered by at most eight and 50 um. No buffer is put at every branching point.
- flow/clock_targets.tcl: a padding cell goes in only where a branch is early by more than its measured step.
- flow/rc.tcl and flow/route_ready.tcl: from the route stage on, layer RC fitted to the sign-off extraction, edges held to 0.75 ns and setup repaired to a 0.3 ns margin before the antenna repair (Global route against extraction).
- scripts/clock_activity.tcl: a clock gate copy takes its original's measured duty in the clock power check and the clock report.
- signoff/fbrx.toml: power_mw at most 45 mW as a goal.

Runs
----

The 1.1 layout was built by make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14 on a clean checkout of a44e90b with an empty build folder. Every flow stage ran (synthesis 11:40 to the views at 13:50 on the machine's clock). The sign-off command refused to start, because --record and --release cannot be given together, and the clock power check and the clock report stopped on the first gate copy. With the copy handled (5a4a2b3), make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=12 in the same checkout kept every stage by its content stamps and ran the sign-off command, the own checks, the clock report and the views:

::

    PASS  drc          3 of 3 items passed, 5722 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... cell_area_um2=9.4117e+05 wire_length_um=2.7873e+06 power_mw=41.174 period_ns=9.708 setup_slack_ns=0.74956 hold_slack_ns=0.055572 ...
    SIGNOFF PASS fbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    CHECK scan_shift 6515 6515 PASS eco/6_final.v
    CHECK reset_xcheck 0 0 PASS rtl
    CHECK clock_skew 0.397 0.6 PASS eco/6_final
    CHECK sram_clock 0.032 0.3 PASS eco/6_final
    CHECK gating_share 98.6 85.0 PASS eco/6_final
    CHECK clock_power 12.51 16.0 PASS eco/6_final
    CHECK utilization 52.94 53.0 PASS base/2_1_floorplan
    views check: passed
    views compare: every corner and mode, every port within 0.010 ns

That run renewed runs/signoff.csv. The before column was measured on this machine too: a clean checkout of 00a34c1 built the layout and the ECO with make eco (every figure of its clock report equal to Release 1.0), and the clock report of this commit was run on its ECO result.

A second clean checkout, of 5a4a2b3 with an empty build folder, was started with make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14 and stopped in detailed routing. The release run was then made on a clean checkout of 54bc9a4 (5a4a2b3 with the records and a comment of flow/route_ready.tcl) with an empty build folder, on a machine whose cache held nothing: make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14. Every stage was rebuilt (synthesis at 17:35, the ECO's result at 20:12, the views at 21:28 on the machine's clock, 3 h 53 min in all, of which the sign-off command took about 45 min), and the global route, ECO and clock report figures equal those of the --record run above:

::

    PASS  lvs          13 of 13 items passed, 2503 s
    PASS  drc          3 of 3 items passed, 2608 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 2621 s
            note: not a full proof: 460 of 21475 compare points rest on 20000 random cycles (gen_lane[0].u_lane.product_ac[10], ...)
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=50936 ... cell_area_um2=9.4117e+05 wire_length_um=2.7873e+06 power_mw=41.174 period_ns=9.708 setup_slack_ns=0.74956 hold_slack_ns=0.055572 ...
    SIGNOFF PASS fbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    CHECK scan_shift 6515 6515 PASS eco/6_final.v
    CHECK reset_xcheck 0 0 PASS rtl
    CHECK clock_skew 0.397 0.6 PASS eco/6_final
    CHECK sram_clock 0.032 0.3 PASS eco/6_final
    CHECK gating_share 98.6 85.0 PASS eco/6_final
    CHECK clock_power 12.51 16.0 PASS eco/6_final
    CHECK utilization 52.94 53.0 PASS base/2_1_floorplan
    views check: passed
    views compare: slow_func: every port within 0.010 ns
    ...
    views compare: fast_shift: every port within 0.010 ns

The record check compared the run's figures with runs/signoff.csv and passed, so the layout repeats the recorded one.

Before and after
----------------

Power is the sign-off command's figure at the typical corner in the workload, with the same activity for both layouts. Clock figures are from make clock-report with the extraction of the ECO result and the 5% late derate.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (00a34c1)
     - 1.1
   * - power in all
     - 53.17 mW
     - 41.17 mW
   * - clock network
     - 24.50 mW
     - 12.48 mW (own check 12.51 mW)
   * - registers
     - 14.00 mW
     - 13.93 mW
   * - combinational
     - 8.15 mW
     - 8.26 mW
   * - SRAM macros
     - 6.51 mW
     - 6.51 mW
   * - leakage
     - 0.018 mW
     - 0.016 mW
   * - clock cells on clk: sg13g2_buf_16, buf_8, buf_4, buf_2 (buf_1)
     - 2,404, 146, 48, 370 (10)
     - 19, 1,711, 73, 336
   * - clock cells on clk: delay cells, inverters, gates; total
     - 240, 291, 133; 3,642
     - 162, 471, 174; 2,946
   * - padding cells at the clock tree stage
     - 804
     - 582
   * - hold buffers
     - 1,076
     - 691
   * - clk insertion, mean, slow, typical, fast
     - 3.979, 2.568, 1.786 ns
     - 2.654, 1.732, 1.199 ns
   * - core skew, slow, typical, fast
     - 0.572, 0.350, 0.228 ns
     - 0.397, 0.242, 0.166 ns
   * - lane skew, slow
     - 0.469 ns
     - 0.254 ns
   * - clock pin slew, typical, worst (sign-off)
     - 145 ps
     - 137.7 ps
   * - setup, func: slow, typical, fast
     - +0.318, +2.145, +2.812 ns
     - +0.750, +2.726, +3.221 ns
   * - hold, func: fast, typical, slow
     - +0.032, +0.049, +0.047 ns
     - +0.056, +0.105, +0.194 ns
   * - setup, shift, slow
     - +8.648 ns
     - +8.557 ns
   * - global route: setup, hold (flow's estimate)
     - +0.198, +0.025 ns
     - +0.776, +0.072 ns
   * - base layout before the ECO: setup slow, hold fast
     - -0.255, -0.013 ns
     - +0.825, +0.055 ns
   * - cell area, wire length
     - 1,013,466 um2, 2,850,164 um
     - 941,170 um2, 2,787,300 um

The base layout now meets setup and hold without the ECO. The ECO stage still runs, and on 1.1 it inserted two fanout buffers and rerouted the nets whose non-default rule it sets aside. One of the buffers (fanout24335, an sg13g2_buf_1 after u_intake/write_stream[2]) costs 0.60 ns on the worst paths, which is why setup falls from +0.825 to +0.750 ns across the ECO.

Aims
----

Clock network power (13 mW aim, 12.5 mW), mean insertion at the slow corner (3.0 ns aim, 2.654 ns), core skew (0.5 ns aim, 0.397 ns) and the hold buffer count (691 against 1,076) meet their aims. Clock pin slew misses the 135 ps aim at 137.7 ps, inside the 150 ps limit. The worst pins were traced on the ECO result of the release run with its extraction at the typical corner (a one-off openroad session, not committed):

::

    137.7 ps gen_lane[0].u_lane/frozen$_DFF_PN0_/CLK driver clk_delay_48723242/X (sg13g2_buf_2) fanout 3 distance 255 um
    137.6 ps u_regs/u_sync_request/meta$_DFF_PN0_/CLK driver clk_delay_48723242/X (sg13g2_buf_2) fanout 3 distance 244 um
    130.7 ps gen_lane[2].u_lane/rounded_y_index[2]$_DFF_PN0_/CLK driver clkbuf_3_2__f_gen_lane[2].u_lane/clk_rounded/X (sg13g2_buf_8) fanout 6 distance 669 um
    129.5 ps gen_lane[2].u_lane/round_y_index[4]$_DFF_PN0_/CLK driver clkbuf_4_4__f_gen_lane[2].u_lane/clk_round/X (sg13g2_buf_8) fanout 5 distance 643 um

The two worst pins hang on one padding cell of the clock tree stage, an sg13g2_buf_2 that pads a group of ungated registers far apart from each other, so one small buffer drives about 250 um of wire. The next ones are lane 2 registers behind the gates clk_rounded and clk_round, whose trees end in an sg13g2_buf_8 of the tree builder's upper levels (clkbuf_3_2__f and clkbuf_4_4__f) driving five or six registers 400 to 680 um away. Why the tree builder left these registers without a cluster buffer near them was not traced. Sizing the padding cell of a spread group up, or padding each register cluster separately, would address the first; neither was tried in this release.

Abstract
--------

The PIN sections of the two abstracts (make views on each layout) were compared pin by pin:

::

    awk '/^  PIN /{p=1} /^  OBS/{p=0} p' fbrx.lef

Outside the antenna statements the sections are identical: 155 signal pins and VDD and VSS, every RECT and layer, and both supplies' 50 TopMetal1 straps each. The lines above the first PIN (size, class, origin) are identical too. The antenna figures differ on 90 pins, because the routes near the ports changed. scan_en no longer carries an ANTENNADIFFAREA, and the largest output diffusion area rose from 1.4136 to 2.8272 um2. The chip's antenna check must therefore be run again with the 1.1 abstract. An excerpt of the difference:

::

    4,6c4,6
    <     ANTENNAPARTIALMETALAREA 0.4600 LAYER Metal2 ;
    <     ANTENNAPARTIALMETALAREA 47.8200 LAYER Metal3 ;
    <     ANTENNAPARTIALMETALAREA 0.2920 LAYER Metal4 ;
    ---
    >     ANTENNAPARTIALMETALAREA 0.2600 LAYER Metal3 ;
    >     ANTENNAPARTIALMETALAREA 0.2080 LAYER Metal4 ;
    >     ANTENNAPARTIALMETALAREA 140.6800 LAYER Metal5 ;

Drop with point feeds
---------------------

The release run signs off the drop with each supply fed along its 50 TopMetal1 straps: 0.841 mV (0.070%) on VDD and 0.806 mV (0.067%) on VSS, against 1.80 and 1.34 mV on route-5. As for route-5 (Sign-off of route-5), power and ir were run once more on the release run's ECO result (signoff run --only power,ir --out build/signoff/ir-points) with a copy of signoff/fbrx.toml whose [power] section gives point feeds only where a TopMetal2 grid with stripes every 100 um, alternating VDD and VSS, would cross the straps (250 VDD and 200 VSS points on TopMetal1). The copy was written into the build folder by a one-off script and is not committed.

::

    PASS  ir           2 of 2 items passed, 582 s
            note: static, with ideal supplies: VSS at the 200 points of power.sources; VDD at the 250 points of power.sources
    drop/VSS  0.072 % (at most 3), 0.864 mV at clkbuf_0_gen_lane[1].u_lane/clk_mac (2701.88, 563.522)
    drop/VDD  0.079583 % (at most 3), 0.955 mV at u_coef/hold23666 (2101.16, 756.315)

Not done
--------

- The worst 200 setup endpoints at global route and on the extraction do not agree within 0.1 ns, also against the extraction before the ECO's edits (Global route against extraction, Release 1.1): the estimate reads short nets high and long nets low.
- The 0.75 ns transition limit binds only the route stage's repair (route_ready.tcl says so since 54bc9a4), and the extraction has 79 nets over 0.75 ns. Sign-off holds the library's limits, which pass.
- The clock pin slew aim of 135 ps is missed (137.7 ps). Its cause was traced (Aims), and no fix was tried in this release.
- The abstract was compared with 1.0's on the views of the --record run, not again on those of the release run.
