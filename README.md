# fbrx

fbrx is a filter-bank multicarrier receive demodulator slice for a TEDS base-station baseband chip. It takes the down-converted samples of 24 slot-aligned streams (12 carriers of up to 150 kHz, two diversity branches each), windows and folds them through the root-raised-cosine prototype, runs a direct DFT with a per-symbol rotation for each stream and symbol, replaces the sync and pilot positions by channel samples, and sends the subcarrier results and the burst estimates of frequency offset and timing to the equalizer. It is one flat IHP SG13G2 block at 103 MHz with three lanes, six SRAMs and about 47,000 logic cells, written in SystemVerilog and implemented with OpenROAD-flow-scripts and the project's own Tcl.

![routed layout](doc/layout.png)

The picture shows the routed design of run route-3 (make layout draws it with flow/picture.tcl, and make picture reduces it). The three banks sit along the south edge with the lanes above them, the tap and coefficient memories on the north edge at the middle of the lane array, and the pilot memory and the control region at the west end. The clock trunk runs from the east edge along the logic band.

**Status: SIGNOFF PASS on route-3, with one own target missed.** make signoff, run from a clean checkout, built the layout and the sign-off command passed every check on it (29 passed, none pending). Of the project's own checks, core skew misses its limit (0.664 ns against 0.6 ns) and stands in signoff/pending. The others pass.

## RTL freeze

The RTL is frozen. Its last change is commit 1da06d1, and route-3 was built from it. The outline that 53% of the core gives at the synthesized area is fixed: die 3,794.88 x 948.78 um (3,600,506 um2), core 3,759.36 x 910.98 um (3,424,702 um2), 4.000 : 1. The die and core areas stand as goals in signoff/fbrx.toml. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets

Figures are from the sign-off command on the routed layout of route-3, built from a clean checkout (runs, Sign-off of route-3), unless another run is named.

| target (Requirements) | limit | measured | run, commit |
|---|---|---|---|
| clock, setup | 9.708 ns (103 MHz), slow corner, 5% OCV, 0.3 ns uncertainty | +0.804 ns worst slack in func, +8.536 ns in shift | route-3 sign-off, 812d833 |
| hold | 0 ns at every corner, 0.05 ns uncertainty | +0.019 ns at the fast corner, +0.036 ns typical, +0.073 ns slow | route-3 sign-off, 812d833 |
| slew, capacitance, fanout | Liberty limits, fanout 8 on clocks too | no pin over its limit; every port buffered; clock pin slew 134 ps at typical (150) | route-3 sign-off, 812d833 |
| core skew | 0.6 ns | **0.664 ns** on the flow's extraction (scripts/clock_skew.tcl); the sign-off command's own figure is 0.619 ns | route-3, 812d833 |
| SRAM clock (DR5) | A_CLK lags its capture registers by at most 0.3 ns | 0.031 ns worst lag; read slack +1.046 ns worst (bank 0) | scripts/sram_clock.tcl on route-3 |
| throughput | 24,000 cycles for one symbol of all streams | 20,951 cycles at N = 48; 23,361 in the worst mix with the burst trailer | bench runs workload and mixed48 |
| backpressure | results bit-identical with random ready | bit-identical over five symbols of all 24 streams | bench run workload, random ready |
| starting utilization | 53% | 52.84% of the core at the synthesized area, outline 4.000 : 1 | scripts/utilization.tcl on route-3 |
| clock gating | at least 85% of flip-flops | 98.6% (6,424 of 6,516) | scripts/gating_share.tcl on route-3 |
| scan | every flip-flop on a chain, shifted at 25 MHz | 6,516 of 6,516 on eight chains (seven of 913 to 923, one of 91) | scripts/scan_shift.py on the route-3 netlist |
| reset | no control output unknown after reset | none in 1,500 cycles (Icarus, four-state) | scripts/reset_xcheck.py |
| port budgets | samples in 4.4 ns, ready 5.3 ns, results 3.9 ns, ring 16 ns | met in both modes at every corner (port skew 0.402 ns) | route-3 sign-off, 812d833 |
| power | (reported) | 48.5 mW at the typical corner in the workload, 19.9 mW of it in the clock network | route-3 sign-off |
| static IR drop | 3% per rail | 1.50 mV (0.12%) on VDD and 1.00 mV (0.08%) on VSS, fed over the 50 TopMetal1 straps of each net | route-3 sign-off |
| DRC, LVS | no violation, no waiver | 0 DRC violations (density not checked), LVS clean with the SRAMs as black boxes | route-3 sign-off |
| routing | signals on Metal1 to Metal5 | 0 router violations, 0 antenna violations, no signal above Metal5, no open or short | route-3 sign-off |
| cells | about 33,000 | 46,891 logic cells at synthesis without ABC buffers and ties, 58,842 cells placed and routed without fill | route-3 |
| coverage, mutants | (reported) | 99.9% of lines, 99.3% of branches; 90% of mutants and 95% of control mutants caught, four survivors explained in the verification plan (Surviving mutants) | route-3 sign-off |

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
| `make eco` | the scripted ECO on the routed database (variant eco): port buffers, pins over their limits and hold, found by query |
| `make checks` | the project's own checks (scan shift, reset X, skew, SRAM clock, gating share, utilization) |
| `make checks-fail` | shows each own check failing on its bad input |
| `make views`, `make views-check-fails` | the hand-off views in build/views (GDS, LEF, Liberty, netlist, SPEF, SDC), and their check failing on a bad copy |
| `make signoff` | the layout, the whole sign-off run, the own checks and the hand-off views; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |

.ci/run installs what is missing and calls `make ci`. build/ holds every result and can be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| model/ | the bit-exact reference model, its self-check and the case generator |
| tb/ | the self-checking top-level testbench |
| tests/cases/ | generated test cases, and bad inputs of the own checks |
| constraints/ | the SDC of the func and shift modes |
| flow/ | ORFS settings, the project's hooks, the ECO and the hand-off views |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review and verification plan |
| runs/ | the run table, a record of each run that decided something, and signoff.csv |

## Open items

- Core skew is 0.664 ns against 0.6 ns on route-3 (scripts/clock_skew.tcl, flow extraction; the sign-off command's own figure is 0.619 ns). The tree builder balances gated branches against free ones only coarsely. It stands in signoff/pending.
- The cell count, 46,891 logic cells, is 42% above the planned 33,000 at the lane count that comes nearest it. The locked limit is 66,000 cells, twice the requirement's figure, which looks misstated; nothing fails under it.
- With three lanes the slice carries 24 streams and six SRAMs, not the 32 streams and seven SRAMs of the four-lane plan.
- IR drop is computed with each supply held ideal along its 50 TopMetal1 straps, the sign-off command's default for a block. A run with feeds only where the chip's TopMetal2 grid crosses the straps has not been made. DRC density was not checked by the command.
- In the rtl check, 500 of 21,472 compare points rest on random cycles, and u_ring.cross_req, behind the register listed under [[retimed]], never changed in them.
- The ECO stage was tried on route-1 and route-2, where sign-off timing, routing and antenna passed on its results; drc and lvs were not run on an ECO result. Route-3 needed no ECO.
- The hand-off timing models carry no on-chip variation, there is no model of the shift mode, and the abstract has no antenna figures (Integration notes, Hand-off views).
- Four mutants survive. The verification plan gives for each why no port-visible behaviour that the specification defines can show it.
