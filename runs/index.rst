Runs
====

Every run that decided something has a record in this folder. Slack is at the slow corner for setup and at the fast corner for hold, in the func mode, with 5% derate and 0.3 ns setup uncertainty. Placement figures use ideal clocks and estimated parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 12 9 9 9 9 9 13 14

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lanes 4, default multipliers
     - synthesis
     -
     -
     -
     -
     -
     - 1,044,869
     - Lane count from the first synthesis
   * - lanes 3, default multipliers
     - synthesis
     -
     -
     -
     -
     -
     - 854,533
     - Lane count from the first synthesis
   * - lanes 4, Booth
     - synthesis
     -
     -
     -
     -
     -
     - 921,565
     - Lane count from the first synthesis
   * - lanes 3, Booth
     - synthesis
     -
     -
     -
     -
     -
     - 751,691
     - Lane count from the first synthesis
   * - place-1, lanes 4
     - placement
     - +0.428
     - 0
     - -0.273
     -
     -
     -
     - First placement
   * - place-2, lanes 3, default multipliers
     - placement
     - +0.297
     - 0
     - -0.267
     -
     -
     - 857,019 (cells at synthesis)
     - First placement
   * - place-3, lanes 3, Booth
     - placement
     - +0.679
     - 0
     - -0.275
     -
     -
     - 865,598
     - First clock tree and route
   * - route-1 at the tree
     - clock tree
     - +0.529
     - 0
     - +0.046
     -
     -
     - 965,771
     - First clock tree and route
   * - route-1 at global route
     - global route
     - +0.301
     - 0
     - +0.023
     - 0
     -
     - 967,474
     - First clock tree and route
   * - route-1, final
     - GDS
     - +0.924
     - 0
     - -0.008
     - 0
     - 0
     - 967,518
     - First clock tree and route
   * - route-1, sign-off timing
     - GDS
     - +0.580
     - 0
     - -0.021
     - 0
     - 0
     - 967,518
     - First sign-off timing
   * - route-1, whole sign-off
     - GDS
     - +0.580
     - 0
     - -0.021
     - 0
     - 0
     - 967,518
     - First full sign-off
   * - route-1 after make eco
     - GDS
     - +0.590
     - 0
     - +0.017
     - 0
     -
     -
     - ECO stage
   * - route-2 at global route
     - global route
     - +0.189
     - 0
     - -0.004
     - 0
     -
     -
     - Second route
   * - route-2, sign-off timing
     - GDS
     - +0.123
     - 0
     - -0.026
     - 0
     - 0
     -
     - Second route
   * - route-3 at global route
     - global route
     - +0.077
     - 0
     - +0.055
     - 0
     -
     -
     - Sign-off of route-3
   * - route-3, whole sign-off
     - GDS
     - +0.804
     - 0
     - +0.019
     - 0
     - 0
     - 975,249
     - Sign-off of route-3
   * - route-4 at global route
     - global route
     - +0.199
     - 0
     - +0.004
     - 0
     -
     -
     - Clock distribution by trunk, H-tree and insertion targets
   * - route-4, whole sign-off
     - GDS
     - +0.013
     - 0
     - -0.009
     - 0
     - 0
     - 1,010,523
     - Clock distribution by trunk, H-tree and insertion targets
   * - route-4 after make eco, partial sign-off
     - GDS
     - +0.022
     - 0
     - +0.026
     - 0
     -
     -
     - Clock distribution by trunk, H-tree and insertion targets
   * - route-4 after the corrected make eco (its own extraction; sign-off routing, parasitics and antenna pass)
     - GDS
     - +0.016
     - 0
     - +0.029
     - 0
     -
     -
     - ECO stage
   * - route-5 at global route
     - global route
     - +0.198
     - 0
     - +0.025
     - 0
     -
     -
     - Sign-off of route-5
   * - route-5 after make eco, release sign-off (make signoff SIGNOFF_RELEASE=--release, 00a34c1)
     - GDS
     - +0.318
     - 0
     - +0.032
     - 0
     - 0
     - 1,013,466
     - Sign-off of route-5; Release 1.0
   * - 1.1 at global route
     - global route
     - +0.776
     - 0
     - +0.072
     - 0
     -
     -
     - Release 1.1: clock power recovery
   * - 1.1 after make eco, sign-off with --record (a44e90b flow, empty build)
     - GDS
     - +0.750
     - 0
     - +0.056
     - 0
     - 0
     - 941,170
     - Release 1.1: clock power recovery
   * - 1.1 release run (make signoff SIGNOFF_RELEASE=--release, clean checkout of 54bc9a4, empty build)
     - GDS
     - +0.750
     - 0
     - +0.056
     - 0
     - 0
     - 941,170
     - Release 1.1: clock power recovery
   * - 1.1 global route against the extraction before the ECO (make correlation on the release run's layout)
     - global route
     - +0.774
     - 0
     -
     - 0
     -
     -
     - Global route against extraction
   * - 1.2 ECO, first result (partial sign-off: fanout failed on 24 nets of 1.1)
     - GDS
     - +0.723
     - 0
     - +0.056
     - 0
     -
     - 941,940
     - Release 1.2: saturation flag ECO
   * - 1.2 ECO with clones and diodes, sign-off with --record (make eco-signoff, SIGNOFF PASS)
     - GDS
     - +0.746
     - 0
     - +0.056
     - 0
     - 0
     - 942,120
     - Release 1.2: saturation flag ECO
   * - 1.2 release run (make eco-signoff SIGNOFF_RELEASE=--release, clean checkout of 2dee3a0, build folder with only 1.1's stages, SIGNOFF PASS)
     - GDS
     - +0.746
     - 0
     - +0.056
     - 0
     - 0
     - 942,120
     - Release 1.2: saturation flag ECO
   * - 1.2 clock pins against 1.1 (make clock-pin-compare, make leaf-coupling on the release run's databases; 438 pins slower, fails)
     - GDS
     -
     -
     -
     -
     -
     -
     - Release 1.2: saturation flag ECO
   * - fbrx4 first synthesis (make synth LEVEL=fbrx4)
     - synthesis
     -
     -
     -
     -
     -
     - 926,433
     - fbrx4: first synthesis and outline
   * - fbrx4 place-1 (make place LEVEL=fbrx4)
     - placement
     - +0.685
     - 0
     - -0.270
     -
     -
     - 1,003,573
     - fbrx4: first placement
   * - fbrx4 pass-1 at global route (make final LEVEL=fbrx4)
     - global route
     - +0.460
     - 0
     - +0.075
     - 0
     -
     -
     - fbrx4: first full pass
   * - fbrx4 pass-1, routed base (flow extraction)
     - GDS
     - +0.843
     - 0
     - +0.056
     - 0
     - 0
     - 1,159,291
     - fbrx4: first full pass
   * - fbrx4 pass-1 ECO (make eco LEVEL=fbrx4), whole sign-off run
     - GDS
     - +0.456
     - 0
     - +0.062
     - 0
     - 0
     - 1,159,376
     - fbrx4: first full pass
   * - fbrx13 pass-1 at global route (make eco LEVEL=fbrx13)
     - global route
     - +0.515
     - 0
     - +0.078
     - 0
     -
     -
     - Release 1.3: memory request and reset mend
   * - fbrx13 pass-1, routed base (flow extraction)
     - GDS
     - +0.906
     - 0
     - +0.067
     - 0
     - 0
     - 948,726
     - Release 1.3: memory request and reset mend
   * - fbrx13 pass-1 ECO, make signoff13 with --record
     - GDS
     - +0.812
     - 0
     - +0.057
     - 0
     - 0
     -
     - Release 1.3: memory request and reset mend
   * - fbrx4 pass-2 at global route (make eco LEVEL=fbrx4)
     - global route
     - +0.571
     - 0
     - +0.080
     - 0
     -
     -
     - fbrx4: second pass, with the release 1.3 mend
   * - fbrx4 pass-2, routed base (flow extraction)
     - GDS
     - +0.848
     - 0
     - +0.057
     - 0
     - 0
     - 1,158,300
     - fbrx4: second pass, with the release 1.3 mend
   * - fbrx4 pass-2 ECO, make signoff4 with --record
     - GDS
     - +0.121
     - 0
     - +0.056
     - 0
     - 0
     -
     - fbrx4: second pass, with the release 1.3 mend
   * - fbrx13 pass-2 at global route (make eco LEVEL=fbrx13)
     - global route
     - +0.424
     - 0
     - +0.082
     - 0
     -
     -
     - Release 1.3: short core reset
   * - fbrx13 pass-2, routed base (flow extraction)
     - GDS
     - +0.899
     - 0
     - +0.040
     - 0
     - 0
     - 947,699
     - Release 1.3: short core reset
   * - fbrx13 pass-2 ECO and clock-slew, make signoff13 with --record
     - GDS
     - +0.597
     - 0
     - +0.033
     - 0
     - 0
     - 947,757
     - Release 1.3: short core reset
   * - fbrx4 pass-3 at global route (make eco LEVEL=fbrx4)
     - global route
     - +0.612
     - 0
     - +0.081
     - 0
     -
     -
     - Release 1.3: short core reset
   * - fbrx4 pass-3, routed base (flow extraction)
     - GDS
     - +0.986
     - 0
     - +0.070
     - 0
     - 0
     - 1,156,480
     - Release 1.3: short core reset
   * - fbrx4 pass-3 ECO and clock-slew, make signoff4 with --record
     - GDS
     - +0.192
     - 0
     - +0.069
     - 0
     - 0
     - 1,156,522
     - Release 1.3: short core reset
