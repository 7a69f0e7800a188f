# fbrx

fbrx is a filter-bank multicarrier receive demodulator slice for a TEDS base-station baseband chip. It takes the down-converted samples of 24 slot-aligned streams (12 carriers of up to 150 kHz, two diversity branches each), windows and folds them through the root-raised-cosine prototype, runs a direct DFT with a per-symbol rotation for each stream and symbol, replaces the sync and pilot positions by channel samples, and sends the subcarrier results and the burst estimates of frequency offset and timing to the equalizer. It is one flat IHP SG13G2 block at 103 MHz with three lanes, six SRAMs and about 47,000 logic cells, written in SystemVerilog and implemented with OpenROAD-flow-scripts and the project's own Tcl. Release 1.3 mends the memory request path and the core reset and is laid out anew. Release 2.0 adds fbrx4, the four-lane configuration of the same design for a sector with all 16 carriers: 32 streams, seven SRAMs and about 58,000 logic cells, built as a second block from the same sources as 1.3.

![routed layout](doc/layout.png)

The picture shows the layout of release 1.2, the signed-off layout of release 1.1 with the cells of the saturation flag ECO ringed in white (make flag-eco draws it with eco/picture.tcl, and make picture reduces it). The three banks sit along the south edge with the lanes above them, the tap and coefficient memories on the north edge at the middle of the lane array, and the pilot memory and the control region at the west end. clk enters on the east edge, and its trunk runs to the middle of the registers, where an H-tree feeds eight taps along the block.

**Status: release 1.2 (commit 2dee3a0) is the last release.** Release 1.3 (level fbrx13) and release 2.0 (level fbrx4) carry the memory request and reset mend and are each signed off by a whole --record run, but neither has had its release run (Release 1.3, Release 2.0). Release 1.2 adds the saturation flag STATUS[4] and revision 0x02 as a functional ECO on the signed-off database of release 1.1 (runs, Release 1.2: saturation flag ECO). A clean checkout of 2dee3a0 ran make eco-signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14 in 1 h 1 min, on a build folder that held only the stages and results of 1.1's release run: make kept every stage of 1.1 by its content stamp and rebuilt every stage of 1.2. The sign-off command gave SIGNOFF PASS on signoff/fbrx_eco.toml with the release bars (31 checks, the record check against the fbrx_eco rows of runs/signoff.csv among them), every own check passed, and the views were built, checked, within 0.010 ns of flat timing and equal to 1.1's abstract. The fbrx_eco rows come from make eco-signoff SIGNOFF_RECORD=--record on a6a5e53, which ran the kit's extra DRC rules too (5,321 s) and built the same database byte for byte. One rule of the plan is missed: 438 clock pins of 1.1 on leaves the patch did not touch read up to 1.5 ps slower (Open items). Release 1.1 is commit 54bc9a4. A clean checkout of commit 54bc9a4 with an empty build folder ran make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14: every stage was rebuilt from committed files, and the sign-off command gave SIGNOFF PASS (30 checks, the record check against runs/signoff.csv among them), every own check passed, and the hand-off views were built, checked and compared with flat timing. Release 1.1 changes only the flow's clock distribution and route stage: 41.2 mW against 53.2 mW, 12.5 mW of it in the clock network. Commit 00a34c1 is release 1.0.

## Release 1.3: memory request and reset mend

![release 1.3 routed layout](doc/fbrx13_layout.png)

Release 1.3 mends four faults of release 1.2 against the interface specification (runs, Release 1.3: memory request and reset mend). A deferred memory read made while symbols were processed could return a word of the other memory. A memory write answered done was lost when a core reset came before it reached the memory. An access cut off by a core reset could be answered done with words rebuilt from the reset state. A core reset could cut a tap or coefficient memory write, since the registers at the macro pins were cleared asynchronously while the macro clock ran. The mend is fbrx13/rtl.patch on release 1.2's patched sources, with tests of the first three faults in the ringstall, rearm and resets runs (fbrx13/tb.patch, fbrx13/model.patch), each seen failing on 1.2's RTL and passing on 1.3's. The fourth shows in the crossing check of the sign-off command, where rst_n reaches only the core's reset synchronizer. The memory side takes the synchronized reset at clk edges through the three-flop chain u_memory_reset, so a core reset of any width, however short, reaches the whole memory request handshake, and the resets run cuts a tap write by a 2 ns core reset at every half period from 0 to 60 (runs, Release 1.3: short core reset). Level fbrx13 lays the block out anew from synthesis on the outline of 1.1 (make signoff13), with the constraints in constraints/1.3.

