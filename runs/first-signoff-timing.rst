First sign-off timing
=====================

The timing group of the sign-off command was run on the routed layout of route-1 (signoff run signoff/fbrx.toml --only timing), with its own extraction, both modes and the slow, typical and fast corners. It is the first judgement of that layout by the sign-off command, and it decided the work of the next ECO.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, typical
     - hold, fast
   * - func
     - +0.580 ns
     - +0.066 ns
     - +0.045 ns
     - -0.021 ns
   * - shift
     - +8.568 ns
     - +0.066 ns
     - +0.045 ns
     - -0.021 ns

Setup is met with 0.58 ns to spare, 0.34 ns less than the flow's own report gave on its extraction. Corners, sdc, constrained and exceptions pass. The command measured a clock latency of 2.64 ns, a skew of 0.603 ns and a port skew of 0.353 ns.

The misses, with the tool's own lines:

::

    fail hold/func/fast_1p32V_m40C: -0.020669 ns (at least 0), gen_lane[0].u_lane/capture[62]$_DFF_PN0_/Q to
         u_intake/gen_fifo[1].gen_entry[6].value[6]$_DFF_PN0_/SCD; 1 of 13705 endpoints miss
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_coef/u_twiddles/u_macro/A_DIN[6] 0.7708 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 27 pins over; worst u_coef/u_twiddles/u_macro/A_DOUT[10] 101.1 fF (at most 64)
    fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[7], scan_out[0] and 7 more
    fail slow_1p08V_125C: 19 of 58198 loaded nets have no or partial parasitics (unrouted or open?):
         clkbuf_0_u_out/gen_skid\[1\].clk_entry_split1, ... and 14 more
    fail slew/func/typ_1p20V_25C: 193.91 ps (at most 150), u_core_reset/stable$_DFF_PN0_/CLK; 2 of 6534 pins over

Diagnosis
---------

- The hold miss is a scan path from a bank capture register into the next flop of its chain, one of 13,705 endpoints. It is a matter of one delay cell.
- The A_DOUT loads pass the macro's 64 fF limit once the wires are extracted, although repair at global route had cleared them on estimated parasitics, and four A_DIN pins of the coefficient memory see slow edges. Buffers at the pins, placed by an ECO, are the planned fix. The cause has not been traced further.
- Twelve scan ports reach logic with no buffer. The chains are stitched after the flow buffers the ports, which is the likely cause and has not been confirmed.
- The 19 nets with partial parasitics carry the names that flow/cts.tcl gives the clock nets it splits to hold the fanout limit of 8. In 6_final.odb each of them has wiring and its nine pins. Escaped hierarchy separators in the names are not the cause, since 1,584 of the other clock nets carry them too and are extracted. Whether the wiring of the split nets reaches every pin has not been settled.
- The clock pin of the core reset synchronizer has a slow edge at the typical corner and is also the latest register, which makes the core skew miss of scripts/clock_skew.tcl (0.636 ns on the flow's extraction).

Not run in this group: gatesim, equivalence, power, IR drop, DRC and LVS.
