First full sign-off
===================

The whole sign-off run (signoff run signoff/fbrx.toml, no --only) was made on the routed layout of route-1, to give every check a figure. The first attempt stopped in rtl, structure, crossings, equiv, power, ir and gatesim, because Yosys could not read the netlist that the command writes from the database:

::

    ERROR: Cannot add cell `\clkbuf_0_gen_lane[0].u_lane/clk_acc_split1' because a signal with the same
    name was already created

flow/cts.tcl had named each copy of a split clock buffer and its new net alike. The same clash was the cause of the 19 nets with partial parasitics in the first sign-off timing run: the extractor and the timer mixed up the net and the instance of one name. The 19 nets were renamed in a copy of the database, which was judged in the run below. The flow now names the copies clkbuf_copy_N and their nets clknet_copy_N.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - lock, design, size, bench, coverage, mutants, goals
     - pass
     - 90% of mutants caught, 95% of control mutants
   * - structure, crossings, equiv, placement, macros, grid, routing, antenna
     - pass
     -
   * - gatesim
     - pass
     - the twelve bench runs on the final netlist
   * - power
     - pass
     - 48.8 mW at the typical corner in the workload, 20.1 mW of it in the clock network
   * - ir
     - pass
     - 1.26 mV (0.11%) on VDD, fed over its 50 TopMetal1 pin straps
   * - drc, lvs
     - pass
     - 0 violations, density not checked; SRAMs are black boxes
   * - parasitics
     - pass, with a pending row left over
     - the renamed nets are extracted
   * - slack, clocks, electrical
     - open
     - the misses of the first sign-off timing run, unchanged
   * - rtl
     - fail
     - 349 of 6,594 registers' next states differ from the RTL
   * - record
     - error
     - runs/signoff.csv had no row yet

The run took 2 h 31 min on 8 jobs while two flow runs shared the machine. drc started 28 minutes in and finished last; lvs was done after 40 minutes and rtl after 54.

rtl
---

Every differing register was in u_seq or u_ring and depended on a state register that Yosys had recoded: u_seq.state from 4 bits to 14 one-hot bits, u_ring.state from 3 to 6, and u_seq.k with new binary codes. The command could not pair them with the RTL's. flow/canonicalize.tcl now sets fsm_encoding to none on every wire before synthesis, so state registers keep their encoding. On the netlist so synthesized (46,891 logic cells, 748,288 um2, against 47,249 and 754,177), rtl was run alone on the synthesis database:

::

    FAIL  rtl  5 of 6 items passed
        fail registers: 38 of 6714 registers' next states differ from the RTL: u_ring.cross_req, ...
        note: 1 registers of the final netlist have no partner: u_ring._691_

The register u_ring._691_ has no name of its own. It is clocked by the address clock gate and holds part of the compare of the incoming address byte with NODE_STATUS, which Yosys moved ahead of u_ring.address_held. With u_ring.address_held under [[retimed]] in signoff/fbrx.toml, rtl passed, with two notes: 500 of 21,472 compare points (the Booth product registers among them) rest on 20,000 random cycles, and u_ring.cross_req never changed in those cycles. The ring handshake behind the retimed register is therefore covered by the bench runs only, not by the random cycles of rtl.