**Status: signed off by a whole --record run, not released.** make eco LEVEL=fbrx13 laid the block out from synthesis, and make clock-slew sized up the drivers of two clock leaves. make signoff13 SIGNOFF_RECORD=--record SIGNOFF_JOBS=7 on the checkout of e8abba8, which kept every stage by its content stamp, gave SIGNOFF PASS on signoff/fbrx13.toml (29 checks, drc in 2,352 s without the kit's extra rule sets, as for fbrx4) and wrote the 15 fbrx13 rows of runs/signoff.csv; the own checks, the clock report and the views with their comparison passed (runs, Release 1.3: short core reset). No release run has been made. For the chip team: the register map and ID are those of 1.2; at power-up both resets must be asserted together for three clk cycles; the outline, straps and the edge and layer of every pin are 1.1's, but 116 of the 155 signal pins moved along their edges by up to 305.28 um, so the chip's routing to the block must be redone; the netlist, parasitics, GDS and timing models are new.

| target (Requirements) | limit | 1.3 | 1.2 |
|---|---|---|---|
| setup, func | 9.708 ns, slow corner | +0.597 ns (+2.251 typical, +2.910 fast), +8.603 ns in shift | +0.746 ns |
| hold | 0 ns at every corner | +0.033 ns fast, +0.067 typical, +0.131 slow | +0.056 ns fast |
| clock pin slew | 150 ps at the typical corner | 117.2 ps worst (gen_lane[2].u_lane/round_y_index[2]) | 138.05 ps |
| core skew | 0.6 ns | 0.461 ns (own script, slow corner) | 0.399 ns |
| SRAM clock lag | 0.3 ns | 0.034 ns | 0.032 ns |
| clock gating | at least 85% of flip-flops | 98.5% | 98.6% |
| clock network power | 16 mW | 12.90 mW | 12.52 mW |
| power | 45 mW goal | 41.56 mW at the typical corner in the workload (6.46 mW in the SRAMs) | 41.08 mW |
| static IR drop | 3% per rail | 1.25 mV (0.10%) VDD, 0.80 mV (0.07%) VSS | 0.84, 0.81 mV |
| throughput | 24,000 cycles | 20,951 at N = 48; 23,361 in the worst mix with its trailer | same |
| starting utilization | 53% | 53.10% of the core at the synthesized area | 52.94% |
| scan | every flip-flop on a chain | 6,529 of 6,529 shifted through the eight chains | 6,520 of 6,520 |
| reset | no control output unknown after reset | none in 1,500 cycles | none |
| cells | at most 66,000 | 47,331 logic cells at synthesis, 60,158 placed and routed without fill | 47,059 logic cells |
| rtl check | every compare point proved | passes; 463 of 21,514 points rest on 20,000 random cycles | 460 of 21,475 |
| coverage, mutants | 90% lines and branches | 99.88% lines, 99.31% branches; 28 of 30 and 19 of 20 control mutants caught | 99.9%, 99.3% |
| views | within 0.010 ns of flat timing | check passed, every port within 0.010 ns | same |


## Release 2.0: fbrx4

![fbrx4 routed layout](doc/fbrx4_layout.png)

fbrx4 is the function of release 1.3 with LANES = 4: 32 streams, four banks along the south edge with a lane above each, the tap and coefficient memories on the north edge between lanes 1 and 2, and the pilot memory and the control region at the west end (Specification, Release 2.0: fbrx4). Its sources are release 1.3's patched copies with the patches in fbrx4/ applied, so rtl/, tb/ and the stage inputs of 1.1 and 1.2 are unchanged and make signoff and make eco-signoff still rebuild releases 1.1 and 1.2. Every flow, check and view target builds fbrx4 with LEVEL=fbrx4, and make signoff4 runs the whole of it. For the chip team it is a second block: a new outline of 4,218.24 x 1,054.62 um, 32 streams, seven SRAMs, and the ports and pin names of fbrx on the same edges.

**Status: signed off by a whole --record run, not released.** make eco LEVEL=fbrx4 laid fbrx4 out from synthesis on release 1.3's sources, and make clock-slew found no clock pin to mend. make signoff4 SIGNOFF_RECORD=--record SIGNOFF_JOBS=7 on the checkout of e8abba8 gave SIGNOFF PASS on signoff/fbrx4.toml (29 checks) and wrote the 15 fbrx4 rows of runs/signoff.csv, with the kit's extra DRC rule sets left out as a release of this size leaves them out, and the own checks, the clock report and the views with their comparison passed (runs, Release 1.3: short core reset). No release run has been made.

Figures of fbrx4 beside release 1.3's, both from their make signoff --record runs on e8abba8.

| target (Requirements, fbrx4 limits) | limit | fbrx4 | 1.3 |
|---|---|---|---|
| setup, func | 9.708 ns, slow corner, 5% OCV, 0.3 ns uncertainty | +0.192 ns slow, +2.274 typical, +2.914 fast; +8.454 ns in shift | +0.597 ns; +8.603 in shift |
| hold | 0 ns at every corner, 0.05 ns uncertainty | +0.069 ns fast, +0.140 typical, +0.205 slow | +0.033 ns fast |
| clock pin slew | 150 ps at the typical corner | 71.3 ps worst | 117.2 ps |
| slew, capacitance, fanout, port budgets | Liberty limits, fanout 8 on clocks; samples 4.4 ns, ready 5.3 ns, results 3.9 ns, ring 16 ns | electrical, clocks and slack checks pass in both modes at every corner | pass |
| core skew | 0.6 ns | 0.457 ns slow (own script), 0.278 typical, 0.187 fast | 0.461 ns |
| SRAM clock lag | 0.3 ns, all SRAMs | 0.055 ns worst of seven | 0.034 ns of six |
| clock gating | at least 85% of flip-flops | 98.8% | 98.5% |
| clock network power | 21 mW (fbrx4), 16 mW (fbrx) | 15.14 mW | 12.90 mW |
| power | 60 mW goal; aim 54.8 mW, no more per stream than 1.2 | 50.57 mW at the typical corner in the workload, 1.58 mW per stream | 41.56 mW, 1.73 mW per stream |
| throughput | 24,000 cycles | 20,960 at N = 48 on 32 streams; 23,760 in the worst mix at 16 carriers with its trailer; 19,083 with three mixed groups | 20,951; 23,361 |
| starting utilization | 53% | 52.96% of the core at the synthesized area, die 4.000 : 1 | 53.10% |
| scan | every flip-flop on a chain, shifted at 25 MHz | 7,955 of 7,955 shifted through the eight chains | 6,529 of 6,529 |
| reset | no control output unknown after reset | none in 1,500 cycles | none |
| static IR drop | 3% per rail | 1.00 mV (0.08%) VDD, 1.06 mV (0.09%) VSS | 1.25, 0.80 mV |
| cells | setting 66,000, bar 1.5 times | 63,117 at synthesis (58,344 logic cells); 73,684 placed and routed without fill | 47,331 logic cells |
| rtl check | every compare point proved | passes; 575 of 26,200 points rest on 20,000 random cycles | 463 of 21,514 |
| coverage, mutants | 90% lines and branches | 99.88% lines, 99.31% branches; 29 of 30 mutants and 20 of 20 control mutants caught | 99.88%, 99.31% |
| views | checked, within 0.010 ns of flat timing | check passed; every port within 0.010 ns in every corner and mode | same |

## RTL freeze

The RTL is frozen. Its last change is commit 1da06d1, and route-3, route-4 and route-5 were built from it. The outline that 53% of the core gives at the synthesized area is fixed: die 3,794.88 x 948.78 um (3,600,506 um2), core 3,759.36 x 910.98 um (3,424,702 um2), 4.000 : 1. The die area stands as a goal in the locked limits, and the die and core areas as goals in signoff/fbrx.toml. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets

Figures are from the release run of 1.1: make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14 on a clean checkout of commit 54bc9a4 with an empty build folder, which signed off the ECO result of its own layout (runs, Release 1.1: clock power recovery), unless another run is named.

| target (Requirements) | limit | measured | run, commit |
|---|---|---|---|
| clock, setup | 9.708 ns (103 MHz), slow corner, 5% OCV, 0.3 ns uncertainty | +0.750 ns worst slack in func (+2.726 typical, +3.221 fast), +8.557 ns in shift | release run, 54bc9a4 |
| hold | 0 ns at every corner, 0.05 ns uncertainty | +0.056 ns fast, +0.105 ns typical, +0.194 ns slow | release run, 54bc9a4 |
| slew, capacitance, fanout | Liberty limits, fanout 8 on clocks too | no pin over its limit; every port buffered; no clock net over 8 loads (antenna diodes aside) | release run, 54bc9a4 |
| clock pin slew | 150 ps at the typical corner | 137.7 ps worst (gen_lane[0].u_lane/frozen, behind a padding sg13g2_buf_2 250 um away) | release run, 54bc9a4 |
| core skew | 0.6 ns | 0.397 ns on the flow's extraction with the 5% derate (scripts/clock_skew.tcl); 0.380 ns on the sign-off command's figure; 0.242 ns typical, 0.166 ns fast | make clock-report in the release run |
| SRAM clock (DR5) | A_CLK lags its capture registers by at most 0.3 ns | 0.032 ns worst lag | scripts/sram_clock.tcl in the release run |
| throughput | 24,000 cycles for one symbol of all streams | 20,951 cycles at N = 48; 23,361 in the worst mix with the burst trailer | bench runs workload and mixed48 |
| backpressure | results bit-identical with random ready | bit-identical over five symbols of all 24 streams | bench run workload, random ready |
| starting utilization | 53% | 52.94% of the core at the synthesized area, outline 4.000 : 1 | scripts/utilization.tcl in the release run |
| clock gating | at least 85% of flip-flops | 98.6% of flip-flops behind a clock gate | scripts/gating_share.tcl in the release run |
| scan | every flip-flop on a chain, shifted at 25 MHz | 6,515 of 6,515 flip-flops shifted through the eight chains | scripts/scan_shift.py in the release run |
| reset | no control output unknown after reset | none in 1,500 cycles (Icarus, four-state) | scripts/reset_xcheck.py in the release run |
| port budgets | samples in 4.4 ns, ready 5.3 ns, results 3.9 ns, ring 16 ns | met in both modes at every corner (port skew 0.184 ns) | release run, 54bc9a4 |
| power | (reported); 45 mW goal of release 1.1 | 41.2 mW at the typical corner in the workload, 12.5 mW of it in the clock network (53.2 and 24.5 mW in release 1.0) | release run, 54bc9a4; make clock-report |
| static IR drop | 3% per rail | 0.84 mV (0.07%) on VDD and 0.81 mV (0.07%) on VSS, fed over the 50 TopMetal1 straps of each net | release run, 54bc9a4 |
| DRC, LVS | no violation, no waiver | 0 DRC violations in 590 rules of the kit's deck (density not checked, the kit's extra rules not run at this size), LVS clean with the SRAMs as black boxes | release run, 54bc9a4 |
| routing | signals on Metal1 to Metal5 | 0 router violations, 0 antenna violations, no signal above Metal5, no open or short | release run, 54bc9a4 |
| cells | planned about 47,000 at three lanes, at most 66,000 | 47,059 logic cells at synthesis without ABC buffers and ties, 59,594 cells placed and routed without fill | release run, 54bc9a4 |
| rtl check | every compare point proved | no retimed register; 460 of 21,475 compare points undecided (Booth multiplier product bits and bits behind them), checked on 20,000 random cycles | release run, 54bc9a4 |
| coverage, mutants | (reported) | 99.9% of lines, 99.3% of branches; 90% of mutants and 95% of control mutants caught, four survivors explained in the verification plan (Surviving mutants) | release run, 54bc9a4 |

