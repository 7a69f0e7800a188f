Release 1.3: memory request and reset mend
==========================================

Release 1.2 breaks four rules of the interface specification in its memory request path and at a core reset. Release 1.3 mends them in the RTL and lays fbrx out anew from synthesis, with the outline, pin order and straps of release 1.1. The mend is fbrx13/rtl.patch, applied after release 1.2's patches, and the level is fbrx13 (make LEVEL=fbrx13, signoff/fbrx13.toml). fbrx4 of release 2.0 is built from the same mended sources. rtl/, tb/ and the files of 1.1 and 1.2 are unchanged, so make signoff and make eco-signoff still build those releases.

Faults and mend
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - fault
     - cause in 1.2
     - mend
   * - A deferred read made while symbols are processed returns a word of the other memory (Registers, MEM_READ_DATA).
     - A request may go in the same cycle as a pipeline read of the other memory. Both shared one target bit, which took the pipeline's target, and the completion chose the read data by it.
     - The request carries its own target through the three stages to its completion (u_coef access_request_target, sram_request_target, capture_request_target).
   * - A write answered done is lost when a core reset comes before it reaches the memory (Resets, the memories keep their contents).
     - rst_n cleared the request register, its valid bit and the issue state, so a write still waiting for a free, unstalled cycle was dropped. The request register's gate was also open during reset and loaded the copied access words.
     - The request register survives a core reset and is carried out after the release. Its fields load only on an accepted access. Its valid bit is cleared at clk edges only while both resets are asserted, as at power-up.
   * - An access cut off by a core reset is answered done, with words rebuilt from the reset state (Resets, status 2).
     - Every clock gate was open during reset, so the held response words, which have no reset, were loaded again from the reset values on every clk edge while the node could still copy them. The node's held request words had the same structure during a ring reset.
     - The gates of the held words on both sides (u_regs u_gate_response, u_ring u_gate_address and u_gate_data) no longer open in reset, so the words change only when the next access or frame loads them.
   * - An asynchronous core reset can cut a tap or coefficient memory write in half.
     - The registers at the macro pins were cleared asynchronously while A_CLK ran, so the clear could reach the pins inside the setup and hold window of an edge.
     - Those registers, the freeze that gates their clocks, the request issue state, the sequencer's coefficient request and the access strobe take rst_n through fbrx_reset_sample, a three-flop chain without a clear, and so change only at clk edges. The three stages release them no earlier than the rest of the core.
