# fbrx

fbrx is a filter-bank multicarrier receive demodulator slice for a TEDS base-station baseband chip. It takes the down-converted samples of 24 slot-aligned streams (12 carriers of up to 150 kHz, two diversity branches each), windows and folds them through the root-raised-cosine prototype, runs a direct DFT with a per-symbol rotation for each stream and symbol, replaces the sync and pilot positions by channel samples, and sends the subcarrier results and the burst estimates of frequency offset and timing to the equalizer. It is one flat IHP SG13G2 block at 103 MHz with three lanes, six SRAMs and about 47,000 standard cells, written in SystemVerilog and implemented with OpenROAD-flow-scripts and the project's own Tcl.

![routed layout](doc/layout.png)

The picture shows the routed design of run route-1 (make layout draws it with flow/picture.tcl, and make picture reduces it). The three banks sit along the south edge with the lanes above them, the tap and coefficient memories on the north edge at the middle of the lane array, and the pilot memory and the control region at the west end. The clock trunk runs from the east edge along the logic band.

**Status: not signed off.** The design has been taken to GDS once. On that layout the core skew, one hold endpoint, some SRAM pin loads and the scan port buffers miss their limits, and the whole `signoff` run has not been made yet. Each open item is listed below.

## Targets

Timing figures are from the timing group of the sign-off command on the routed layout (runs, First sign-off timing), others as noted.

| target (Requirements) | limit | measured | run, commit |
|---|---|---|---|
| clock, setup | 9.708 ns (103 MHz), slow corner, 5% OCV, 0.3 ns uncertainty | +0.580 ns worst slack in func, +8.568 ns in shift | signoff --only timing on route-1, 2627377 |
| hold | 0 ns at every corner, 0.05 ns uncertainty | -0.021 ns at one of 13,705 endpoints at the fast corner (a scan input in u_intake), +0.045 ns at typical | signoff --only timing on route-1, 2627377 |
| slew, capacitance, fanout | Liberty limits, fanout 8 on clocks too | 4 SRAM input pins over their slew limit, 27 SRAM output pins over 64 fF, 12 scan ports without a buffer | signoff --only timing on route-1, 2627377 |
| core skew | 0.6 ns | 0.636 ns on the flow's extraction (0.479 ns at the tree on estimated parasitics); the sign-off command's own figure is 0.603 ns | scripts/clock_skew.tcl on route-1 |
| SRAM clock (DR5) | A_CLK lags its capture registers by at most 0.3 ns | 0.129 ns worst; read slack +0.902 ns worst (bank 0) | scripts/sram_clock.tcl on route-1 |
| throughput | 24,000 cycles for one symbol of all streams | 20,951 cycles at N = 48; 23,361 in the worst mix with the burst trailer | bench runs workload and mixed48, fd4c976 |
| backpressure | results bit-identical with random ready | bit-identical over five symbols of all 24 streams | bench run workload, random ready, fd4c976 |
| starting utilization | 53% | 53.01% of the core at the synthesized area, outline 4.000 : 1 | scripts/utilization.tcl on route-1 |
| clock gating | at least 85% of flip-flops | 98.5% (6,439 of 6,534) | scripts/gating_share.tcl on place-2, 1da06d1 |
| scan | every flip-flop on a chain, shifted at 25 MHz | 6,534 of 6,534 on eight chains (seven of 912 to 920, one of 94) | scripts/scan_shift.py in CI, 608ef87 |
| reset | no control output unknown after reset | none in 1,500 cycles (Icarus, four-state) | scripts/reset_xcheck.py, 1da06d1 |
| port budgets | samples in 4.4 ns, ready 5.3 ns, results 3.9 ns, ring 16 ns | the constraints pass signoff --early (sdc, constrained, exceptions) | CI, 608ef87 |
| static IR drop | 3% per rail | about 3.0% (36.4 mV) from the flow's own analysis with its default feed points, an estimate | route-1 |
| routing | no DRC, signals on Metal1 to Metal5 | 0 router violations, 0 antenna violations, no signal above Metal5 | route-1 |
| cells | about 33,000 | 47,249 logic cells at synthesis without ABC buffers and ties, 58,335 cells placed and routed without fill | route-1 |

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
| `make checks` | the project's own checks (scan shift, reset X, skew, SRAM clock, gating share, utilization) |
| `make checks-fail` | shows each own check failing on its bad input |
| `make signoff` | the layout, the whole sign-off run and the own checks |

.ci/run installs what is missing and calls `make ci`. build/ holds every result and can be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| model/ | the bit-exact reference model, its self-check and the case generator |
| tb/ | the self-checking top-level testbench |
| tests/cases/ | generated test cases, and bad inputs of the own checks |
| constraints/ | the SDC of the func and shift modes |
| flow/ | ORFS settings and the project's hooks |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review and verification plan |
| runs/ | the run table and a record of each run that decided something |

## Open items

- The whole `signoff` run on the routed layout has not been made. Of its checks, the function group and the timing group have been run; gate-level simulation, equivalence, power, IR drop, DRC and LVS have not.
- Core skew is 0.636 ns against 0.6 ns on the routed layout. The latest register is the core reset synchronizer's second stage, whose clock pin also has a 194 ps edge at the typical corner against 150 ps.
- One hold endpoint misses by 21 ps at the fast corner, SRAM pins exceed their Liberty slew (coefficient memory A_DIN, up to 0.77 ns against 0.60) and capacitance (A_DOUT, up to 101 fF against 64), twelve scan ports have no buffer, and 19 split clock nets have partial parasitics. These need a scripted ECO on the routed database, and each stands in signoff/pending.
- The cell count is 43% above the planned 33,000 at the lane count that comes nearest it.
- RTL freeze has not been declared, so the outline may still move.
- Four mutants survive. The verification plan gives for each why no port-visible behaviour that the specification defines can show it.
