Integration notes
=================

The chip has two fbrx slices, one for each sector. Each slice takes the samples of its sector's 24 streams from the down-converter on its north edge and sends subcarrier results to the equalizer and turbo decoder on its south edge. Both slices sit on the configuration ring, which enters and leaves on the west edge, and clock and test enter on the east edge. A slice is one flat IHP SG13G2 block of 3,794.88 x 948.78 um with six SRAMs. Its signals are routed on Metal1 to Metal5, its supply straps are on TopMetal1, and TopMetal2 over the block belongs to the chip.

Figures marked 1.2 were measured on the ECO database of release 1.2 (commit 2dee3a0) by make eco-signoff SIGNOFF_RECORD=--record on a6a5e53; the release run of 2dee3a0 built the same database byte for byte and its record check found the same sign-off figures (runs, Release 1.2: saturation flag ECO). Figures marked 1.1 were measured on the signed-off layout of release 1.1: the routed database after the scripted ECO, built by the release run of 1.1 from a clean checkout with an empty build folder (runs, Release 1.1: clock power recovery). Figures marked route-5 were measured on the layout of release 1.0 (Sign-off of route-5, Release 1.0) and were not measured again later. Every figure must be measured again on any later layout.

Release 1.3
-----------

Release 1.3 mends the memory request path and the core reset (interface specification, Resets). The register map and the ID are those of 1.2, with revision 0x02. A deferred memory read returns the addressed word while symbols are processed, a memory write answered 0 lands even when a core reset follows, and an access cut off by a core reset answers status 2 or its own outcome. A core reset of any width, even one shorter than a clk period, resets the memory request as well as the core. At power-up both resets must be asserted together for at least three clk cycles with clk running (Start-up).

The block was laid out anew from synthesis on the outline of 1.1. The die, core, TopMetal1 straps and the edge and layer of every pin equal 1.1's, but the place stage places the pins against the new cell placement, so 116 of the 155 signal pins sit up to 305.28 um from their places in 1.1, in another order on the north, south and east edges (make pin-compare). The chip's routing to the block must be redone. The netlist, parasitics, GDS, timing models, insertion delays, antenna figures and power are new. Figures marked 1.3 come from make signoff13 SIGNOFF_RECORD=--record on the checkout of e8abba8 (runs, Release 1.3: short core reset).

Release 1.2
-----------

Release 1.2 adds the sticky flag STATUS[4] (saturated) and reads revision 0x02 in ID[7:0] (interface specification, Saturation flag). Host software can tell the releases apart by the revision. It was made as an ECO on the layout of release 1.1, so the outline, pins, pin layers and shapes, TopMetal1 straps and routing layers are those of 1.1, and a chip built for 1.1 takes 1.2 in its place. The netlist, parasitics, GDS and timing models are new and must replace 1.1's. The abstract's pin shapes and antenna figures equal 1.1's (make abstract-compare). The patch adds five registers to existing clock leaves, so the insertion delays below moved by at most 2 ps, and five flip-flops to the scan chains.


Release 2.0: fbrx4
------------------

fbrx4 is the four-lane block for a sector that carries all 16 carriers: 32 streams, four lanes and seven SRAMs, with the function, ports and pin names of release 1.3. It reads 0x46420402 in ID, so host software can tell it from fbrx by ID[15:8] (LANES), and stream s lies in lane s / 8 at slot s mod 8 for s = 0 to 31. BANDWIDTH3 configures streams 24 to 31. The numbering rule below holds with four positions in each group (group 0 lanes 0 to 3, then group 1), so each group holds two carriers and at most three groups mix bandwidths. The worst legal mix at 16 carriers, 15 at 150 kHz and one at 100 kHz, takes 23,760 cycles of the 24,000 allowed in the last symbol of a burst (bench run mixed48 of fbrx4).

Its module and hand-off views keep the name fbrx, so a chip that holds both blocks must rename one of them in its netlist, abstract, models and GDS.

Figures in this section were measured on the layout of fbrx4 with the short core reset mend of release 1.3, by make signoff4 SIGNOFF_RECORD=--record on the checkout of e8abba8 (runs, Release 1.3: short core reset). They are not yet those of a release run.

