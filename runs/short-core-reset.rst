Release 1.3: short core reset
=============================

In release 1.3 as first signed off (ab796a3 for fbrx13, 0412451 for fbrx4), a core reset shorter than a clk period left the memory request register full for good when a tap or coefficient access was in flight. STATUS then read 0x00000004 and every later memory access was answered 1 (busy), until a core reset that lasted over clk edges. The interface specification gives rst_n no minimum width, and it requires an access that the request register took before a core reset to be carried out after the release. Both blocks are mended in fbrx13/rtl.patch, which fbrx4's sources take too, and both are laid out again from synthesis and signed off.

Cause
-----

u_memory_reset (fbrx_reset_sample) sampled the rst_n port on clk, while the rest of the core took rst_n through u_core_reset, which asserts on any pulse. A pulse that no rising edge of clk saw, or that the first stage resolved as high, reset the core and not the memory side. In u_coef the completion of a request (access_request, sram_request, capture_request and mem_done) was cleared by rst_n, but request_busy and request_answered only by memory_rst_n. The completion was lost, request_busy stayed set, so request_issue never fired again and mem_req_valid never cleared.

Mend
----

u_memory_reset now samples rst_sync_n. Every rst_n pulse, however short, holds rst_sync_n low over at least two rising edges of clk, and rst_sync_n changes only at clk edges on release, so the chain sees every core reset and cannot resolve it as high. The memory side then follows the rest of the core by three cycles.

