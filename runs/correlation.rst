Global route against extraction
===============================

On route-5 the flow's timing at global route read +0.198 ns of setup slack at the slow corner in the func mode. The sign-off extraction of the routed base read -0.255 ns at seven clock gate enables of the intake's second FIFO (gen_fifo[1]), and only the ECO's sizing closed them. The global route estimate takes its wires from the global routes and its parasitics from the layer RC of the flow's settings, which until now were the platform's. Both were compared with the extraction, net by net and over the worst 200 setup endpoints, with propagated clocks. The extraction is the one the ECO reads before its edits (the kit's rules, capacitance times 1.12 at the slow corner and 0.88 at the fast one, 20 ohm a cut on Via1 to Via4).

Cause
-----

Per layer, the extraction was fitted against the routed length of each of the 60,286 signal and clock nets. Its resistance came out the same on every routing layer and its cuts at 20 ohm, as the sign-off extraction sets them.

.. list-table:: Layer RC at the slow corner
   :header-rows: 1

   * - layer
     - platform C (fF/um)
     - extracted C (fF/um)
     - platform R (ohm/um)
     - extracted R (ohm/um)
   * - Metal2
     - 0.169
     - 0.165
     - 2.54
     - 0.44
   * - Metal3
     - 0.183
     - 0.172
     - 1.54
     - 0.44
   * - Metal4
     - 0.166
     - 0.137
     - 0.63
     - 0.44
   * - Metal5
     - 0.086
     - 0.190
     - 0.68
     - 0.44
   * - Via1 to Via4
     -
     -
     - 2 a cut
     - 20 a cut

Metal5 carried less than half of its extracted capacitance, cuts a tenth of their resistance, and metal resistance was 1.4 to 5.7 times too high. The platform's figures also leave out the slow corner's factor of 1.12.

Global routes were 23% longer than the routed wires in total (3,216 mm against 2,608 mm for signal nets). Nearly all of that is pin access on Metal2, which a global route counts from the GCell centre. Metal2 was routed to 0.53 of its global length, Metal3 to Metal5 to between 0.98 and 1.00. Nets under 30 um were routed to half their global length and nets over 200 um to 0.97 of it, so detours of the routed wires are small where delay is made.

The clock nets carried 19% more estimated capacitance than extracted (54.2 pF against 45.4 pF), so the estimate put the launch clock 0.25 ns and the capture clock 0.19 ns later than the extraction at the worst endpoints. The trunk and H-tree run mostly on Metal3, which their non-default rule (Metal4 and Metal5) does not cover. Their 23 nets hold 1.31 pF with the platform's figures, 1.18 pF with the corrected ones and 1.17 pF extracted, so the rule makes no measurable difference. Clock edges agreed within 0.05 ns either way.

Every one of the worst 200 endpoints starts at one of two intake registers (checking and write_stream[2]), so they share a few nets. The sg13g2_a22oi_1 at u_intake/_4467_ drives eight loads over 537 um of global route, 317 um of it on Metal5:

.. list-table:: u_intake/_0431_, the output net of the a22oi
   :header-rows: 1

   * - parasitics
     - wire capacitance
     - edge at the driver
   * - platform layer RC
     - 64.5 fF
     - 1.13 ns
   * - corrected layer RC
     - 89.2 fF
     - 1.44 ns
   * - extraction
     - 126.4 fF
     - 1.91 ns

Of the extracted 126.4 fF, 44 fF is coupling between the net's own wires and 42 fF coupling to neighbours, 30 fF of it to u_regs/mem_read_data[8] alongside. This stage and the inverter it drives give 0.56 ns of the 0.61 ns by which the corrected estimate's data path is shorter than the extraction's on the worst path.

Correction
----------

