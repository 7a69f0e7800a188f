ECO stage
=========

make eco (flow/eco.tcl) edits the routed database of the base flow into variant eco. It extracts parasitics inside its session as the sign-off command does (the kit's rules, capacitance times 1.12 at the slow corner and 0.88 at the fast one, 20 ohm a cut on Via1 to Via4), so that its own figures before an edit equal sign-off's. It then finds its targets by query: ports whose net meets anything but a buffer, inverter or antenna diode, pins over their slew or capacitance limit, and hold endpoints under 0.03 ns at the fast corner. Unchanged cells stay locked through legalization, only nets whose pins changed are rerouted, and fill and supplies are restored before the stock final steps write the GDS. With nothing to fix it changes nothing and skips routing.

Three points came up while it was written. Extraction in the session drops every router patch from the wires (97,808 on route-1), so each wire is kept aside and copied back. insert_buffer crashed unless check_placement had run first in the session. repair_design judged SRAM data nets by a path much shorter than the routed wire and left six of them over 64 fF, so a buffer is put at each pin still over its limit.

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