### Release 1.2

Figures of release 1.2 against 1.1's, from the release run of 1.2 (make eco-signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14 on a clean checkout of 2dee3a0) and make clock-pin-compare on its databases (runs, Release 1.2: saturation flag ECO). The --record run on a6a5e53 built the same database and gave the same figures. Every other target of the table above was checked again by the release run and passed.

| target or aim of 1.2 | limit or aim | 1.2 | 1.1 |
|---|---|---|---|
| setup, func | 9.708 ns, slow corner | +0.746 ns (+2.726 typical, +3.220 fast), +8.557 ns in shift (aim within 0.05 ns of 1.1) | +0.750 ns |
| hold | 0 ns at every corner | +0.056 ns fast, +0.105 typical, +0.194 slow | +0.056 ns fast |
| core skew | 0.6 ns; aim within 0.02 ns of 1.1 | 0.399 ns (own script) | 0.397 ns |
| clock pin slew | 150 ps; aim 135 ps for the new registers | new registers 30.1 to 39.6 ps; block 138.05 ps at gen_lane[0].u_lane/frozen, whose leaf the patch did not touch (typical corner, flow extraction) | 137.68 ps |
| existing clock pins | none slower | missed: 438 of the 6,498 pins on untouched leaves slower, by at most 1.5 ps; the 23 pins on the five leaves that took a new register by up to 9.6 ps, to at most 39.6 ps (make clock-pin-compare) | |
| power | 45 mW goal; aim within 0.2 mW of 1.1 | 41.08 mW, the sum over the sign-off command's power table (41.17 mW on 1.1 the same way) | 41.17 mW |
| clock network power | 16 mW | 12.52 mW | 12.51 mW |
| cells_moved | 0 | 0 | |
| cells_added | at most 1.5 times the patch's 84 logic cells, never above 800 | 84 (frozen check: 12 removed, 0 resized, 0 moved, 294 nets rerouted) | |
| scan, reset, SRAM clock, gating, utilization | as above | 6,520 of 6,520 flip-flops shifted; reset X clean; 0.032 ns; 98.6%; 52.94% | 6,515; clean; 0.032 ns; 98.6%; 52.94% |
| abstract | pins, outline and straps of 1.1 | equal, antenna figures too | |
| cell area, wire length | (reported) | 942,120 um2, 2,798,271 um | 941,170 um2, 2,787,333 um |

