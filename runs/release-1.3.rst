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

Tests
-----

The tests of faults 1 to 3 are new parts of three bench runs (verification plan, Runs and Release 1.3), so both blocks keep twelve runs. On the RTL of release 1.2 (build/patched, with the new bench and model), each run stops at its first failure:

::

    ringstall         read of 0010 gave 0000111a, expected 00007fff           (13 of 24 deferred reads wrong)
    rearm, both runs  read of 0010 gave 0000a5a5, expected 00005a5a           (held tap write lost in the core reset)
    resets, both runs read of 0004 cut by a core reset 25 half periods after its last byte answered status 0 data 00000000, expected 00001019
    resets, busy part write of 11e9 cut by a core reset 25 half periods after its last byte answered status 0 data 00000000, expected status 1 or 2

At four lanes the same parts fail alike (ringstall reads 0000026a). On the mended sources make bench13 and make bench4 pass all twelve runs. make function13 gives 99.88% of lines, 99.30% of branches, 28 of 30 mutants and 19 of 20 control mutants, and make function4 99.88%, 99.30%, 29 of 30 and 20 of 20. The survivors are listed in the verification plan. Not run: a deferred read pending across a core reset, and the power-up clear of the request register with the resets released apart.

Layout of fbrx13
----------------

make eco LEVEL=fbrx13 ran the flow of release 1.1 unchanged from synthesis to the scripted ECO (8 threads, 00:31 to 02:25 UTC beside the fbrx4 run and CI, with the RTL that 5c6234b committed). Synthesis gave 51,226 cells, 47,335 logic cells without ABC buffers and ties, and 757,204 um2, against 754,177 um2 for the outline of 1.1, so the starting utilization is 53.10% (target 53% within 1%). The clock distribution is that of 1.1: 8 taps from 552.8 to 3,104.3 um, 11 trunk and H-tree buffers, 46 clock gate copies, 41 buffer copies that split clock nets over the fanout limit, and 666 hold buffers after the tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (slow corner setup, fast corner hold)
     - setup (ns)
     - hold (ns)
     - other
   * - global route, after the route stage's repair
     - +0.515
     - +0.078
     - 0 overflow, 3,794,731 um
   * - detailed route
     -
     -
     - 0 violations, 36 min
   * - routed base, flow extraction
     - +0.906
     - +0.067
     - 60,241 cells, 948,726 um2
   * - ECO, its own extraction before and after
     - +0.812
     - +0.055
     - 1 fanout buffer, 0 sized, 0 hold buffers

The base layout met setup and hold before the ECO, which only split one net over the fanout limit and left 60,243 cells.

Fault 4 on the netlist
----------------------

In the synthesized netlist the registers of u_coef at the macro pins (taps_enable, taps_write, taps_address, twiddles_enable, twiddles_write, twiddles_address, write_data), frozen, request_busy and request_answered are sg13g2_dfrbpq_1 cells whose RESET_B comes from a tie cell, with the reset folded into D (Yosys $_SDFF_ and $_SDFFE_ cells). The crossing check of the sign-off command lists every path from a reset port:

::

    func  ring_rst_n  asynchronous  u_ring_memory_reset.stage[0]  clk       reset/ring_rst_n
    func  ring_rst_n  asynchronous  u_ring_reset.meta             ring_clk  reset/rst_n#2
    func  ring_rst_n  asynchronous  u_ring_reset.stable           ring_clk  reset/rst_n#2
    func  rst_n       asynchronous  u_core_reset.meta             clk       reset/rst_n#2
    func  rst_n       asynchronous  u_core_reset.stable           clk       reset/rst_n#2
    func  rst_n       asynchronous  u_memory_reset.stage[0]       clk       reset/rst_n

so rst_n reaches the memory side only through the three stages of u_memory_reset, which the check holds to the structure of a synchronizer (each stage feeds only the next).

OpenSTA's check_timing counts the D pins of the two new first stages as unconstrained, although the set_max_delay of 9.708 ns from the reset ports times them (+8.95 ns at placement). make ci failed on this in flow-report on 5c6234b. The report now requires that path delay for each such endpoint, and fails on both pins when the set_max_delay is taken out of a copy of the constraints.

Pins
----

make pin-compare holds the ECO result against the placement of release 1.1, where the pins are final. The die, core, the 100 TopMetal1 strap shapes and the edge and layer of each of the 155 signal pins are the same. The place stage places the pins again against the cells in their edge regions, so 113 pins sit up to 174.72 um from their places in 1.1, and their order along the north, south and east edges differs. make pin-compare-fails shows the check failing on fbrx4's placement.

Sign-off
--------

make signoff13 SIGNOFF_RECORD=--record SIGNOFF_JOBS=7 ran on the checkout of ab796a3 from 02:26 to 04:15 UTC, beside the fbrx4 flow and CI. make kept every stage by its content stamp. The three parts ran side by side:

::

    PASS  drc          3 of 3 items passed, 6507 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fbrx13: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc ran the kit's extra rule sets too, and density was not checked. The rtl check rests 462 of 21,514 compare points on 20,000 random cycles (the Booth multiplier products and the bits behind them, as in 1.1). The whole make exited 2 although every part passed: the part with the own checks ended its shell before it wrote its status, a fault of the side-by-side recipe, which is mended. make checks clock-report LEVEL=fbrx13 CHECKS_ECO_REQUIRED=1 was run again on the same database afterwards, and all seven checks and the clock report passed with exit status 0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 1.3 (this run)
     - 1.2 (release run)
   * - setup, func, slow / typical / fast
     - +0.812 / +2.645 / +3.165 ns
     - +0.746 / +2.726 / +3.220 ns
   * - setup, shift, slow
     - +8.553 ns
     - +8.557 ns
   * - hold, fast / typical / slow
     - +0.057 / +0.118 / +0.182 ns
     - +0.056 / +0.105 / +0.194 ns
   * - power, typical corner, workload
     - 41.98 mW (SRAMs 6.46 mW)
     - 41.08 mW
   * - static IR drop, VDD / VSS
     - 2.40 / 0.87 mV
     - 0.84 / 0.81 mV
   * - cell area, wire length
     - 948,739 um2, 2.7913e+06 um
     - 942,120 um2, 2,798,271 um
   * - core skew, own script, slow
     - 0.484 ns
     - 0.399 ns
   * - mean clk insertion, slow (earliest to latest)
     - 2.706 ns (2.392 to 2.876)
     - 2.654 ns (1.1)
   * - SRAM clock lag, gating share, clock power
     - 0.095 ns, 98.5%, 13.20 mW
     - 0.032 ns, 98.6%, 12.52 mW
   * - scan, reset X, utilization
     - 6,529 of 6,529, clean, 53.10%
     - 6,520 of 6,520, clean, 52.94%
   * - hold buffers
     - 793
     - 691 (1.1)
   * - views
     - checked, every port within 0.010 ns
     - same

Not run: a release run on a clean checkout, and the density rules.