.. list-table::
   :header-rows: 1

   * - quantity
     - fbrx4
     - fbrx (1.3)
   * - die
     - 4,218.24 x 1,054.62 um
     - 3,794.88 x 948.78 um
   * - core, from the lower left corner of the die
     - 17.76, 18.90 to 4,200.48, 1,035.72 um
     - 17.76, 18.90 to 3,777.12, 929.88 um
   * - s_axis pins, north edge, Metal2
     - x = 2,076.96 to 2,114.40 um
     - x = 1,785.12 to 2,102.88 um
   * - m_axis pins, south edge, Metal2
     - x = 638.88 to 910.56 um
     - x = 785.76 to 1,028.64 um
   * - ring pins, west edge, Metal3
     - y = 658.98 to 674.94 um
     - y = 553.14 to 569.10 um
   * - clock and test pins, east edge, Metal3
     - y = 375.90 to 544.74 um
     - y = 375.90 to 902.58 um
   * - TopMetal1 straps
     - 56 VSS from x = 31.36 um and 55 VDD from x = 69.16 um, 75.6 um pitch, y = 18.3 to 1,035.9 um
     - 50 of each net, y = 18.3 to 930.5 um
   * - clk insertion, slow corner, with the 5% derate (make clock-report)
     - 2.518 to 2.975 ns, mean 2.788 ns, spread 0.457 ns
     - 2.486 to 2.947 ns, mean 2.795 ns, spread 0.461 ns
   * - clk insertion, typical and fast
     - 1.666 to 1.944 ns, 1.167 to 1.354 ns
     - 1.635 to 1.924 ns, 1.147 to 1.346 ns
   * - model clock tree arcs, clk rising, nominal
     - 2.302 to 2.736 ns slow, 1.483 to 1.748 ns typical, 1.012 to 1.191 ns fast
     - 2.155 to 2.589 ns slow, 1.399 to 1.674 ns typical, 0.963 to 1.154 ns fast
   * - power, typical corner, workload
     - 50.6 mW, 15.1 mW of it in the clock network
     - 41.6 mW, 12.9 mW
   * - block's static drop, ideal straps
     - 1.00 mV (0.08%) VDD, 1.06 mV (0.09%) VSS
     - 1.25 mV, 0.80 mV

The straps follow the rules of fbrx (2.2 um wide, VDD 37.8 um east of each VSS strap), so the chip's TopMetal2 grid lands on fbrx4 as on fbrx. Of the 36 mV drop budget, 35.0 mV on VDD and 34.9 mV on VSS are left to fbrx4's chip grid, bumps and package, and 34.8 mV and 35.2 mV to fbrx's.

Stream numbering
----------------

Stream s is processed by lane s / 8 in group s mod 8, and the three streams of a group run in lockstep. A group whose streams have different bandwidths is processed once for each bandwidth, largest first, while the lanes of the other bandwidths wait. To keep every legal carrier mix inside the cycle budget, streams must be numbered as follows:

- Take the positions in the order group 0 lanes 0, 1, 2, then group 1 lanes 0, 1, 2, and so on, where position (g, l) is stream 8l + g.
- Give the positions to the carriers in order of bandwidth, widest first, two consecutive positions for the two diversity branches of each carrier (for example streams 0 and 8 for the first carrier, 16 and 1 for the second).

At most three groups then mix bandwidths, and the groups with the widest streams come first, so a group's folds never wait behind a pass of a narrower group that has less ring slack. The worst legal mix under this rule, 11 carriers at 150 kHz and one at 100 kHz, takes 22,130 cycles of the 24,000 allowed for one symbol, and 23,361 in the last symbol of a burst (Specification, Cycle budget).

Start-up
--------

1. Assert both resets together for at least three clk cycles with clk running, which clears the memory request register. Release ring_rst_n, then rst_n. The core clears its banks and pilot memory in 1,024 cycles, during which s_axis_tready is low.
2. Load the tap memory (0x1000) and the coefficient memory (0x2000) over the ring. Each write occupies the memory request register until it has been carried out, and a write that finds the register full answers busy and must be repeated.
3. Write BURST, NEXT_SYMBOL (index 0, load set) and BANDWIDTH0 to 3.
4. Read SYMBOL_COUNT and write APPLY with count SYMBOL_COUNT + 1 and armed set. The configuration then applies at the next symbol start.
5. Start the sample stream. The first symbol start opens symbol 0 of the first burst. The first three symbols of each stream read zeros for the part of their window that was not yet written.

Changing the configuration
--------------------------

Staged registers take effect together at one symbol start, chosen by APPLY.count. A stall on the result port delays symbol starts but does not change their count, so the host should read SYMBOL_COUNT and arm a count at least two ahead of it. The new configuration then applies on the same symbol whether or not the equalizer stalls. Tap and coefficient writes take effect at no defined symbol and should be made only while no symbol is being processed.

