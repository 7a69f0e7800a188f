ECO stage
=========

make eco (flow/eco.tcl) edits the routed database of the base flow into variant eco, and make signoff signs off its result. A session of its own (flow/eco_extract.tcl) first extracts the routed database as the sign-off command does (the kit's rules, capacitance times 1.12 at the slow corner and 0.88 at the fast one, 20 ohm a cut on Via1 to Via4), so that the ECO's figures before an edit equal sign-off's. The ECO then finds its targets by query: cells with slow edges on setup paths under 0.03 ns at the slow corner, ports whose net meets anything but a buffer, inverter or antenna diode, pins over their slew or capacitance limit, padding buffers before more than four register clock pins, and hold endpoints under 0.03 ns at the fast corner. Unchanged cells stay locked through legalization, only nets whose pins changed or whose cells moved are rerouted, and fill and supplies are restored before the stock final steps write the GDS. With nothing to fix it changes nothing and skips routing.

Three points came up while it was written. Extraction in the session drops every router patch from the wires (97,808 on route-1), so each wire was kept aside and copied back; since route-4 the routed database is extracted in a session that writes nothing (below). insert_buffer crashed unless check_placement had run first in the session. repair_design judged SRAM data nets by a path much shorter than the routed wire and left six of them over 64 fF, so a buffer is put at each pin still over its limit.

On route-1
----------

.. list-table::
   :header-rows: 1

   * - figure
     - before, in the ECO session
     - after, signoff --only timing
   * - hold, fast (func and shift)
     - -0.021 ns
     - +0.017 ns
   * - hold, typical
     - +0.045 ns
     - +0.025 ns
   * - setup, slow
     - +0.580 ns
     - +0.590 ns
   * - pins over slew and capacitance limits
     - 4 and 27
     - 0 and 0 (worst 0.552 of 0.595 ns, 61.4 of 64 fF)
   * - ports without a buffer
     - 12
     - 0
   * - cells added
     -
     - 65 (12 port buffers, 38 buffers and 2 resized cells from repair_design, 6 pin buffers, 9 hold buffers)

routing and antenna of the sign-off command passed on the result. Three new port-buffer nets carried the name of their buffer and failed the parasitics check, the clash already seen with the split clock buffers, and the stage stopped after writing the database when it read the SDC a second time for its closing figures. Both are corrected in flow/eco.tcl. drc and lvs were not run on the ECO's GDS. The router spent most of the stage's two hours on about 600 spacing markers at untouched clock wires, whose non-default rule asks for wider spacing than the sign-off deck; it clears them in its fourth pass.

On route-2
----------

The corrected stage was run on route-2 (make -o final eco with the work folder of that run, 4 threads), whose only misses were two scan hold paths at the fast corner. It found no port and no pin to repair, inserted 18 hold cells and rerouted their nets, in about an hour on a shared machine.

.. list-table::
   :header-rows: 1

   * - figure
     - before, in the ECO session
     - after, in the ECO session
     - after, signoff --only timing,routing,antenna
   * - hold, fast
     - -0.026 ns (2 endpoints)
     - +0.037 ns
     - +0.037 ns
   * - hold, typical
     - +0.052 ns
     - +0.091 ns
     - +0.091 ns
   * - setup, slow
     - +0.123 ns
     - +0.124 ns
     - +0.125 ns
   * - cells
     - 59,186
     - 59,204
     -

The session's figures equal sign-off's to the picosecond. slack, electrical, clocks, parasitics, routing and antenna passed on the result; drc and lvs were not run on it.

On route-4
----------

The ECO on route-4 (Clock distribution by trunk, H-tree and insertion targets) left clknet_trunk, the net from the trunk's last buffer to the two halves of the H-tree, open, with a Metal5 minimum-area fault beside it. The ECO had not changed that net. Two changes were each tried on route-4 in a work folder of its own, with 4 threads:

- The routed database is extracted in a session that writes nothing (flow/eco_extract.tcl, with the extraction in flow/eco_parasitics.tcl), and the ECO's session reads the result. The figures before the edits were the same to the picosecond, but the open and the fault came back: the extraction was not the cause.
- The router, asked to route the ECO's 29 nets, flagged the untouched trunk, H-tree and local clock wires against the spacing of their non-default rule (219 violations at 30% of its first pass, about 1,000 in the next ones), ripped them up and routed them again, and the new wire of clknet_trunk was open. The 479 nets with a non-default rule that the ECO does not change now lose the rule while the router runs and get it back afterwards; their wires keep the width that each segment carries. The router's first pass then found 11 violations, all at the ECO's own nets, and ended with none.

With both, the ECO on route-4 gave:

::

    before slow: setup WNS 0.013 ns, hold WNS 0.030 ns, hold TNS 0.000 ns
    before fast: setup WNS 2.830 ns, hold WNS -0.009 ns, hold TNS -0.010 ns
    clock padding buffers before more than four registers: 2 sized up
    nets whose non-default rule is set aside while routing: 479
    after slow: setup WNS 0.016 ns, hold WNS 0.030 ns, hold TNS 0.000 ns
    after fast: setup WNS 2.830 ns, hold WNS 0.029 ns, hold TNS 0.000 ns
    after typ: setup WNS 2.171 ns, hold WNS 0.049 ns, hold TNS 0.000 ns
    cells added: 17

and signoff run --only routing,parasitics,antenna on its result:

::

    PASS  antenna      1 of 1 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 375 s
    PASS  routing      6 of 6 items passed, 478 s

That run's session stopped after its closing figures, because flow/eco.tcl was edited while it ran and the interpreter reads the script as it goes; the database had been written before, and the stock final steps were run on it by hand. The ECO of route-5 ran on an unchanged script.