In those three cycles the core is already out of reset while request_busy is still set. A request issued at the last edge before memory_rst_n falls would start a completion that memory_rst_n cannot see, request_busy would be cleared, and the request would be issued a second time. The second completion could then arrive after a later access had taken the register. The completion stages and mem_done are therefore cleared by memory_rst_n as well as by rst_n, so that every memory reset drops the whole handshake (issue state, completion and the pins' enables) at the same edges and the request is issued once more after the release. rst_n still clears the completion at once, so that a completion never sets read_valid after the core reset has cleared it.

The other places where registers on memory_rst_n meet registers on rst_n were traced through the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - exchange
     - finding
   * - access_valid against request_seen and cross_ack (u_regs)
     - access_valid is loaded from request_rise on every edge, and request_rise is blocked by core_in_reset, which the reset sets at once. A pulse clears access_valid at the next edge, as a long reset does. No change.
   * - frozen against held (u_coef)
     - frozen is loaded from stall_mid on every edge, and the stall chain is cleared by rst_n, so frozen falls at the next edge and held follows it. No change.
   * - the sequencer's coefficient request against the sequencer (u_seq)
     - coef_read, coef_target, coef_address and coef_reference are loaded from the sequencer's slot state on every edge of clk_pipe, which the reset clears, and the sequencer stays idle during the memory clear that follows. No change.
   * - request_busy and request_answered against the completion (u_coef)
     - The fault. Mended as above.

In the synthesized netlist of fbrx13, request_busy, request_answered, frozen, taps_enable and the other registers at the macro pins keep their RESET_B on a tie cell with the reset in D, and access_request, sram_request, capture_request, their targets and mem_done have RESET_B on rst_sync_n and memory_rst_n in D.

On the placed database of the mended fbrx13, rst_n reaches only u_core_reset in the crossing check, and the [[crossing]] entry from rst_n to u_memory_reset.* matched nothing and failed. It was removed from signoff/fbrx13.toml and signoff/fbrx4.toml, and the check then passed (7 of 7).

Test
----

The resets run ends with 61 PULSE commands (verification plan, Runs): a tap write is cut by a 2 ns core reset between two rising edges of clk, d half periods after the ring_clk edge that samples its last byte, for d = 0 to 60. After each, STATUS must read 0 within 1,024 cycles, a write of the next word must be answered 0 and read back, and the cut word must read back as written, or as before when the write was answered 2. On the RTL of release 1.3 before the mend (fbrx13/rtl.patch of e84717d), both resets runs fail at the first stuck request and the other ten runs pass:

::

    three lanes  core reset pulse 20 half periods after the last byte of the write of 1114: STATUS reads 00000004 1042 cycles after the pulse, expected 00000000
    four lanes   core reset pulse 21 half periods after the last byte of the write of 1115: STATUS reads 00000004 1041 cycles after the pulse, expected 00000000

With one pulse in each run, the delays that leave the register stuck are 22 to 33 (seed 2) and 20 to 31 (seed 7) at three lanes and 21 to 32 at four lanes. On the mended sources make bench13 and make bench4 pass all twelve runs. Every delay up to 23 is answered 2 and every later one 0, and writes answered 2 landed at delays 20 to 23. The sweep adds 54,290 clk cycles to each resets run. Not run: the pulse against a coefficient write, against a deferred read, and during sample traffic.

Layout of fbrx13
----------------

make eco LEVEL=fbrx13 ran the flow from synthesis with 8 threads, 06:31 to 08:24 UTC, beside the fbrx4 flow. Synthesis gave 51,254 cells, 47,342 logic cells without buffers and ties, and 757,336 um2. The clock distribution placed 8 taps from 568.7 to 3,121.0 um with 11 trunk and H-tree buffers, 37 clock gate copies and 38 buffer copies at the fanout limit, and the tree stage added 624 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (slow corner setup, fast corner hold)
     - setup (ns)
     - hold (ns)
     - other
   * - global route, after the route stage's repair
     - +0.424
     - +0.082
     - 0 overflow
   * - detailed route
     -
     -
     - 0 violations, 42 min
   * - routed base, flow extraction (make stage-report)
     - +0.899
     - +0.040
     - 60,156 cells, 947,699 um2, 2,782,513 um
   * - ECO, its own extraction before and after
     - +0.597
     - +0.033
     - 2 fanout buffers on 1 net, setup and hold unchanged

Clock pin slew
--------------

The first sign-off run on this ECO result failed clocks, which was then stopped:

::

    FAIL  clocks  fail slew/func/typ_1p20V_25C: 151.93 ps (at most 150), gen_lane[2].u_lane/rounded_y_index[5]$_DFF_PN0_/CLK; 2 of 6529 pins over

The leaf clknet_3_2__leaf_gen_lane[2].u_lane/clk_rounded has an sg13g2_buf_8 at x = 2,483 um and four registers at x = 1,842, 1,853, 2,375 and 2,856 um. rounded_y_index[4] and [5] of lane 2 sit 640 um from the buffer, and round_y_index[4] (147.5 ps) hangs 917 um from the sg13g2_buf_8 of a leaf of the same shape. The flow's clock targets judge leaves on estimated wires, and the ECO stage sizes only padding buffers. flow/eco.tcl is an ECO stage input of release 1.1 and stays as it is, so a stage of its own, make clock-slew, now follows the ECO for fbrx13 and fbrx4. It extracts the ECO's result in a session of its own, sizes the driver of each leaf with a register clock pin over 145 ps at the typical corner one step up, moves only those cells, routes their nets again and writes the ECO's variant.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - pin, typical corner, flow extraction
     - before
     - after
   * - gen_lane[2].u_lane/rounded_y_index[4] and [5]
     - 151.9 ps
     - 84.0 ps
   * - gen_lane[2].u_lane/round_y_index[4]
     - 147.5 ps
     - 114.7 ps

Both sg13g2_buf_8 became sg13g2_buf_16, and 4 nets were routed again with 0 violations. The flow's extraction gave the same 151.93 ps as the sign-off command. On fbrx4 the stage found no pin over 145 ps and left the database as it was.

Layout of fbrx4
---------------

make eco LEVEL=fbrx4 ran the same flow with fbrx4's outline, 06:31 to 09:37 UTC. Synthesis gave 63,124 cells, 58,345 logic cells and 927,282 um2. The clock distribution placed 8 taps from 560.8 to 3,460.6 um with 17 trunk and H-tree buffers and 57 clock gate copies, and the tree stage added 738 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (slow corner setup, fast corner hold)
     - setup (ns)
     - hold (ns)
     - other
   * - global route, after the route stage's repair
     - +0.612
     - +0.081
     - 0 overflow, about 1 h
   * - detailed route
     -
     -
     - 0 violations, 54 min
   * - routed base, flow extraction (make stage-report)
     - +0.986
     - +0.070
     - 73,678 cells, 1,156,480 um2, 3,484,195 um
   * - ECO, its own extraction before
     - +0.852
     - +0.068
     -
   * - ECO, its own extraction after
     - +0.192
     - +0.069
     - 5 fanout buffers on 3 nets

As in the second pass, the ECO splits nets over the fanout limit after it has sized cells on setup paths, so its new sg13g2_buf_1 stay small, and the worst path afterwards ends at the clock gate enables of u_intake/gen_fifo[2] (+0.19 ns). Which of the three nets lies on it was not traced.

Sign-off
--------

make signoff13 SIGNOFF_RECORD=--record SIGNOFF_JOBS=7 ran on the checkout of e8abba8 from 10:02 to 10:47 UTC, and make signoff4 SIGNOFF_RECORD=--record SIGNOFF_JOBS=7 on the same checkout from 10:15 to 11:03 UTC. make kept every flow stage by its content stamp. Both runs left out the kit's extra DRC rule sets ([decks] extra_rules = false in both configurations), which took 6,507 s on the first layout of fbrx13; the command ran its 590 rules, without density.

::

    SIGNOFF PASS fbrx13: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fbrx4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both wrote their 15 rows of runs/signoff.csv. In both runs the own checks, the clock report and the hand-off views passed, and make views-compare found every port of every corner and mode within 0.010 ns of flat timing. make pin-compare passed on fbrx13: 116 of the 155 signal pins moved along their edges, by up to 305.28 um.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - fbrx13
     - fbrx13 before (ab796a3)
     - fbrx4
     - fbrx4 before (0412451)
   * - setup, func, slow / typical / fast (ns)
     - +0.597 / +2.251 / +2.910
     - +0.812 / +2.645 / +3.165
     - +0.192 / +2.274 / +2.914
     - +0.121 / +2.616 / +3.181
   * - setup, shift, slow (ns)
     - +8.603
     - +8.553
     - +8.454
     - +8.564
   * - hold, fast / typical / slow (ns)
     - +0.033 / +0.067 / +0.131
     - +0.057 / +0.118 / +0.182
     - +0.069 / +0.140 / +0.205
     - +0.056 / +0.111 / +0.201
   * - clock pin slew, typical (ps)
     - 117.2
     -
     - 71.3
     -
   * - power, typical, workload (mW)
     - 41.56
     - 41.98
     - 50.57
     - 50.24
   * - clock network power (mW, own check)
     - 12.90
     - 13.20
     - 15.14
     - 14.81
   * - static drop VDD / VSS (mV)
     - 1.25 / 0.80
     - 2.40 / 0.87
     - 1.00 / 1.06
     - 1.15 / 0.95
   * - core skew, slow (ns, own check)
     - 0.461
     - 0.484
     - 0.457
     - 0.440
   * - SRAM clock lag (ns, own check)
     - 0.034
     - 0.095
     - 0.055
     - 0.107
   * - clk insertion, slow, mean (ns)
     - 2.795
     - 2.706
     - 2.788
     - 2.725
   * - cell area (um2)
     - 947,757
     - 948,739
     - 1,156,522
     - 1,158,330
   * - rtl check, points on random cycles
     - 463 of 21,514
     - 462 of 21,514
     - 575 of 26,200
     - 575 of 26,203
   * - scan, flip-flops shifted
     - 6,529 of 6,529
     - 6,529 of 6,529
     - 7,955 of 7,955
     - 7,955 of 7,955

The fast corner hold of fbrx13 (+0.033 ns) is the smallest margin of either block: the ECO stage repairs hold to a target of 0.03 ns on its own extraction (flow/eco.tcl), and the route stage to 0.08 ns.

Not run
-------

- The short core reset across a coefficient write, a deferred read, or sample traffic.
- Variations of the power-up clear, which the bench gives once at the start of every run.
- The kit's extra DRC rule sets on either new layout.

flow/clock_slew.tcl repeats the incremental routing of flow/eco.tcl and eco/flag.tcl (duplicates lists both pairs), since those are stage inputs of releases 1.1 and 1.2 and stay as they are.
