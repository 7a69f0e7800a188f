# fbrx

fbrx is a filter-bank multicarrier receive demodulator slice for a TEDS base-station baseband chip. It takes the down-converted samples of 24 slot-aligned streams (12 carriers of up to 150 kHz, two diversity branches each), windows and folds them through the root-raised-cosine prototype, runs a direct DFT with a per-symbol rotation for each stream and symbol, replaces the sync and pilot positions by channel samples, and sends the subcarrier results and the burst estimates of frequency offset and timing to the equalizer. It is one flat IHP SG13G2 block at 103 MHz with three lanes, six SRAMs and about 47,000 standard cells, written in SystemVerilog and implemented with OpenROAD-flow-scripts and the project's own Tcl.

![placed layout](doc/layout.png)

The picture shows the placed design of run place-2 (flow/picture.py). The three banks sit along the south edge with the lanes above them, the tap and coefficient memories on the north edge at the middle of the lane array, and the pilot memory and the control region at the west end.

**Status: not signed off.** The design has been taken through placement. The clock tree, routing, GDS and the whole sign-off run are the next work, and each open item is listed below.

## Targets

| target (Requirements) | limit | measured | run, commit |
|---|---|---|---|
| clock | 9.708 ns (103 MHz), slow corner, 5% OCV, 0.3 ns setup uncertainty | +0.297 ns worst setup slack after placement, ideal clocks | place-2, a34ef09 |
| hold, fast corner | 0 ns | -0.267 ns before any hold repair | place-2, a34ef09 |
| throughput | 24,000 cycles for one symbol of all streams | 20,951 cycles at N = 48; 23,361 in the worst mix with the burst trailer | bench runs workload and mixed48, fd4c976 |
| backpressure | results bit-identical with random ready | bit-identical over five symbols of all 24 streams | bench run workload, random ready, fd4c976 |
| starting utilization | 53% | 53.3% of the core at the synthesized area, outline 4.000 : 1 | scripts/utilization.tcl on place-2, 1da06d1 |
| clock gating | at least 85% of flip-flops | 98.5% (6,439 of 6,534) | scripts/gating_share.tcl on place-2, 1da06d1 |
| scan | every flip-flop on a chain, shifted at 25 MHz | 6,534 of 6,534 on eight chains (seven of 912 to 920, one of 94) | scripts/scan_shift.py on place-2, 1da06d1 |
| reset | no control output unknown after reset | none in 1,500 cycles (Icarus, four-state) | scripts/reset_xcheck.py, 1da06d1 |
| SRAM read path (DR5) | non-negative slack with A_CLK lag up to 0.3 ns | +1.146 ns worst (bank 0), ideal clocks | place-2, a34ef09 |
| port budgets | samples in 4.4 ns, ready 5.3 ns, results 3.9 ns, ring 16 ns | constraints pass signoff --early (sdc, constrained, exceptions) | place-2, a34ef09 |
| core skew | 0.6 ns | not measured: no clock tree yet | |
| static IR drop | 3% per rail | not measured: no routed database yet | |
| cells | about 33,000 | 57,819 logic cells without ABC buffers and ties (Booth multipliers: 46,975) | place-2, lane count record |

Bench, coverage and mutants come from `signoff run signoff/fbrx.toml --only lock,design,bench,coverage,mutants`: all twelve runs pass, coverage is 99.9% of lines and 99.3% of branches, and 27 of 30 mutants and 19 of 20 in control logic are caught.

## Tools

The project needs the machine's `signoff` command (the sign-off, configured in signoff/), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, Tcl, jq and GNU make, and the IHP SG13G2 PDK in $PDK_ROOT. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | what CI runs: model self-check, function checks (lock, design, bench, coverage, mutants), the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `make cases` | regenerates tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | the flow stages; a stage is redone when the content of its inputs changes |
| `make checks` | the project's own checks (scan shift, reset X, skew, SRAM clock, gating share, utilization) |
| `make checks-fail` | shows each own check failing on its bad input |
| `make signoff` | the whole sign-off run |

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

- Clock tree, hold repair, routing, GDS and the full sign-off run, with skew, IR drop, DRC and LVS.
- The cell count is above the planned 33,000 at either lane count. Booth multipliers, which the flow uses from commit onward, bring it to about 47,000.
- Four mutants survive. The verification plan gives for each why no port-visible behaviour that the specification defines can show it.
