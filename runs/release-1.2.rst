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

213 nets changed, and their 127 wires were removed before incremental global routing and detailed routing. Untouched nets with a non-default rule (11 nets of the trunk and H-tree, and 374 upper-level nets of the trees that the tree builder made) lost it while the router ran, as in the ECO of 1.1, and got it back afterwards. No leaf net of 1.1 has a non-default rule, the five that took a new register included. The router's passes went from 421 markers to 193, 193, 10 and 0. check_antennas found no violation, so no repair ran. Fill went back where the new cells left room: 161 fill cells of 1.1 were removed and 185 added.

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
   * - worst register clock pin slew, typical (flow extraction, make clock-pin-compare)
     - 137.68 ps at gen_lane[0].u_lane/frozen
     - 138.05 ps at the same pin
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

The worst clock pin of 1.1 is on a leaf that the patch did not touch, with the same three pins, and reads 0.37 ps slower on 1.2. The next section traces it and compares every other clock pin.

Clock pins of 1.1 in 1.2
------------------------

The plan asks that no existing clock pin gets slower. make clock-pin-compare (eco/clock_pins.tcl, eco/clock_pins.py) reads each database with its flow extraction at the typical corner, one session each, and compares the slew of every register and SRAM clock pin of 1.1 with the same pin in 1.2. A pin counts as slower from 0.05 ps, so that it shows as +0.1 ps. On the databases of the release run (equal to those of the --record run, see Release run):

::

    pins: 6521 in 1.1, 6526 in 1.2; 5 new, 0 of 1.1 missing
    leaves whose load count changed: 5
    worst pin: 1.1 gen_lane[0].u_lane/frozen$_DFF_PN0_/CLK 137.68 ps; 1.2 gen_lane[0].u_lane/frozen$_DFF_PN0_/CLK 138.05 ps
    pins of 1.1 on leaves that took a new register: 23; 23 slower, up to +9.6 ps, 0 faster, 0 within 0.05 ps
    pins of 1.1 on untouched leaves: 6498; 438 slower, up to +1.5 ps, 82 faster, 5978 within 0.05 ps
      +1.5 ps gen_lane[2].u_lane/round_imag[25]$_DFF_PN0_/CLK: 30.8 to 32.3 ps
      +1.4 ps u_regs/gen_bandwidth[0].staged[5]$_DFF_PN0_/CLK: 34.4 to 35.8 ps
      +1.4 ps u_intake/gen_fifo[1].gen_entry[4].value[36]$_DFF_PN0_/CLK: 33.3 to 34.6 ps
    CHECK no existing clock pin slower (untouched leaves): 438 slower: FAIL

The comparison passes on 1.1 against itself and fails on a dump with a garbled line (make clock-pin-compare-self).

The requirement is missed. The pins on the five leaves that took a new register carry its load, as the leaf rule allows, and stay between 30 and 40 ps. The 438 pins on untouched leaves sit on 98 of the 1,405 other leaves, and their slew rose by at most 1.5 ps. make leaf-coupling (eco/leaf_coupling.py) compares each of those 98 leaf nets in the two extractions:

::

    leaves: 1410 in 1.1, 5 took a new register, 18 untouched leaves rerouted
    untouched leaves with a pin slower by 0.05 ps or more: 98
      only ground capacitance grew: 44
      net of 1.1 with changed wiring: 26
      new net of the patch: 14
      leaf rerouted: 11
      another clock net: 3
      +1.5 ps clknet_4_6__leaf_gen_lane\[2\].u_lane\/clk_round: +3.33 fF in all; new net of the patch, gen_lane\[2\]\.u_lane/flag_07213_clone +4.71 fF
      +1.4 ps clknet_2_2__leaf_u_regs\/gen_bandwidth\[0\].word_clk: +2.79 fF in all; net of 1.1 with changed wiring, u_regs/net18146 +1.20 fF
      +1.4 ps clknet_3_2__leaf_u_intake\/gen_fifo\[1\].gen_entry\[4\].clk_entry: +2.85 fF in all; new net of the patch, gen_lane\[1\]\.u_lane/flag_saturation +4.00 fF

