Release 1.0
===========

Release 1.0 is commit 00a34c1. Its clean checkout, placed at the path of the working checkout so that the flow's content stamps in the shared build folder applied, ran:

::

    git clone <repository> fbrx && cd fbrx && ln -s <build folder> build
    make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=14

make signoff kept every flow stage and the ECO by their content stamps (route-5 and its ECO, Sign-off of route-5), ran signoff run signoff/fbrx.toml -j 14 --release on the ECO's database and GDS, then the own checks, the clock report, the hand-off views, their check and their comparison with flat timing. No [--record] was given, so the record check compared the run with runs/signoff.csv as committed in 00a34c1.

Verdict
-------

The sign-off command (version 1.6d) took 35 min 31 s, drc being the longest check (2,110 s), and the whole make signoff 52 min, from 02:58 to 03:50 on the machine's clock, with the views' timing models written one corner and mode at a time.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  electrical   19 of 19 items passed, 165 s
    PASS  slack        42 of 42 items passed, 174 s
    PASS  corners      12 of 12 items passed, 176 s
    PASS  crossings    6 of 6 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  macros       19 of 19 items passed, 244 s
    PASS  constrained  19 of 19 items passed, 298 s
    PASS  clocks       16 of 16 items passed, 298 s
    PASS  exceptions   3 of 3 items passed, 299 s
    PASS  sdc          23 of 23 items passed, 300 s
    PASS  mutants      2 of 2 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 415 s
    PASS  power        4 of 4 items passed, 1034 s
    PASS  ir           2 of 2 items passed, 1546 s
    PASS  routing      6 of 6 items passed, 1563 s
    PASS  lvs          13 of 13 items passed, 1984 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  rtl          7 of 7 items passed, 2113 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_symbol_cycles=20951 bench_mixed_cycles=23361 synth_cells=50936 die_area_um2=3.6005e+06 core_area_um2=3.4247e+06 cell_area_um2=1.0135e+06 wire_length_um=2.8502e+06 power_mw=53.17 period_ns=9.708 setup_slack_ns=0.31844 hold_slack_ns=0.031989 timed_endpoints=38547 exceptions=14 excepted_endpoints=358 max_delays_ns=9.708
    SIGNOFF PASS fbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report (build/signoff/fbrx/report.json) gives release true. The record check compared 15 figures with runs/signoff.csv, every one equal to its recorded value or within 0.001 mW (power). Notes of the run that say what was left out:

- drc: the SRAMs are black boxes, not checked inside; the kit's extra rules were not run, since the release has over 10,000 cells; density was not checked.
- lvs: the SRAMs are black boxes.
- rtl: compared with scan_en = 0, scan outputs not compared; 460 of 21,472 compare points rest on 20,000 random cycles (the Booth multiplier product bits of the lanes and pilot and 12 bits behind them), not a proof.
- equiv: compared with scan_en = 0.
- mutants: four survivors, the ones the verification plan explains (Surviving mutants).
- power: activity from a run without cell delays, so glitch power is left out.
- ir: static, each supply held ideal over its 50 TopMetal1 straps.

Own checks
----------

::

    6515 of 6515 flip-flops lie on working chains
    CHECK scan_shift 6515 6515 PASS
    CHECK reset_xcheck 0 0 PASS
    CHECK clock_skew 0.572 0.6 PASS
    CHECK sram_clock 0.020 0.3 PASS
    CHECK gating_share 98.6 85.0 PASS
    CHECK utilization 52.94 53.0 PASS

Clock report
------------

::

                          clk flip-flops       core       lane            SRAM A_CLK           ring_clk flip-flops
    corner  earliest      mean    latest       skew       skew   earliest     latest  earliest    latest      skew
    slow       3.703     3.979     4.275      0.572      0.469      3.774      4.082     1.453     1.571     0.118
    typ        2.395     2.568     2.746      0.350      0.276      2.442      2.620     0.926     1.004     0.078
    fast       1.668     1.786     1.896      0.228      0.187      1.704      1.823     0.642     0.696     0.054

Hand-off views
--------------

make views wrote into build/views: fbrx.gds, fbrx.lef, fbrx.v, fbrx_slow.spef, fbrx_typ.spef, fbrx_fast.spef, fbrx_slow_func.lib, fbrx_slow_shift.lib, fbrx_typ_func.lib, fbrx_typ_shift.lib, fbrx_fast_func.lib, fbrx_fast_shift.lib, fbrx_func.sdc and fbrx_shift.sdc (Integration notes, Hand-off views). None of them is committed. Its check and the comparison of the models with flat timing printed:

::

    netlist: 155 ports
    abstract: 3794880 x 948780 database units, 155 signal pins, supplies VSS GROUND VDD POWER
    abstract: obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    antenna: ANTENNADIFFAREA on 11 inputs, 2.0154 to 2.0154 um2
    antenna: ANTENNAGATEAREA on 59 inputs, 0.1092 to 1.4508 um2
    antenna: ANTENNAPARTIALMETALAREA on 63 inputs, 0.1440 to 263.9960 um2
    antenna: ANTENNADIFFAREA on 92 outputs, 0.7086 to 1.4136 um2
    antenna: ANTENNAPARTIALMETALAREA on 92 outputs, 4.0040 to 248.0520 um2
    antenna: no gate area on the unread inputs {s_axis_tdata[14]} {s_axis_tdata[15]} {s_axis_tdata[30]} {s_axis_tdata[31]}
    clock-to-output in func: 92 outputs, largest at scan_out[6]: 6.737 ns slow, 4.278 ns typical, 2.882 ns fast
    clock-to-output in shift: 92 outputs, largest at scan_out[6]: 6.736 ns slow, 4.278 ns typical, 2.882 ns fast
    views check: passed
    views compare: slow_func: every port within 0.010 ns
    views compare: slow_shift: every port within 0.010 ns
    views compare: typ_func: every port within 0.010 ns
    views compare: typ_shift: every port within 0.010 ns
    views compare: fast_func: every port within 0.010 ns
    views compare: fast_shift: every port within 0.010 ns

The largest difference between a model and flat timing was 0.006 ns, at ring_out_data[0] (slow and fast) and ring_out_data[2] (typical), in both modes.

make signoff ended with status 0. Afterwards, make views-check-fails and make views-compare-fails were run on the same views: the view check failed on its bad copy (among others, a model without its derate statement and an output not fastest at the fast corner), and the comparison failed on the nominal model (106 slacks more than 0.010 ns off at the typical corner in func, the worst the hold slack of scan_in[0], 0.131 ns apart), as each must.

CI
--

.ci/run on a separate clean clone of 00a34c1 with an empty HOME, started at low priority while the sign-off command ran, passed in 18 min 41 s.