Resets
------

A core reset (rst_n) stops the core at once. Beats in flight on both AXI4-Stream ports are lost, the registers return to zero, all streams are off and the rings are cleared after release. The tap and coefficient memories keep their contents, and a memory access that was accepted before the reset is carried out after the release. The ring node keeps running, answers core accesses with status 2 while the core is in reset, and sets NODE_STATUS[0]. On seeing that bit the host must:

1. clear NODE_STATUS[0] by writing 1,
2. rewrite BURST and BANDWIDTH0 to 3,
3. write NEXT_SYMBOL with the index that the next applied symbol has in its burst and load set, so that the rotation, the sync and pilot positions and the burst trailer are right again,
4. arm APPLY as under start-up.

Results before the applied symbol, and the estimates of a burst that a reset cut, are not valid. A ring reset (ring_rst_n) alone does not disturb the core or its registers. An access in progress during either reset lands whole or not at all (Interface, Resets).

Pins
----

Positions are pin centres in um from the lower left corner of the block, along the edge named. Pins on Metal2 are 0.20 um wide and 0.72 um deep, and pins on Metal3 are 0.72 um deep and 0.20 um wide. The positions are those of route-5, and the pin placement script sets their order and side. The abstract of 1.1 has the same pins, layers and shapes as that of 1.0 (runs, Release 1.1: clock power recovery, Abstract).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position
   * - north (y = 948.78)
     - s_axis_tuser[5:0]
     - Metal2
     - x 1,875.36 to 1,946.40
   * - north
     - s_axis_tready, s_axis_tvalid
     - Metal2
     - x 1,933.92 and 1,934.88
   * - north
     - s_axis_tdata[31:0]
     - Metal2
     - x 2,073.12 to 2,102.88
   * - south (y = 0)
     - m_axis_tready, m_axis_tvalid
     - Metal2
     - x 762.72 and 763.68
   * - south
     - m_axis_tdata[63:0]
     - Metal2
     - x 756.96 to 1,012.32
   * - south
     - m_axis_tuser[7:0], m_axis_tlast
     - Metal2
     - x 807.84 to 943.20
   * - west (x = 0)
     - ring_clk
     - Metal3
     - y 553.14
   * - west
     - ring_in_data[7:0], ring_in_frame, ring_out_data[7:0], ring_out_frame, ring_rst_n
     - Metal3
     - y 553.98 to 569.10
   * - east (x = 3,794.88)
     - scan_out[7:0]
     - Metal3
     - y 375.90 to 381.78
   * - east
     - clk
     - Metal3
     - y 382.62
   * - east
     - scan_en, scan_in[7:0], test_mode
     - Metal3
     - y 383.46 to 391.02
   * - east
     - rst_n
     - Metal3
     - y 882.42

Port timing
-----------

The block was closed to the budgets below, in the func and shift modes. Delays count from the mean clock arrival at the block's registers, and every minimum delay is 0 ns. Every input is driven by an sg13g2_buf_4 and every output is loaded with 20 fF in the constraints. The chip times the block with its timing models, which carry the block's own delays (see Hand-off views), so the budgets only show what the block was built for.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - s_axis_tdata, s_axis_tuser, s_axis_tvalid
     - clk
     - input delay 4.4 ns
     - input delay 16 ns
   * - s_axis_tready
     - clk
     - output delay 3.9 ns
     - output delay 16 ns
   * - m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid
     - clk
     - output delay 3.9 ns
     - output delay 16 ns
   * - m_axis_tready
     - clk
     - input delay 5.3 ns, since ready is produced deep inside the equalizer
     - input delay 16 ns
   * - ring_in_data, ring_in_frame
     - ring_clk
     - input delay 16 ns
     - input delay 16 ns
   * - ring_out_data, ring_out_frame
     - ring_clk
     - output delay 16 ns
     - output delay 16 ns
   * - scan_in[6:0], scan_out[6:0]
     - clk
     - 1 ns, a nominal budget for ports that carry no functional data
     - 16 ns
   * - scan_in[7], scan_out[7]
     - ring_clk
     - 1 ns, as above
     - 16 ns
   * - rst_n, ring_rst_n
     - clk, ring_clk
     - at most 9.708 ns from the port to the first stage of each reset synchronizer, without hold
     - input delay 16 ns, removal timed
   * - scan_en, test_mode
     - none
     - held at 0
     - held at 1