## Releases

| release | commit | what changed for the chip team |
|---|---|---|
| 1.0 | 00a34c1 | first hand-off |
| 1.1 | 54bc9a4 | same outline, pins, layers and TopMetal1 straps; antenna figures of 90 pins changed (run the chip's antenna check again); clk insertion 2.65 ns mean at the slow corner instead of 3.98 ns, so the chip's clock balance and the timing models must be taken anew; power 41.2 mW instead of 53.2 mW |
| 1.2 | 2dee3a0 | no pin, outline, strap or antenna figure change; ID revision 0x02 and STATUS[4] saturated (sticky, write 1 to clear); new netlist, parasitics, GDS and timing models, whose clock tree arcs moved by at most 3 ps |
| 1.3 | not released (signed off with --record on e8abba8) | carries the memory request and reset mend: deferred reads during processing return the addressed word, a write answered 0 lands across a core reset, an access cut by a core reset answers 2 or its own outcome, and a core reset of any width acts on the tap and coefficient memories, only at clk edges; both resets must be asserted together for three clk cycles at power-up; register map and ID (revision 0x02) as 1.2; same outline, straps, pin edges and layers, but 116 of 155 signal pins moved along their edges by up to 305.28 um; new netlist, parasitics, GDS, timing models and antenna figures; clk insertion 2.80 ns mean at the slow corner; power 41.6 mW |
| 2.0 | not released (signed off with --record on e8abba8) | fbrx4, a second block with the function of 1.3 at four lanes (see Release 2.0) |

Figures of 1.1 are in the targets above and in runs (Release 1.1: clock power recovery), against 1.0's: 2,946 clock cells on clk instead of 3,642, 691 hold buffers instead of 1,076, mean insertion at the slow corner 2.654 ns instead of 3.979 ns, core skew 0.397 ns instead of 0.572 ns. The timing models, the insertion delays and the power of the integration notes are 1.1's.

## Release 1.2

Release 1.2 is the ECO of the saturation flag on the signed-off database of 1.1, made by make flag-eco from the patches in eco/ and signed off by signoff/fbrx_eco.toml (level fbrx_eco), which includes the locked limits of fbrx unchanged. rtl/, tb/ and the stage inputs of 1.1 are unchanged, so make signoff still builds and signs off 1.1. The ECO copies 78 cells (41 gates of the patched synthesis, 18 clones of gates of 1.1 at nets with no load to spare, 11 inverters, 3 read data gates and 5 registers), adds 6 repeaters and 12 diodes, removes 12 gates of 1.1, and moves no cell of 1.1. make eco-signoff runs the ECO, the sign-off command, the own checks, the clock report and the views with their comparisons. Its release run on a clean checkout of 2dee3a0 passed: SIGNOFF PASS with the release bars, every own check, the views checked and compared, the abstract equal to 1.1's, cells_moved 0. For the chip team: the outline, pins, layers, TopMetal1 straps and antenna figures are those of 1.1; the ID revision, STATUS[4], the netlist, parasitics, GDS and timing models are new.

## Release 1.1

Release 1.1 is commit 54bc9a4. It changes the flow's clock distribution and route stage, with the RTL and the testbench as in 1.0, to cut the clock network's power (runs, Release 1.1: clock power recovery). A clean checkout of it with an empty build folder ran make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14, which rebuilt every stage from committed files, signed off the ECO's database with the release bars (SIGNOFF PASS, 30 checks passed, record check against runs/signoff.csv passed), ran the own checks (all passing), the clock report and make views with its check and its comparison against flat timing. For the chip team: the outline, pins, layers and TopMetal1 straps are those of 1.0; the antenna figures of 90 pins, the timing models, the clock insertion delays and the power are new.

## Release 1.0

Release 1.0 is commit 00a34c1. A clean checkout of it ran make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14, which kept the layout and the ECO by their content stamps, ran the sign-off command with the release bars on the ECO's database (SIGNOFF PASS, 30 checks passed, record check against runs/signoff.csv passed), the own checks (all passing), the clock report and make views with its check and its comparison against flat timing (every port within 0.010 ns). The run, its verdict lines and the views it built are recorded in runs (Release 1.0). Release 1.0 stays buildable from its commit.

## Tools

The project needs the machine's `signoff` command (the sign-off, configured in signoff/), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, Tcl, jq, GNU make and ImageMagick (for the README picture), and the IHP SG13G2 PDK in $PDK_ROOT. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs, for fbrx13 and fbrx4 side by side (logs in build/ci): function checks (lock, design, bench, coverage, mutants), fbrx4's model self-check, the four-state reset check, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `make cases` | regenerates tests/cases from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages; a stage is redone when the content of its inputs changes |
| `make layout` | the flow to GDS, with a picture of its routed database |
| `make eco` | the scripted ECO on the routed database (variant eco), whose result is signed off: cells with slow edges on setup paths, port buffers, pins over their limits, clock padding buffers before more than four registers, and hold, found by query on an extraction made as sign-off makes it |
| `make clock-slew` | for fbrx13 and fbrx4, the stage after the ECO that sizes up the leaf driver of every register clock pin over 145 ps at the typical corner, in the ECO's variant (flow/clock_slew.tcl) |
| `make checks` | the project's own checks (scan shift, reset X, skew, SRAM clock, gating share, clock network power, utilization) |
| `make checks-fail` | shows each own check failing on its bad input |
| `make clock-report` | insertion delay, core and lane skew, SRAM and ring_clk arrivals at every corner, and the clock network's cells and power |
| `make correlation` | the flow's setup estimate at global route against the extraction of the routed base layout, on the extraction's worst 200 endpoints |
| `make views`, `make views-check-fails` | the hand-off views in build/views and their check failing on a bad copy |
| `make views-compare`, `make views-compare-fails` | the timing models against flat timing of the netlist with its parasitics, port by port, and the nominal model failing that comparison |
| `make signoff` | the layout, the ECO, and side by side the whole sign-off run on the ECO's result, the own checks with the clock report, and the hand-off views with their comparison (logs in build/signoff-logs/LEVEL); `SIGNOFF_RECORD=--record` renews runs/signoff.csv, and `SIGNOFF_RELEASE=--release` holds the run to the release bars |
| `make patched` | applies the patches of release 1.2 in eco/ to copies of the RTL, bench and model in build/patched, and writes the patched cases |
| `make eco-bench` | the twelve bench runs of release 1.2 on the patched RTL through `signoff` |
| `make flag-eco` | the ECO of release 1.2 on the signed-off database of 1.1 (variant flag): synthesis of the patched RTL, the functional patch (eco/cones.py), placement in free sites with every 1.1 cell locked, clock leaves, scan, incremental routing, and the [frozen] table from its log |
| `make flag-attempt-space`, `make flag-attempt-hold`, `make flag-attempt-trim`, `make hold-check` | the three attempts at that rule, as ECO variants flagspace, flaghold and flagtrim beside release 1.2, and the router's checker on 1.1 with its clock nets as they are, held, and held with trimmed rectangles |
| `make clock-pin-compare`, `make leaf-coupling` | every clock pin of 1.1 against 1.2 (fails while any pin on an untouched leaf is slower; `make clock-pin-compare-self` shows it passing on 1.1 against itself and failing on a garbled dump), and the cause on each leaf with a slower pin |
| `make eco-signoff` | release 1.2: the ECO, the whole sign-off run of signoff/fbrx_eco.toml, the own checks and the clock report on the ECO's database, and the views in build/views-flag with their check, their comparison against flat timing and the abstract against 1.1's (`make abstract-compare`); takes `SIGNOFF_RECORD` and `SIGNOFF_RELEASE` like make signoff |
| `STAGE_SUMS=1 make -i eco flag-eco` | in a scratch clone, the content sum of every stage of releases 1.1 and 1.2 without building anything; equal sums at two commits mean that make keeps those stages |
| `make fbrx13-sources` | release 1.3: its sources in build/fbrx13, release 1.2's patched copies with the patches in fbrx13/ applied, and the cases of the patched model |
| `make bench13`, `make function13` | release 1.3's twelve bench runs, and the bench with coverage and mutants, through `signoff` on signoff/fbrx13.toml |
| `make LEVEL=fbrx13 TARGET` | any flow, check, report or view target for release 1.3, in build/flow13, build/checks13 and build/views13 |
| `make signoff13` | release 1.3's layout, ECO, whole sign-off run, own checks, clock report and views with their comparison, as make signoff; takes `SIGNOFF_RECORD` and `SIGNOFF_RELEASE` |
| `make picture13` | release 1.3's picture in doc/fbrx13_layout.png, from its ECO's database |
| `make pin-compare`, `make pin-compare-fails` | release 1.3's outline, straps and pin edges against release 1.1's placement, with the pins that moved along their edges, and the check failing on fbrx4's placement |
| `make fbrx4-sources` | release 2.0: fbrx4's sources in build/fbrx4, release 1.3's patched copies with the patches in fbrx4/ applied, and the cases the model writes for four lanes |
| `make model-check4`, `make bench4`, `make function4` | fbrx4's model self-check at four lanes, its twelve bench runs, and the bench with coverage and mutants, through `signoff` on signoff/fbrx4.toml |
| `make LEVEL=fbrx4 TARGET` | any flow, check, report or view target above for fbrx4, in build/flow4, build/checks4 and build/views4 (for example `make place LEVEL=fbrx4`, `make checks LEVEL=fbrx4`) |
| `make signoff4` | fbrx4's layout, ECO, whole sign-off run, own checks, clock report and views with their comparison, as make signoff for fbrx; takes `SIGNOFF_RECORD` and `SIGNOFF_RELEASE` |
| `make picture4` | fbrx4's picture in doc/fbrx4_layout.png, from its ECO's database |

.ci/run installs what is missing and calls `make ci`. build/ holds every result and can be a link to a cache folder.

## Hand-off views

make views writes them into build/views (Integration notes, Hand-off views):

| file | contents |
|---|---|
| fbrx.gds | the final layout |
| fbrx.lef | abstract with signal pins on Metal2 and Metal3 and their antenna figures, VDD and VSS on the TopMetal1 straps, TopMetal2 left free |
| fbrx.v | final netlist without supply connections, fill or decap cells |
| fbrx_slow.spef, fbrx_typ.spef, fbrx_fast.spef | parasitics of each extraction corner |
| fbrx_CORNER_MODE.lib | a timing model for each corner (slow, typ, fast) and mode (func, shift), with derated setup and hold arcs |
| fbrx_func.sdc, fbrx_shift.sdc | the constraints of each mode, self-contained |

## Contents

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| model/ | the bit-exact reference model, its self-check and the case generator |
| tb/ | the self-checking top-level testbench |
| tests/cases/ | generated test cases, and bad inputs of the own checks |
| constraints/ | the SDC of the func and shift modes of releases 1.0 to 1.2, and in constraints/1.3 those of releases 1.3 and 2.0 |
| flow/ | ORFS settings, the project's hooks, the clock distribution, the ECO and the hand-off views |
| eco/ | release 1.2: the patches of the saturation flag, which 1.3 and 2.0 build on, and the ECO on 1.1's database with its attempts and comparisons (make flag-eco and the targets after it), which the layouts of 1.3 and 2.0 do not use. These run at the release commit 2dee3a0 and, with the files of 1.1 unchanged, at this commit too, outside CI |
| fbrx13/ | release 1.3: the patches of the mend and its tests, its settings and make targets |
| fbrx4/ | release 2.0: the patches that make fbrx4's sources, its settings, outline and make targets |
| scripts/ | the project's own checks and the clock report |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review and verification plan |
| runs/ | the run table, a record of each run that decided something, and signoff.csv |

## Open items

- fbrx4's ECO splits nets over the fanout limit with sg13g2_buf_1 after it has sized the cells on setup paths, so its slack falls from +0.852 to +0.192 ns (met), with the worst path ending at the clock gate enables of u_intake/gen_fifo[2]; which of the three split nets lies on it was not traced. Sizing the new fanout buffers after the split would keep the margin; flow/eco.tcl is a stage input of release 1.1 and is unchanged.
- flow/clock_slew.tcl repeats the incremental routing of flow/eco.tcl and eco/flag.tcl, since those are stage inputs of releases 1.1 and 1.2 and stay as they are.
- The sign-off runs of fbrx13 and fbrx4 leave out the kit's extra DRC rule sets, as their release runs will; they have not been run on the present layouts.
- Release 1.3 is signed off by a --record run but not released: no release run on a clean checkout has been made.
- Release 1.3's pins are on the edges and layers of 1.1 but not in its places (116 of 155 moved by up to 305.28 um), because the place stage places them against each layout's cells. A chip built for 1.1 or 1.2 must route to 1.3 again. Holding the pins of 1.1 would need a run with them fixed.
- Release 1.3 reads ID revision 0x02, as 1.2 does, so host software cannot tell the two apart by the ID.
- Residual hazards of the mend, found by reasoning and not tested: the pipeline's coefficient read is reset at clk edges, but other registers upstream of the issue decision (access strobe synchronizer, pipeline state) are still cleared asynchronously, so a reset that falls within the setup window of the same edge as a new access can still give that one access's held response words torn values while its acknowledge pulse is caught; and the power-up clear of the memory request needs both resets asserted together for three clk cycles, which the bench does at its start but no run varies. The resets run gives the short core reset only across tap writes: across a coefficient write, a deferred read or sample traffic it was not run.
- constraints/1.3 repeats the constraints of releases 1.0 to 1.2 apart from two reasons, because the files of 1.1 and 1.2 stay as they were built.
- fbrx4 (release 2.0) has no release run on a clean checkout.
- fbrx4's module and hand-off views keep the name fbrx, so a chip that holds both blocks must rename one of them (Integration notes, Release 2.0: fbrx4).
- fbrx4's pilot estimator can be frozen on the edge that registers a channel sample (N = 8, lane 3's beat refused), so its pulse mask acts and is tested by the four-lane ringstall run; the lanes' mask never acts, which saturation_never_masked asserts in every run (verification plan, Release 2.0).
- fbrx4/outline.tcl repeats the derivation of flow/outline.tcl with fbrx4's cell area and bank count, because the outline script of 1.1 stays as it is.

