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
