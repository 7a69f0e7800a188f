# fbrx

fbrx is a filter-bank multicarrier receive demodulator slice for a TEDS base-station baseband chip. It takes the down-converted samples of 24 slot-aligned streams (12 carriers of up to 150 kHz, two diversity branches each), windows and folds them through the root-raised-cosine prototype, runs a direct DFT with a per-symbol rotation for each stream and symbol, replaces the sync and pilot positions by channel samples, and sends the subcarrier results and the burst estimates of frequency offset and timing to the equalizer. It is one flat IHP SG13G2 block at 103 MHz with three lanes, six SRAMs and about 47,000 logic cells, written in SystemVerilog and implemented with OpenROAD-flow-scripts and the project's own Tcl.

![routed layout](doc/layout.png)

The picture shows the routed design of run route-4 (make layout draws it with flow/picture.tcl, and make picture reduces it). The three banks sit along the south edge with the lanes above them, the tap and coefficient memories on the north edge at the middle of the lane array, and the pilot memory and the control region at the west end. clk enters on the east edge, and its trunk runs to the middle of the registers, where an H-tree feeds eight taps along the block.

**Status: not signed off.** Layout route-4, with the designed clock distribution, went through make signoff from a clean checkout of commit 861b5f7, which kept the layout stages by their content stamps. The sign-off command passed 27 checks and failed two: hold at the fast corner misses by 0.009 ns at two SRAM data pins of the pilot memory, and six register clock pins have 188 ps edges at the typical corner against 150 ps, all behind one padding buffer of the clock targets. Core skew, the target that route-3 missed, passes at 0.593 ns. The scripted ECO (make eco) now sizes that buffer up and repairs the two hold endpoints. A partial sign-off run on its result passed slack, clocks and electrical, but its rerouting left the clock trunk net clknet_trunk open with a Metal5 minimum-area fault, so that result cannot be signed off. drc, lvs and a whole run on an ECO result have not been made. Both misses stand in signoff/pending.

## RTL freeze

The RTL is frozen. Its last change is commit 1da06d1, and route-3 and route-4 were built from it. The outline that 53% of the core gives at the synthesized area is fixed: die 3,794.88 x 948.78 um (3,600,506 um2), core 3,759.36 x 910.98 um (3,424,702 um2), 4.000 : 1. The die area stands as a goal in the locked limits, and the die and core areas as goals in signoff/fbrx.toml. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets

Figures are from the sign-off command on the routed layout of route-4, run by make signoff from a clean checkout of commit 861b5f7 (runs, Clock distribution by trunk, H-tree and insertion targets), unless another run is named.

| target (Requirements) | limit | measured | run, commit |
|---|---|---|---|
| clock, setup | 9.708 ns (103 MHz), slow corner, 5% OCV, 0.3 ns uncertainty | +0.013 ns worst slack in func (at the enable of a clock gate), +8.638 ns in shift | route-4 sign-off, 861b5f7 |
| hold | 0 ns at every corner, 0.05 ns uncertainty | **-0.009 ns at the fast corner (two SRAM data pins); +0.028 ns typical, +0.030 ns slow** | route-4 sign-off, 861b5f7 |
| slew, capacitance, fanout | Liberty limits, fanout 8 on clocks too | no pin over its limit; every port buffered; no clock net over 8 loads (antenna diodes aside) | route-4 sign-off, 861b5f7 |
| clock pin slew | 150 ps at the typical corner | **188 ps at six register clock pins behind one padding buffer** | route-4 sign-off, 861b5f7 |
| core skew | 0.6 ns | 0.593 ns on the flow's extraction with the 5% derate (scripts/clock_skew.tcl); 0.588 ns on the sign-off command's figure; 0.356 ns typical, 0.239 ns fast | route-4, make clock-report |
| SRAM clock (DR5) | A_CLK lags its capture registers by at most 0.3 ns | 0.019 ns worst lag | scripts/sram_clock.tcl on route-4 |
| throughput | 24,000 cycles for one symbol of all streams | 20,951 cycles at N = 48; 23,361 in the worst mix with the burst trailer | bench runs workload and mixed48 |
| backpressure | results bit-identical with random ready | bit-identical over five symbols of all 24 streams | bench run workload, random ready |
| starting utilization | 53% | 52.94% of the core at the synthesized area, outline 4.000 : 1 | scripts/utilization.tcl on route-4 |
| clock gating | at least 85% of flip-flops | 98.6% of flip-flops behind a clock gate | scripts/gating_share.tcl on route-4 |
| scan | every flip-flop on a chain, shifted at 25 MHz | 6,515 of 6,515 flip-flops shifted through the eight chains | scripts/scan_shift.py on the route-4 netlist |
| reset | no control output unknown after reset | none in 1,500 cycles (Icarus, four-state) | scripts/reset_xcheck.py |
| port budgets | samples in 4.4 ns, ready 5.3 ns, results 3.9 ns, ring 16 ns | met in both modes at every corner (port skew 0.326 ns) | route-4 sign-off, 861b5f7 |
| power | (reported) | 52.4 mW at the typical corner in the workload, 23.7 mW of it in the clock network (route-3: 48.5 and 19.9 mW) | route-4 sign-off |
| static IR drop | 3% per rail | 1.74 mV (0.14%), fed over the 50 TopMetal1 straps of each net | route-4 sign-off |
| DRC, LVS | no violation, no waiver | 0 DRC violations (density not checked), LVS clean with the SRAMs as black boxes | route-4 sign-off |
| routing | signals on Metal1 to Metal5 | 0 router violations, 0 antenna violations, no signal above Metal5, no open or short | route-4 sign-off |
| cells | planned about 47,000 at three lanes, at most 66,000 | 47,060 logic cells at synthesis without ABC buffers and ties, 60,318 cells placed and routed without fill | route-4 |
| rtl check | every compare point proved | no retimed register; 460 of 21,472 compare points undecided (448 multiplier product bits and 12 bits behind them), checked on 20,000 random cycles | route-4 sign-off |
| coverage, mutants | (reported) | 99.9% of lines, 99.3% of branches; 90% of mutants and 95% of control mutants caught, four survivors explained in the verification plan (Surviving mutants) | route-4 sign-off |