flow/rc.tcl replaces the platform's layer RC from the route stage on. Placement, the clock tree and the pins keep the platform's figures, so that the pins and the placement are built as in release 1.0. Capacitance is fitted per layer against the global route's own lengths, so that the Metal2 value (0.112 fF/um) takes in the pin access that the global route overcounts, and Metal3 to Metal5 get 0.166, 0.137 and 0.189 fF/um. Resistance and cuts take the extraction's values. The fast corner gets the slow capacitance times 0.88/1.12. With it, 168 nets have an edge over 1.0 ns at global route against 171 extracted (26 with the platform's figures), and the fast corner's hold slack at global route is -0.013 ns, as extracted.

The layer RC cannot bring the worst paths within 0.1 ns of the extraction. For nets over 100 um, the extracted capacitance of 80% lies between 0.80 and 1.25 times the corrected estimate (0.69 and 1.70 with the platform's figures), and 1% are more than 1.47 times over it. Of the 497 pF of wire capacitance, 88 pF is coupling within a net and 110 pF coupling between nets, which depends on neighbours that a global route does not place. The worst paths are selected by exactly those nets, and the 200 worst endpoints share them, so the error does not average out. The platform's figures came closer on average only because they overstated the short nets, on whose Metal2 pin access the global route overcounts (37.7 pF against 28.0 pF extracted for the intake's nets under 100 um), and that hid part of the missing Metal5 capacitance.

.. list-table:: Worst 200 endpoints of the route-5 routed base extraction, estimate minus extraction (ns)
   :header-rows: 1

   * - route-5 global route with
     - slack, mean
     - slack, range
     - launch clock
     - capture clock, mean
     - data path, mean
     - endpoints over 0.1 ns apart
   * - platform layer RC
     - +0.168
     - -0.139 to +0.730
     - +0.253
     - +0.189
     - -0.222
     - 131 of 186
   * - corrected layer RC
     - +0.277
     - +0.096 to +0.660
     - +0.029
     - -0.008
     - -0.314
     - 195 of 197

Endpoints that the estimate does not list among its own worst 400 are left out of the count.

Repair
------

flow/route_ready.tcl now holds every edge to 0.75 ns, buffers or sizes what is over it, and repairs setup to a margin of 0.3 ns on the corrected estimate before the antenna repair. The margin covers the difference that remains on the worst paths after the slow edges are gone. Hold is repaired again after the setup repair, with the flow's hold margin. The steps were run on a copy of route-5's global route database, with the corrected layer RC, in a session of their own (197 s, 4 threads):

::

   [INFO RSZ-0034] Found 373 slew violations.
   [INFO RSZ-0039] Resized 291 instances.
   [INFO RSZ-0038] Inserted 284 buffers in 364 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 131 hold buffers.
   global route: setup WNS 0.551 ns, TNS 0.000 ns, hold WNS 0.064 ns
   global route: 0 slew and 0 capacitance violations

The repaired database was not detail-routed. Instead, the 59,932 nets that the repair left as they were took their parasitics from the route-5 routed base extraction, and the 769 nets that it changed or added took the corrected estimate. Read that way, route-5's unrepaired global route database gives -0.255 ns and TNS -1.151 ns, exactly the extraction's figures.

.. list-table:: Setup at the slow corner and hold at the fast corner (ns)
   :header-rows: 1

   * - database and parasitics
     - setup WNS
     - gen_fifo[1] clock gate enables
     - hold WNS
   * - route-5 routed base extraction
     - -0.255
     - -0.255 to -0.074
     - -0.013
   * - route-5 global route, platform layer RC
     - +0.198
     - +0.314 to +0.515
     - +0.025
   * - route-5 global route, corrected layer RC
     - +0.292
     - +0.292 to +0.472
     - -0.013
   * - repaired, corrected layer RC
     - +0.551
     - +0.551 to +0.741
     - +0.064
   * - repaired, extraction of the unchanged nets
     - +0.421
     - +0.477 to +0.657
     - +0.063

The a22oi's net now drives a buffer tree, and the worst path runs through the intake's stream counters (gen_stream[13].count[2]) with 0.21 ns between the estimate and the mixed reading. That difference is spread over some twenty stages of short nets, each 0.01 to 0.04 ns slower when extracted, with no single net behind it. The repair adds 0.3% to the cell area.

The global route stage was also run again from route-5's clock tree database, with the corrected layer RC and the new steps (40 minutes, 4 threads). The stock repair at global route found no setup violation on the corrected estimate and inserted 264 hold buffers. The new steps then found 379 slew violations, resized 297 cells, inserted 292 buffers and 21 hold buffers, and the antenna repair added 38 diodes:

::

   global route: setup WNS 0.416 ns, TNS 0.000 ns, hold WNS 0.069 ns
   global route: 2 slew and 0 capacitance violations

The two nets over 0.75 ns got there from the antenna diodes, which are inserted after the slew repair. The worst endpoints are u_pilot/u_cordic/y[33] and the gen_fifo[1] clock gate enables, both at +0.42 ns on the estimate, so the setup margin did not come into play.

Not checked
-----------

Neither repaired database was detail-routed or extracted. The 769 changed nets of the repaired copy rest on the estimate and their coupling is not known, and the rerun global route stage has no figure beyond the estimate. The fit comes from one layout. A new clock tree and placement change the neighbours of the critical nets, and the spread above is what to expect of single nets. The fast corner's capacitance follows the sign-off factor and was not fitted on its own. Legalization after the repair moved one cell 147 um. The shift mode and the typical corner were not timed.

Release 1.1
-----------

The 1.1 global route database was routed again with the flow's layer adjustments and timed with the layer RC of flow/rc.tcl, with propagated clocks, at the slow corner alone in the func mode. It reads a setup WNS of +0.774 ns at u_pilot/u_cordic/y[33], against +0.776 ns in the flow's own report at that endpoint. The extraction of the 1.1 routed layout is the one the ECO writes after its edits, with the slow corner's capacitance factor, and reads +0.750 ns as in the ECO's report. The ECO inserted two buffers for fanout, so the two netlists differ by those cells.

The worst 200 setup endpoints of the extraction all lie in the clk group, between +0.750 and +1.182 ns. Every one of them keeps its startpoint on the estimate, and 156 of them are among the estimate's own worst 400. The clock edges agree within 0.05 ns, so the difference lies in the data paths.

The worst paths do not agree within 0.1 ns. Half of the 200 endpoints, the worst ones among them, start at u_intake/write_stream[2] and pass through fanout24335, a sg13g2_buf_1 that the ECO inserted and that costs 0.60 ns on the extraction. The global route database does not contain it, so on these 99 endpoints the estimate reads 0.33 ns more slack on average and up to 0.84 ns more. On the other 101 endpoints the mean difference is +0.011 ns, with 6 of them more than 0.1 ns apart.

.. list-table:: Worst 200 setup endpoints of the extraction of the 1.1 routed layout, estimate minus extraction (ns)
   :header-rows: 1

   * - endpoints
     - slack, mean
     - slack, range
     - launch clock, mean
     - capture clock, mean
     - data path, mean
     - over 0.1 ns apart
   * - all 200
     - +0.168
     - -0.325 to +0.837
     - 0.000
     - +0.010
     - -0.155
     - 102
   * - 99 from u_intake/write_stream[2]
     - +0.329
     - +0.066 to +0.837
     -
     -
     -
     -
   * - the other 101
     - +0.011
     - -0.325 to +0.192
     -
     -
     -
     - 6

The route stage holds edges to 0.75 ns. On the estimate the largest edge is 0.83 ns (gen_lane[1].u_lane/bank_write_data[38]) and 9 nets are over the limit. The extraction puts its largest at 1.06 ns (u_regs/mem_req_address[6]) and 79 nets over 0.75 ns. Both counts include nets at the ports. Neither SDC holds the 0.75 ns limit, so it was set again for these counts.

The first comparison above set the global route database against the extraction after the ECO's edits. A second one, make correlation (flow/endpoint_slack.tcl and scripts/endpoint_compare.py), sets it against the extraction that the ECO makes of the routed base layout before its edits, which has the global route database's netlist. It ran on the layout of the 1.1 release run (clean checkout of 54bc9a4): the global route database routed again with the route stage's layer adjustments and timed on flow/rc.tcl (setup WNS +0.774 ns, against +0.776 ns in the flow's own report), and the routed base layout with its extraction at the slow corner (+0.825 ns, as in the ECO's report before its edits), both in the func mode with only the slow corner loaded.

::

    worst 200 setup endpoints of the extraction: slack +0.825 to +1.196 ns
    same startpoint on the estimate: 200 of 200
    estimate minus extraction, mean (range) in ns:
      slack                      +0.081 (-0.325 to +0.307)
      arrival at the startpoint  -0.003 (-0.062 to +0.044)
      data path                  -0.066 (-0.254 to +0.311)
      capture clock              +0.010 (-0.038 to +0.049)
    endpoints more than 0.1 ns apart: 89 of 200

The worst slack agrees within 0.051 ns (+0.774 against +0.825 ns) and the clocks within 0.06 ns, but the endpoints spread to 0.3 ns either way, and 89 of the 200 are more than 0.1 ns apart. The two ends of the spread were traced stage by stage on the same path in both sessions: the extraction's worst path to each endpoint by FBRX_SLACK_DETAIL of flow/endpoint_slack.tcl, and the estimate through every pin of that path by report_checks in a one-off session that is not committed:

- u_pilot/u_cordic/x[33] from u_pilot/u_cordic/iteration[1], 48 stages of short nets: the estimate reads 0.325 ns less slack. Every stage is 0.004 to 0.01 ns slower on the estimate, where most nets carry about 0.001 pF more than extracted (one net of an sg13g2_nand2b_1 0.021 pF against 0.015 pF), and the data path sums to 10.893 against 10.594 ns.
- u_intake/gen_fifo[1].gen_entry[6].value[39] from u_intake/write_stream[2], 28 stages: the estimate reads 0.307 ns more slack. Four long nets hold most of it: behind an sg13g2_a21oi_1 0.031 pF on the estimate against 0.046 pF extracted (0.349 against 0.450 ns), behind an sg13g2_nand2b_1 0.026 against 0.030 pF, behind an sg13g2_xnor2_1 0.018 against 0.023 pF and behind an sg13g2_buf_4 0.039 against 0.048 pF. The 0.75 ns transition limit of the route stage does not bind on them (their edges stay under 0.45 ns).

So the layer RC that flow/rc.tcl fits per layer estimates short nets about 10% high and long nets up to a third low, where coupling to neighbouring wires adds capacitance that the estimate does not see. No single value per layer makes both agree within 0.1 ns, and the flow's estimator takes no term that grows with a net's length or its neighbours. The worst paths of 1.1 therefore do not agree within 0.1 ns at the endpoint level. The route stage repairs setup to a 0.3 ns margin, about the size of the largest optimistic difference found here (0.307 ns). A fit by net length, or a repair step on the extraction ahead of the ECO, was not tried. The fast corner, hold and the shift mode were not compared.