Clocks
------

clk enters on the east edge and drives a trunk along the logic band above the banks. ring_clk enters on the west edge beside the ring ports. The two clocks are asynchronous. Every path between them ends on the first stage of a two-flop synchronizer or starts at a held register that is stable while its handshake is synchronized, so the chip may run them from unrelated sources and must time them as asynchronous clock groups. In the func mode clk has a period of 9.708 ns (103 MHz) and ring_clk one of 40 ns. In the shift mode both run at 40 ns (25 MHz).

Insertion delays below are measured from the clock pin to the clock pins of the registers by make clock-report on 1.2, with the flow's extraction and the 5% late derate of the constraints on every arrival. The spread is the latest arrival less the earliest. The timing models carry nominal extremes, without derate, as their min_clock_tree_path and max_clock_tree_path arcs (clk, rising edge: 2.164 to 2.547 ns slow, 1.390 to 1.621 ns typical, 0.949 to 1.108 ns fast; 1.2, within 3 ps of 1.1's), which a chip's clock tree can balance against. Release 1.0 reached its registers 1.3 ns later at the slow corner (mean 3.979 ns on route-5), so a chip balanced to the 1.0 models must take the 1.1 models and balance again.

.. list-table::
   :header-rows: 1

   * - corner
     - clk, 6,430 flip-flops
     - clk spread
     - clk, 6 SRAMs
     - ring_clk, 90 flip-flops
     - ring_clk spread
   * - slow
     - 2.444 to 2.843 ns, mean 2.655
     - 0.399 ns
     - 2.594 to 2.746 ns
     - 1.038 to 1.163 ns
     - 0.124 ns
   * - typical
     - 1.604 to 1.847 ns, mean 1.732
     - 0.243 ns
     - 1.702 to 1.787 ns
     - 0.665 to 0.743 ns
     - 0.078 ns
   * - fast
     - 1.117 to 1.284 ns, mean 1.200
     - 0.167 ns
     - 1.173 to 1.235 ns
     - 0.455 to 0.510 ns
     - 0.055 ns

The block's target for the clk spread is 0.6 ns (Requirements, Targets), which 1.2 meets at every corner (1.1: 0.397 ns at the slow corner); the sign-off command's own figure at the slow corner is 0.380 ns. Port timing does not depend on the spread, because the port budgets count from the mean arrival and the models carry each port's own registers.

Power
-----

The block's supply pins are TopMetal1 straps that run north to south over the full core height, from y = 18.3 to y = 930.5 um. The chip's TopMetal2 grid must run east to west across them and connect to every strap by TopVia2 where it crosses. Nothing of the block lies on TopMetal2 or TopVia2.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - strap width
     - 2.2 um
   * - pitch of the straps of one net
     - 75.6 um
   * - first VSS strap, centre
     - x = 31.36 um, 13.6 um from the west edge of the core (x = 17.76 um)
   * - first VDD strap, centre
     - x = 69.16 um, 37.8 um east of each VSS strap
   * - straps of each net
     - 50 (1.1, as on route-5), the last VDD strap centred at x = 3,773.56 um
   * - nominal supply
     - 1.2 V

The static drop limit of 3% on each rail is shared between the block and the chip, because their drops add. The sign-off command computes the block's own drop with every strap fed as an ideal source. The rest of the 36 mV (3% of 1.2 V) is the budget of the chip's grid, bumps and package, measured at the straps. The block drew 41.2 mW at the typical corner in the workload run on 1.1 (53.2 mW on route-5), 12.5 mW of it in the clock network.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop (1.1)
     - left to the chip
   * - VDD
     - 0.84 mV (0.07%)
     - 35.2 mV (2.93%)
   * - VSS
     - 0.81 mV (0.07%)
     - 35.2 mV (2.93%)

On route-5 (release 1.0, 53.2 mW) the drops were 1.80 mV on VDD and 1.34 mV on VSS.

With point feeds only where a TopMetal2 grid of stripes every 100 um, alternating VDD and VSS, crosses the straps, the block's drop was 0.96 mV on VDD and 0.86 mV on VSS (1.1, signoff run --only power,ir with a copy of the configuration that names those points; runs, Release 1.1: clock power recovery), so the straps add about 0.1 mV at that pitch (route-5: 2.02 and 1.46 mV). A chip grid with a coarser TopMetal2 pitch should be checked the same way with its own crossings.

Scan
----