- 11 of the 98 leaves were rerouted by the detailed router (their resistance networks differ), among the neighbours it moved to clear its markers; it rerouted 18 untouched leaves in all.
- On 14, the largest new coupling is to a net that the patch added: lane 2's clk_round leaf gained 4.7 fF to a cloned gate's output that runs beside it, and two clk_entry leaves of the intake gained 4.0 and 2.6 fF to lane 1's flag_saturation wire on its way to u_regs.
- On 26, it is to a net of 1.1 whose wiring changed: a net that the patch reconnected (a reset or scan enable net that gave a new register its load, a cut net) or one that the router moved. On 3, it is to another clock net.
- On 44, no neighbour gained 0.05 fF and only the capacitance to ground grew: 41 of them by +0.1 ps, two by +0.2 and +0.3 ps, and one by +0.9 ps (lane 2's clknet_4_5 clk_round leaf, 1.6 fF more to ground with its wiring unchanged).
- frozen's leaf net (clknet_delay_48723241, wiring unchanged) gained 0.23 fF to the reset net gen_lane[0].u_lane/net19518, from which lane 0's new register takes its reset: that net's new branch runs next to the leaf.

Leaf nets carry no non-default rule in 1.1 (only the trunk, the H-tree and the upper levels of the gated trees do), so new and moved wires may lie at minimum spacing beside them, and the router may rip them up like any other net.

Three attempts were made after the release run, each as a variant of the ECO stage beside release 1.2 (make flag-attempt-space, make flag-attempt-hold, make flag-attempt-trim: eco/flag.tcl with eco/attempts/spacing.patch, with hold.patch on top, and with trim.patch on top of both). None is part of release 1.2, and no result was run through the sign-off command.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 as released
     - first attempt: new wires at twice the minimum spacing
     - second attempt: and every untouched clock net held
     - third attempt: held with the router's extension taken off
   * - what changes in the ECO stage
     -
     - the 206 changed signal nets get a temporary non-default rule of twice the minimum spacing (0.36 um on Metal1, 0.42 um on Metal2 to Metal5) for global and detailed routing, taken off afterwards
     - the first attempt, and every clock net that the patch does not change (2,506 nets, 53,358 shapes) stands as special wiring while the router runs, with its wire set aside and given back afterwards
     - the second attempt, with each held rectangle shortened at both ends by half its width
   * - router's markers by pass
     - 421, 193, 193, 10, 0
     - 1,165, 570, 692, 116, 15, 2, 0; one antenna repair round
     - 3,362, 2,733, 2,785; stopped, not converging
     - 1,264, 615, 663, 214, 67, 32, 31, 31, 20, 20, 20 (20 shorts on Metal2); stopped in the twelfth pass
   * - setup, slow (ECO's extraction)
     - +0.746 ns
     - +0.733 ns
     -
     -
   * - pins of 1.1 on untouched leaves slower
     - 438, at most +1.5 ps
     - 352, at most +1.4 ps (171 faster)
     -
     -
   * - worst clock pin (gen_lane[0].u_lane/frozen)
     - 138.05 ps
     - 137.96 ps (137.68 in 1.1)
     -
     -
   * - untouched leaves with a slower pin, by make leaf-coupling
     - 98: 11 rerouted, 14 new nets of the patch, 26 changed nets of 1.1, 3 clock nets, 44 ground only
     - 78: 21 rerouted (31 untouched leaves rerouted in all), no new net of the patch, 10 changed nets of 1.1, 2 clock nets, 45 ground only
     -
     -

The first attempt took every new wire away from the clock leaves, but the router moved more leaves to make room for the wider spacing, and the rule is still missed by 352 pins. make flag-attempt-space rebuilt it and gave the same pin dump as the first run of it.

The second attempt was to stop the router from moving clock nets. With the clock nets held, the router kept 2,700 to 2,800 markers after three passes (after the second: 2,481 Metal Spacing markers, 1,838 of them on Metal2 and 614 on Metal3, and 251 shorts), and it was stopped. make hold-check (eco/attempts/hold_check.tcl) runs the router's checker on 1.1's routed layout, once as it is and once with its clock nets held the same way:

::

    router's checker: 0 markers with 0 clock nets held
    router's checker: 2127 markers with 2511 clock nets held

All 2,127 are Metal Spacing markers between a held clock net and a signal net of 1.1 (1,575 on Metal2, 536 on Metal3, 16 above).

The second attempt first ran with the code of eco/attempts/hold_wires.tcl written inline in the stage's script; make flag-attempt-hold, run again with the committed files, gave the same 3,362, 2,733 and 2,785 markers in its first three passes and was stopped there too. So the special wiring that stands in for a held net is not the same shape as its wire in the checker's eyes, and the router cannot clear markers that it has made itself. On one of those markers, a Metal3 wire of a clk_store leaf of the pilot estimator ends 0.10 um, half its width, further than its wire in the database: the router reads a special rectangle as a path and extends it at both ends.

The third attempt therefore shortens each held rectangle by half its width at both ends along its length (trim 1 in eco/attempts/hold_wires.tcl). With that, make hold-check gives:

::

    router's checker: 5 markers with 2511 clock nets held

The router then went from 1,264 markers to 20 in nine passes, and stayed at 20 shorts on Metal2 in the last three of them. It was stopped in its twelfth pass, since that is no result to extract, and the shorts were not traced. So no clock pin figure comes from the third attempt.

The rule stays missed after three attempts. The best figure is the first attempt's, 352 slower pins, which did not go through sign-off. Release 1.2 stays as released, with 438.


Abstract
--------

make abstract-compare compared the LEF of 1.2 with that of 1.1 (built by make views from the ECO result of 1.1 in the same build folder):

::

    outline: 3794.88 BY 948.78 against 3794.88 BY 948.78: equal
    pins: 157 against 157; 0 missing on one side, 0 with other shapes (supply straps included), 0 with other antenna figures
    abstract: outline and pin shapes equal

The TopMetal1 straps are the shapes of the VDD and VSS pins, so they are equal too. No antenna figure changed, because no port net was touched. The check was seen to fail on a copy of 1.1's LEF with one RECT of the clk pin moved.

Release run
-----------

Release 1.2 is commit 2dee3a0. A clean clone of it in a separate folder ran make eco-signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14 from 04:38:31 to 05:39:31 UTC on 2026-12-23, 1 h 1 min in all, and exited 0. Its build folder held only what the release run of 1.1 (54bc9a4) had left in it, at the same checkout path: the stages of 1.1 with their content stamps, 1.1's views, own check results and sign-off logs. Nothing of 1.2 was in it.

- make kept every stage of 1.1 by its stamp (synth, floorplan, place, cts, route, final, eco: "inputs unchanged, stage kept"), so the files that build 1.1 are unchanged since 54bc9a4.
- It rebuilt every stage of 1.2: the patched copies and cases, the synthesis of the patched RTL, the functional patch, and the ECO with its report, GDS, [frozen] table and picture, in about 22 minutes. The [frozen] table it wrote equals the committed one (the checkout was clean after the run), and its DEF and netlist equal those of the --record run byte for byte, its extraction too apart from the header's date.
- The sign-off command took 38 min 55 s with the release bars. The own checks with the clock report, and the views with their check, their comparison and the abstract comparison, ran beside it and passed. Before the abstract comparison, make rebuilt 1.1's abstract and netlist from 1.1's ECO result, because the views are judged by file dates and the fresh checkout's flow/views.tcl was newer than them; both came out equal to those of 1.1's release run.

::

    PASS  frozen       7 of 7 items passed, 405 s
    PASS  equiv        6 of 6 items passed, 760 s
    PASS  power        4 of 4 items passed, 1100 s
    PASS  routing      6 of 6 items passed, 1711 s
    PASS  ir           2 of 2 items passed, 1754 s
    PASS  lvs          13 of 13 items passed, 2230 s
    PASS  rtl          7 of 7 items passed, 2291 s
            note: not a full proof: 459 of 21490 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 2340 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9.4213e+05 wire_length_um=2.7983e+06 power_mw=41.076 period_ns=9.708 setup_slack_ns=0.74573 hold_slack_ns=0.055572 ...
    SIGNOFF PASS fbrx_eco: 31 passed; not applicable: rebuilt, levels, faults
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

Every other check of the sign-off command passed as in the --record run, and the record check compared the run's figures with the fbrx_eco rows of runs/signoff.csv and found them equal. The mutants check names the five survivors of the verification plan: the four of 1.1 and the lanes' pulse mask. The figures of this record stand for the release run too.

Not done or not checked
-----------------------

- The plan's rule that no existing clock pin gets slower is not met: 438 pins of 1.1 on untouched leaves read up to 1.5 ps slower, and make clock-pin-compare fails (Clock pins of 1.1 in 1.2). Three attempts, none signed off, did not meet it; the third stopped at 20 router shorts that were not traced.
- The release run does not run the kit's extra DRC rules at this size; the --record run did (5,321 s, no marker), on the same database.
- eco/attempts/hold_wires.tcl walks a wire's shapes as flow/views.tcl does, because the scripts of 1.1 stay as they are.
- The exact latency of one cycle from rounding to the flag is held by two RTL assertions that run in the RTL bench runs. The netlist runs check only that the flag is set before the clipped value's beat reaches the port.
- The lane's and the pilot estimator's pulse masks (saturated_result && run) survive as a mutant: no port stimulus freezes a unit in the cycle after it rounds a clipped value (verification plan, Release 1.2).
- The workload runs cannot clip at N = 48 with the standard prototype, so their end-of-run flag check compares 0 with 0. Clipping is exercised in the burst, ringstall, mixed8 and resets runs.
- eco/flag.tcl repeats the routing part of flow/eco.tcl (non-default rules set aside, antenna loop), because the scripts of 1.1 stay as they are.
- The clock gate duty that the clock power check reads comes from the RTL run of 1.1, whose gates the patch does not change.