## Tools

The project needs the machine's `signoff` command (the sign-off, configured in signoff/), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, Tcl, jq, GNU make and ImageMagick (for the README picture), and the IHP SG13G2 PDK in $PDK_ROOT. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs: model self-check, function checks (lock, design, bench, coverage, mutants), the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `make cases` | regenerates tests/cases from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages; a stage is redone when the content of its inputs changes |
| `make layout` | the flow to GDS with the layout picture |
| `make eco` | the scripted ECO on the routed database (variant eco): port buffers, pins over their limits, clock padding buffers before more than four registers, and hold, found by query |
| `make checks` | the project's own checks (scan shift, reset X, skew, SRAM clock, gating share, utilization) |
| `make checks-fail` | shows each own check failing on its bad input |
| `make clock-report` | insertion delay, core and lane skew, SRAM and ring_clk arrivals at every corner, and the clock network's cells |
| `make views`, `make views-check-fails` | the hand-off views in build/views and their check failing on a bad copy |
| `make views-compare`, `make views-compare-fails` | the timing models against flat timing of the netlist with its parasitics, port by port, and the nominal model failing that comparison |
| `make signoff` | the layout, the whole sign-off run, the own checks, the clock report and the hand-off views with their comparison; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |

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
| constraints/ | the SDC of the func and shift modes |
| flow/ | ORFS settings, the project's hooks, the clock distribution, the ECO and the hand-off views |
| scripts/ | the project's own checks and the clock report |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review and verification plan |
| runs/ | the run table, a record of each run that decided something, and signoff.csv |

## Open items

- Route-4 is not signed off. Hold at the fast corner misses by 0.009 ns at u_pilot/u_store A_DIN[9] and A_DIN[5], and six register clock pins behind the padding buffer clk_delay_71323468 have 188 ps edges at the typical corner. make eco mends both, but its incremental routing broke clknet_trunk, the non-default-rule net between the trunk and the H-tree; the cause has not been analyzed. Either the ECO must leave that net alone, or the clock targets must size group buffers in the flow, followed by a whole sign-off run.
- Core skew passes at 0.593 ns, above the aim of 0.5 ns. The latest registers are the core reset synchronizer's, which the clock targets padded 0.05 ns past the latest branch, and the earliest are lane 2's, whose branch came out earlier after routing than on placement estimates.
- The insertion delay rose from 2.74 to 3.93 ns (mean at the slow corner), and setup slack fell from +0.804 to +0.013 ns. The worst path ends at the enable of a clock gate, whose clock arrives 1.1 ns before that of the register launching the enable.
- The clock targets added 795 padding cells, and the clock network has 3,626 cells on clk against 2,349 on route-3.
- In the rtl check, 460 of 21,472 compare points (448 multiplier product bits and 12 bits behind them) rest on random cycles rather than a proof, because the solver does not settle the Booth multipliers within its limits.
- After route-4, the procedure that reads clock arrivals moved into flow/clock_arrival.tcl, which the clock targets and the own checks share. It is an input of the clock tree stage, so the next make signoff redoes the layout from that stage.
- Release 1.0 has not been made: it needs a whole sign-off at SIGNOFF PASS, a run whose record check compares with runs/signoff.csv, and `signoff run --release`.
- IR drop is computed with each supply held ideal along its 50 TopMetal1 straps, the sign-off command's default for a block. A run with feeds only where the chip's TopMetal2 grid crosses the straps has not been made. DRC density was not checked by the command.
- Four mutants survive. The verification plan gives for each why no port-visible behaviour that the specification defines can show it.