Every flip-flop of the block is on one of eight scan chains. Chain k runs from scan_in[k] to scan_out[k], and each chain holds the flip-flops of one clock only, so no chain needs a lockup latch. The chains are stitched by location and start and end near the scan ports on the east edge. The SRAMs are not on the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flip-flops (1.2)
   * - 0 to 6
     - scan_in[6:0], scan_out[6:0]
     - clk
     - 917 to 921 each
   * - 7
     - scan_in[7], scan_out[7]
     - ring_clk
     - 90
   * - all
     -
     -
     - 6,520 (6,515 in 1.1)

For shifting, scan_en and test_mode are held at 1 and both clocks run at up to 25 MHz. scan_in is taken and scan_out changes on the rising edge of the chain's clock, with the budgets given under Port timing. A chain holds while only the other clock runs, so the clk and ring_clk chains can be shifted together or apart. test_mode holds every clock gate open and lets rst_n and ring_rst_n act on the flip-flops directly, past the reset synchronizers, so both resets must be held high while shifting. scan_en and test_mode are constants in both modes that the block is timed in, and the flow closed them to one clk cycle (9.708 ns) from the port. In functional operation both must be held low. Capture at speed is not among the block's timed modes. make check-scan flushes a pattern through every chain of the final netlist.

Fill and density
----------------

The block's rows are filled with sg13g2_fill_1 to sg13g2_fill_8 cells (121,357 on 1.2, 121,333 on 1.1) and hold no decap cells. The block has no Activ, GatPoly or metal fill shapes, and the sign-off DRC did not check density. The chip's fill must therefore cover the block's area on the merged layout, on every layer that the kit's rules hold to a density, and the chip's density check is the first that includes the block. The abstract blocks Metal1 to TopMetal1 over the whole block, so a fill step that reads only the abstract leaves the block empty. Fill must be placed from the block's layout, at the kit's spacing from its shapes.

Model
-----

The reference model is model/fbrx_model.py, a bit-exact Python model of the block's function at its ports. It covers sample intake, fold, DFT with the per-symbol rotation, pilot and sync positions with their channel samples, the burst estimates, rounding and saturation, the ring registers and the effect of each reset. It has no notion of cycles, so the content and order of result beats are exact and their timing is not. make cases writes the testbench cases into tests/cases from it, and make model-check regenerates them, compares them with the committed ones and runs the model's own checks (rounding corners, CORDIC, coefficients, tones against floating point, demodulation and registers). Both run on Python 3 with NumPy.

Hand-off views
--------------

make views writes the hand-off views of a routed layout, and make signoff makes them of the signed-off one, which is the result of the scripted ECO (flow variant eco). VIEWS_VARIANT names the flow variant whose routed database is read (eco by default), VIEWS the folder that the views go to (build/views by default) and FLOW_WORK the flow's work folder. The views of the signed-off layout and their checks are made with:

::

    make views
    make views-check-fails
    make views-compare
    make views-compare-fails

The views themselves are never committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - fbrx.gds
     - the final layout
   * - fbrx.lef
     - abstract with signal pins on Metal2 and Metal3 and their antenna figures, VDD and VSS pins on the TopMetal1 straps, Metal1 to TopMetal1 blocked over the block, TopMetal2 free
   * - fbrx.v
     - final netlist without supply connections or fill cells
   * - fbrx_slow.spef, fbrx_typ.spef, fbrx_fast.spef
     - parasitics extracted with the kit's rules, capacitance scaled by 1.12 and 0.88 for the slow and fast corners
   * - fbrx_CORNER_MODE.lib
     - timing models for the corners slow, typ and fast and the modes func and shift, six in all
   * - fbrx_func.sdc, fbrx_shift.sdc
     - the constraints of each mode, self-contained

make views ends with make views-check, which reads every view and fails on a warning, on a missing file, on pins that differ from the netlist's ports, on supplies off TopMetal1, on anything on TopMetal2 or TopVia2, on a signal pin without its antenna figures, on a model without its statement of the derate, on models of one mode whose arcs differ between corners, and on an output that is not fastest at the fast corner. make views-check-fails shows it failing on a bad copy with each of these faults.