- In release 1.2 the exact latency of one cycle from rounding to the flag is held by RTL assertions, which run in the RTL bench runs only. One mutant in the new logic survives, the lanes' pulse mask (saturated_result && run), because no port stimulus freezes a lane in the cycle after it rounds a clipped value (verification plan, Release 1.2).
- Release 1.2 misses the plan's rule that no existing clock pin gets slower, and make clock-pin-compare fails. On the flow's extraction at the typical corner, 438 of the 6,498 clock pins of 1.1 on leaves that took no new register read slower, by at most 1.5 ps (gen_lane[2].u_lane round registers, 30.8 to 32.3 ps); the worst pin of the block, gen_lane[0].u_lane/frozen, reads 138.05 ps against 137.68 ps. make leaf-coupling traces the 98 leaves: 11 were rerouted by the router, 14 gained coupling to new wires of the patch, 29 to rerouted or reconnected nets of 1.1 and other clock nets, and 44 only capacitance to ground. Leaf nets carry no non-default rule (only the trunk, the H-tree and the upper tree levels do), so the ECO's router may lay wires beside them at minimum spacing and move them. Three attempts after the release, in ECO variants beside 1.2 (make flag-attempt-space, flag-attempt-hold, flag-attempt-trim), did not meet it. Routing the changed nets at twice the minimum spacing left 352 pins slower (at most +1.4 ps, the worst pin at 137.96 ps, setup +0.733 ns), since the router moved more leaves instead. Holding every untouched clock net as special wiring did not converge (2,785 markers after three passes): the held copy alone gives 2,127 spacing markers on 1.1's legal layout, because the router extends a special rectangle by half its width (make hold-check). With the rectangles shortened by that much, the held copy gives 5 markers, but the router stalled at 20 shorts on Metal2 and was stopped. The best figure, 352, was not signed off; release 1.2 has 438 (runs, Release 1.2: saturation flag ECO, Clock pins of 1.1 in 1.2).
- The workload runs cannot clip at N = 48 with the standard prototype, so their end-of-run check of the flag compares 0 with 0; clipping is exercised by the burst, ringstall, mixed8 and resets runs.
- Clock pin slew passes at 137.7 ps but misses release 1.1's aim of 135 ps. The two worst pins (gen_lane[0].u_lane/frozen and u_regs/u_sync_request/meta) hang on one padding sg13g2_buf_2 of the clock tree stage, 244 and 255 um away from it; the next ones (130 ps) are lane 2 registers that a gated tree's sg13g2_buf_8 reaches over 600 um.
- The flow's estimate at global route and the extraction do not agree within 0.1 ns on the worst 200 setup endpoints: the worst slack agrees within 0.051 ns, but 89 endpoints are more than 0.1 ns apart, either way by up to 0.33 ns. The estimate reads short nets about 10% high and long nets up to a third low (runs, Global route against extraction, Release 1.1). The base layout meets setup without the ECO (+0.825 ns).
- The route stage's 0.75 ns transition limit binds only its own repair; the extraction of 1.1 has 79 nets with edges over 0.75 ns, all within the library's limits.
- In the rtl check, 460 of 21,475 compare points (Booth multiplier product bits and bits behind them) rest on random cycles rather than a proof, because the solver does not settle the Booth multipliers within its limits. The check passes with that note.
- IR drop is signed off with each supply held ideal along its 50 TopMetal1 straps, the sign-off command's default for a block. A partial run with point feeds where a TopMetal2 grid with stripes every 100 um would cross the straps gave 0.96 mV on VDD and 0.86 mV on VSS on the 1.1 layout (runs, Release 1.1: clock power recovery). The chip's real grid has not been modelled. DRC density was not checked by the command, and the block leaves fill to the chip.
- Four mutants survive. The verification plan gives for each why no port-visible behaviour that the specification defines can show it.
- The antenna figures of 90 abstract pins changed from 1.0 to 1.1, so the chip's antenna check must be run again with the 1.1 abstract.
