Release 1.2: saturation flag ECO
================================

The equalizer's gain control needs to know when the slice has clipped a result. Release 1.2 adds the sticky flag STATUS[4] and revision 0x02 (interface specification, Saturation flag) as a functional ECO on the signed-off database of release 1.1. The RTL, testbench and flow scripts of 1.1 are unchanged, so make signoff still rebuilds and signs off 1.1. The changes are the patches in eco/ and the ECO stage make flag-eco (eco/flag.tcl), and the sign-off configuration is signoff/fbrx_eco.toml (level fbrx_eco).

Patch
-----

The patched RTL was synthesized with the flow's settings (variant flag). Apart from its source line attributes, the netlist is the same with and without the latency assertions of eco/assertions.patch. eco/cones.py simulated both netlists on 2,048 random words with the same values on every register, macro output and input. It found 5 new registers and 3 registers whose next state changed (u_regs/cross_rdata[0], [1] and [4], the read data bits of the revision and of STATUS[4]). From their next states it walked back to the first net of 1.1 that a SAT run proved equal, or equal to the inverse, in the patched netlist:

::

    registers added: 5 (gen_lane[0].u_lane/saturated_result$_DFF_PN0_ ... u_pilot/saturated_sample$_DFF_PN0_ u_regs/saturated$_DFF_PN0_)
    registers changed: 3 (u_regs/cross_rdata[0]$_SDFF_PP0_ u_regs/cross_rdata[1]$_SDFF_PP0_ u_regs/cross_rdata[4]$_SDFF_PP0_)
    nets of 1.1 that the patch would take over the fanout limit: gen_lane[0].u_lane/_07133_ ... u_regs/_0813_ (20 nets)
    changed registers kept on 1.1 logic with one term: 2 of 3
    cuts proved: 66 (11 inverted), candidates refused by the proof: 231, gates of 1.1 cloned at full nets: 18
    cells copied: 41, inverters at cuts: 11, registers added: 5

The cuts fall where the plan put them: the lanes' clip logic stops at the range checks of the rounding stages' saturation selects (gen_lane[*].u_lane/_07133_, _07142_, _07490_ and _07497_ and their like), the pilot estimator's eight gates start from nets of its sums' rounding logic, and the read data bits at the address decode of the read multiplexer. Bits 0 and 4 keep 1.1's read logic: one gate removes the old revision bit from bit 0, and two gates add STATUS[4] to bit 4. Bit 1 is rebuilt from the decode, and the 12 gates of 1.1 that only it read are removed (u_regs/_1534_ to _1546_ without _1543_). The first ECO result connected the new gates straight to the cut nets, which took 24 nets of 1.1 to 9 or 10 loads and failed the sign-off command's fanout check. The patch now clones the gate of 1.1 that drives a full cut net, 18 of them, and the ECO takes the new registers' reset and scan enable from nets with a load to spare.

Count before placement, as the ECO prints it:

::

    patch: 78 cells copied, of which 5 registers, 3 registers reconnected
    repeaters: 1 on gen_lane\[0\].u_lane/flag_saturation, 640 um
    repeaters: 2 on gen_lane\[1\].u_lane/flag_saturation, 1365 um
    repeaters: 2 on gen_lane\[2\].u_lane/flag_saturation, 1365 um
    repeaters: 1 on u_pilot/flag_saturation, 771 um
    diodes: 12 beside gates at the ends of wires over 250.0 um
    patch before placement: 96 cells: 78 copied, 6 repeaters, 0 clock leaf buffers, 12 diodes
    fill cells removed under them: 161, fill cells to add beside them: 168

The 78 copied cells are 41 gates of the patched netlist, 18 clones, 11 inverters at inverted cuts, 3 gates for the read data terms and the 5 registers. The goal on cells_added in signoff/fbrx_eco.frozen.toml is 1.5 times the 84 logic cells (copied cells, repeaters and clock leaf buffers), so at most 126. Diodes and fill are not counted by the sign-off command's cells_added.

Placement, clocks and scan
--------------------------

Each new cell took the run of fill nearest to its target on the row's site grid, with every cell of 1.1 locked. The targets are the mean of the cells of 1.1 that a new cell reads from or drives, and of the new cells of the same unit. The 96 cells landed 5.2 um from their targets on average and at most 40.1 um. No cell of 1.1 moved.

Every new register found a leaf of its own clock or clock gate with a load to spare and no clock pin over 100 ps in 1.1's extraction, so no leaf buffer was added:

.. list-table::
   :header-rows: 1

   * - register
     - leaf
     - leaf buffer from the register's target
     - clock pin slew, typical, after the ECO
   * - gen_lane[0].u_lane/saturated_result
     - clknet_3_3__leaf of clk_pipe_1 (gate copy of lane 0's pipeline gate)
     - 85 um
     - 32.3 ps
   * - gen_lane[1].u_lane/saturated_result
     - clknet_4_7__leaf of clk_pipe_5
     - 15 um
     - 37.6 ps
   * - gen_lane[2].u_lane/saturated_result
     - clknet_1_0__leaf of clk_pipe_5 (eighth load)
     - 295 um
     - 30.1 ps
   * - u_pilot/saturated_sample
     - clknet_5_19__leaf of clk_control
     - 51 um
     - 34.0 ps
   * - u_regs/saturated
     - u_regs/clknet_delay_53823292 (the ungated leaf of u_regs/framing)
     - 124 um
     - 39.6 ps

A register whose leaf lay further than 30 um from its target was placed 30 um from the leaf's buffer, since its data logic is short against the cycle. The padding buffer behind the slowest clock pin of 1.1 (137.7 ps) was not taken. Each register went into the scan chain ahead of the nearest scan register that is not a synchronizer stage, 5 to 9 um away.

Routing
-------

213 nets changed, and their 127 wires were removed before incremental global routing and detailed routing. Untouched nets with a non-default rule lost it while the router ran, as in the ECO of 1.1, and the five clock leaves kept theirs. The router's passes went from 421 markers to 193, 193, 10 and 0. check_antennas found no violation, so no repair ran. Fill went back where the new cells left room: 161 fill cells of 1.1 were removed and 185 added.

On the first complete ECO result the new gate at lane 2's round_valid, hundreds of microns from its driver, broke the Metal3 antenna ratio (256.6 against 200). Three rounds of repair_antennas with the fill removed did not clear it, because each new diode and route left the same long wire. Diodes are now placed before routing at every gate at the end of a wire over 250 um, new or of 1.1.

The worst setup slack went from +0.750 to +0.746 ns on the ECO's extraction. The worst path is in the intake, which the patch does not touch, and its few picoseconds come from the rerouted neighbours. No timing repair ran, so no buffer like 1.1's fanout24335 was inserted.

Figures
-------

The ECO's own figures, on the extraction that it makes as the sign-off command does:

::

    before slow: setup WNS 0.750 ns, hold WNS 0.194 ns
    before fast: setup WNS 3.223 ns, hold WNS 0.056 ns
    before typ: setup WNS 2.727 ns, hold WNS 0.105 ns
    after slow: setup WNS 0.746 ns, hold WNS 0.194 ns
    after fast: setup WNS 3.223 ns, hold WNS 0.056 ns
    after typ: setup WNS 2.727 ns, hold WNS 0.105 ns
    after electrical: 0 slew and 0 capacitance violations
    cells added: 281, of which fill 185; fill removed: 161; gates removed: 12; cells moved: 0

The sign-off run, make eco-signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=14 in the working checkout of a6a5e53, ran the sign-off command, the own checks with the clock report, and the views side by side. The first ECO result had failed only the fanout check (20 pins at 9 or 10 loads) in the same kind of run, which was stopped in its DRC. On the final result:

::

    PASS  electrical   19 of 19 items passed, 171 s
    PASS  slack        42 of 42 items passed, 181 s
    PASS  clocks       16 of 16 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 311 s
    PASS  gatesim      24 of 24 items passed, 331 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  frozen       7 of 7 items passed, 371 s
    PASS  power        4 of 4 items passed, 1084 s
    PASS  equiv        6 of 6 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1506 s
    PASS  routing      6 of 6 items passed, 1526 s
    PASS  lvs          13 of 13 items passed, 1969 s
    PASS  rtl          7 of 7 items passed, 2118 s
            note: not a full proof: 459 of 21490 compare points rest on 20000 random cycles (gen_lane[0].u_lane.product_ac[10], ...)
    CHECK scan_shift 6520 6520 PASS flag/6_final.v
    CHECK reset_xcheck 0 0 PASS rtl
    CHECK clock_skew 0.399 0.6 PASS flag/6_final
    CHECK sram_clock 0.032 0.3 PASS flag/6_final
    CHECK gating_share 98.6 85.0 PASS flag/6_final
    CHECK clock_power 12.52 16.0 PASS flag/6_final
    CHECK utilization 52.94 53.0 PASS base/2_1_floorplan
    views check: passed
    views compare: every corner and mode, every port within 0.010 ns
    abstract: outline and pin shapes equal

The sign-off command then finished:

::

    PASS  drc          3 of 3 items passed, 5321 s
            note: density was not checked
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=51140 ... cell_area_um2=9.4213e+05 wire_length_um=2.7983e+06 power_mw=41.076 period_ns=9.708 setup_slack_ns=0.74573 hold_slack_ns=0.055572 ...
    SIGNOFF PASS fbrx_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The run renewed runs/signoff.csv with the fbrx_eco figures and left the fbrx rows of 1.1 as they were.

Before and after, on the sign-off command's timing reports (worst slack at each corner) and power table, the own checks, the clock report and the flow's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, func, slow / typical / fast
     - +0.750 / +2.726 / +3.221 ns
     - +0.746 / +2.726 / +3.220 ns
   * - setup, shift, slow
     - +8.557 ns
     - +8.557 ns
   * - hold, func, fast / typical / slow
     - +0.056 / +0.105 / +0.194 ns
     - +0.056 / +0.105 / +0.194 ns
   * - core skew (own script), sign-off's slow figure
     - 0.397 ns, 0.380 ns
     - 0.399 ns
   * - clk insertion, slow: earliest, mean, latest
     - 2.444, 2.654, 2.841 ns
     - 2.444, 2.655, 2.843 ns
   * - worst register clock pin slew, typical (flow extraction)
     - 137.7 ps at gen_lane[0].u_lane/frozen
     - 138.0 ps at the same pin
   * - new registers' clock pin slew, typical
     -
     - 30.1 to 39.6 ps
   * - power, typical, workload (sum of the power table)
     - 41.17 mW
     - 41.08 mW
   * - clock network power (own check)
     - 12.51 mW
     - 12.52 mW
   * - standard cells without fill, cell area
     - 59,594, 941,170 um2
     - 59,678, 942,120 um2
   * - fill cells
     - 121,333
     - 121,357
   * - wire length (router)
     - 2,787,333 um
     - 2,798,271 um
   * - scan flip-flops
     - 6,515
     - 6,520

The frozen check of the sign-off command on the same database (signoff run signoff/fbrx_eco.toml --only frozen) gave cells_added 84, cells_removed 12, cells_resized 0, cells_moved 0 and nets_rerouted 294 (213 nets changed by the patch, the rest moved by the router), and passed with the 12 removed gates and 5 added registers as its exceptions. The goal on cells_added is 126.

The worst clock pin of 1.1 is on a leaf that the patch did not touch, with the same three pins, and reads 0.3 ps slower on 1.2. The new wires that pass near it are the likely cause; this was not traced further, and it is the one existing clock pin found slower.

Abstract
--------

make abstract-compare compared the LEF of 1.2 with that of 1.1 (built by make views from the ECO result of 1.1 in the same build folder):

::

    outline: 3794.88 BY 948.78 against 3794.88 BY 948.78: equal
    pins: 157 against 157; 0 missing on one side, 0 with other shapes (supply straps included), 0 with other antenna figures
    abstract: outline and pin shapes equal

The TopMetal1 straps are the shapes of the VDD and VSS pins, so they are equal too. No antenna figure changed, because no port net was touched. The check was seen to fail on a copy of 1.1's LEF with one RECT of the clk pin moved.

Not done or not checked
-----------------------

- The release run of 1.2 (a clean checkout of the 1.2 commit, with --release) was not made. The sign-off command's run with --record took the kit's extra DRC rules (5,321 s), which the release bars leave out at this size, and ended too late for a release run in the same session.
- The exact latency of one cycle from rounding to the flag is held by two RTL assertions that run in the RTL bench runs. The netlist runs check only that the flag is set before the clipped value's beat reaches the port.
- The lane's and the pilot estimator's pulse masks (saturated_result && run) survive as a mutant: no port stimulus freezes a unit in the cycle after it rounds a clipped value (verification plan, Release 1.2).
- The workload runs cannot clip at N = 48 with the standard prototype, so their end-of-run flag check compares 0 with 0. Clipping is exercised in the burst, ringstall, mixed8 and resets runs.
- eco/flag.tcl repeats the routing part of flow/eco.tcl (non-default rules set aside, antenna loop), because the scripts of 1.1 stay as they are.
- The clock gate duty that the clock power check reads comes from the RTL run of 1.1, whose gates the patch does not change.