Timing models and on-chip variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off derates late paths by 1.05 and early paths by 0.95 at every corner, and write_timing_model ignores derates. A setup or hold arc of the model adds the data delay inside the block to the register's check and subtracts the clock's delay to that register, and the two take opposite derates, so no single factor on the arc is right. Each setup and hold arc is therefore taken from the timer with the derates set, on the block's netlist with its parasitics, after the timer has reproduced every arc of the nominal model within 2 ps. Delay arcs (clock-to-output and the clock tree paths) stay nominal. The chip derates them with its own set_timing_derate -early 0.95 and -late 1.05, as it derates every cell, and that leaves timing checks alone unless -cell_check is given. A chip that derates cell checks must set the block's derate to 1.0 for them. Each model states this in its comment attribute ("OCV: setup and hold arcs carry late 1.05 and early 0.95; delay arcs are nominal"). On route-3 the derate raised the setup arcs of the slow func model by 0.05 to 0.26 ns and its hold arcs by 0.05 to 0.17 ns, and those of the slow shift model by up to 0.37 and 0.29 ns.

Clocks must be propagated in the chip's analysis once its tree is built. With an ideal clock, OpenSTA takes the block's clock tree path off every arc of the model, so that the block's registers sit at the ideal edge.

make views-compare times every port of the block twice in OpenSTA, at each corner and in each mode: flat, on fbrx.v with its parasitics, and through the model in a top that passes the ports through. Both sides take the clocks, uncertainty, derates, case analysis and loads from the mode's SDC, propagated clocks, a zero budget on every port and the two clocks as asynchronous groups. The figures are the worst setup and hold slack of each clocked input and each output, and the target fails if any model slack is more than 10 ps from its flat one. The resets are left out in the func mode, where the block bounds them by set_max_delay. make views-compare-fails shows the nominal model failing it, with input slacks 0.04 to 0.16 ns too optimistic at the typical corner.

.. list-table::
   :header-rows: 1

   * - run
     - ports compared
     - inputs, largest difference
     - outputs, largest difference
   * - slow, typical, fast, func (1.1)
     - 145
     - 0.000 ns
     - 0.007 ns (ring_out_data[2], fast)
   * - slow, typical, fast, shift (1.1)
     - 147
     - 0.000 ns
     - 0.007 ns (ring_out_data[2], fast)

Each model is written in an openroad session with only its corner loaded. With several corners loaded, the fast model took the slow corner's clock-to-output, which hides hold misses at the chip.

Shift mode
~~~~~~~~~~

There is one model for each corner and mode, because write_timing_model times one set of constraints, and the two modes differ in clocks, case analysis and arcs. The shift models are written with the shift constraints, in which scan_en and test_mode are held at 1, both clocks run at 40 ns and the resets are timed for removal. The chip loads the model of the mode that it times. Neither model has arcs on scan_en and test_mode, which are held constant in both.

Antenna figures
~~~~~~~~~~~~~~~

Each signal pin of the abstract carries the antenna figures of what its net reaches inside the block, summed over the cells on the port's net from the cell LEF that the flow uses. ANTENNAGATEAREA is the gate area of the cell inputs on the net (the buffer or hold cell beside each input port). ANTENNADIFFAREA is the diffusion area of the driving cell's output on each output, and of the antenna diode that the flow put on ten inputs (ring_in_data, ring_in_frame and ring_rst_n; on route-5 scan_en had one too). ANTENNAPARTIALMETALAREA gives the metal of the net's wire and pin shapes inside the block for each layer, where overlapping wire segments count twice, which errs on the safe side. Cut areas are left out. The four unread sample bits (s_axis_tdata[15:14] and s_axis_tdata[31:30]) reach no gate and have no gate area.

.. list-table::
   :header-rows: 1

   * - figure (1.1)
     - pins
     - range
   * - ANTENNAGATEAREA
     - 59 inputs
     - 0.1092 to 1.4508 um2
   * - ANTENNADIFFAREA
     - 92 outputs
     - 0.7068 to 2.8272 um2
   * - ANTENNADIFFAREA
     - 10 inputs with a diode
     - 2.0154 um2
   * - ANTENNAPARTIALMETALAREA
     - 63 inputs
     - 0.144 to 264.996 um2
   * - ANTENNAPARTIALMETALAREA
     - 92 outputs
     - 4.004 to 243.820 um2

The figures of 90 pins differ from those of release 1.0, so the chip's antenna check must be run again with the 1.1 abstract.

Names in the netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Many net and instance names hold slashes that are not hierarchy. The netlist writes them as escaped identifiers, and the SPEF escapes the slashes (\\/) under the usual divider, so OpenSTA and OpenROAD read fbrx.v and a SPEF together without any setting. The SDC of each mode names the register that its port delays count from and needs neither the repository nor the sign-off helpers.
