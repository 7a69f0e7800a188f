Second route
============

Run route-2 took the netlist of route-1 through placement, the clock tree and routing again with the fixes that the first full sign-off called for (commit 04d3848, flow only; the synthesis was route-1's):

- a buffer beside every SRAM signal pin (288 outputs, 394 input nets) and every scan port (16), with the short net between them dont_touch (flow/pin_buffers.tcl, after global placement);
- the core reset synchronizer moved to the middle of the core's registers after global placement (flow/reset_place.tcl), from 3,430 um to 1,627 um in x;
- clock buffer copies named clkbuf_copy_N with nets clknet_copy_N;
- a hold margin of 0.08 ns in place of 0.05 ns.

A first attempt stopped in placement repair, because the buffers were dont_touch as well and the resizer could not buffer the long nets on their far side (RSZ-3006). Only the short nets are dont_touch now.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - global route, setup WNS at slow
     - +0.301 ns
     - +0.189 ns
   * - global route, overflow
     - 0
     - 0
   * - hold buffers at the tree and at global route
     - 656
     - 886 and 97
   * - detailed route
     - 55 min
     - 89 min, on a machine shared with three other runs
   * - sign-off setup, slow
     - +0.580 ns
     - +0.123 ns
   * - sign-off hold, fast
     - -0.021 ns (1 endpoint)
     - -0.026 ns (2 endpoints)
   * - electrical (slew, capacitance, port buffers)
     - 31 pins over, 12 ports
     - pass
   * - clock pin slew, typical
     - 193.9 ps
     - 81.2 ps
   * - parasitics
     - 19 nets partial
     - pass
   * - core skew (scripts/clock_skew.tcl)
     - 0.636 ns
     - 0.590 ns
   * - SRAM clock lag, worst
     - 0.129 ns
     - 0.083 ns

Sign-off figures are from signoff run --only timing on the layout. The worst setup path runs from u_intake/write_stream[2] through a chain of five sg13g2_buf_1 fanout buffers to the enable of a FIFO entry's clock gate, whose clock arrives 0.7 ns before the registers'. The two hold misses are scan paths from u_coef/taps_capture into the next flop of the chain. Route-2 confirmed the fixes, and its layout was used to try the ECO stage. The layout for sign-off was then built afresh as route-3, with the synthesis that keeps state encodings.
