Integration notes
=================

The chip has two fbrx slices, one for each sector. Each slice takes the samples of its sector's 24 streams from the down-converter on its north edge and sends subcarrier results to the equalizer and turbo decoder on its south edge. Both slices sit on the configuration ring, which enters and leaves on the west edge.

Stream numbering
----------------

Stream s is processed by lane s / 8 in group s mod 8, and the three streams of a group run in lockstep. A group whose streams have different bandwidths is processed once for each bandwidth, largest first, while the lanes of the other bandwidths wait. To keep every legal carrier mix inside the cycle budget, streams must be numbered as follows:

- Take the positions in the order group 0 lanes 0, 1, 2, then group 1 lanes 0, 1, 2, and so on, where position (g, l) is stream 8l + g.
- Give the positions to the carriers in order of bandwidth, widest first, two consecutive positions for the two diversity branches of each carrier (for example streams 0 and 8 for the first carrier, 16 and 1 for the second).

At most three groups then mix bandwidths, and the groups with the widest streams come first, so a group's folds never wait behind a pass of a narrower group that has less ring slack. The worst legal mix under this rule, 11 carriers at 150 kHz and one at 100 kHz, takes 22,130 cycles of the 24,000 allowed for one symbol, and 23,361 in the last symbol of a burst (Specification, Cycle budget).

Start-up
--------

1. Release ring_rst_n, then rst_n. The core clears its banks and pilot memory in 1,024 cycles, during which s_axis_tready is low.
2. Load the tap memory (0x1000) and the coefficient memory (0x2000) over the ring. Each write occupies the memory request register until it has been carried out, and a write that finds the register full answers busy and must be repeated.
3. Write BURST, NEXT_SYMBOL (index 0, load set) and BANDWIDTH0 to 3.
4. Read SYMBOL_COUNT and write APPLY with count SYMBOL_COUNT + 1 and armed set. The configuration then applies at the next symbol start.
5. Start the sample stream. The first symbol start opens symbol 0 of the first burst. The first three symbols of each stream read zeros for the part of their window that was not yet written.

Changing the configuration
--------------------------

Staged registers take effect together at one symbol start, chosen by APPLY.count. A stall on the result port delays symbol starts but does not change their count, so the host should read SYMBOL_COUNT and arm a count at least two ahead of it. The new configuration then applies on the same symbol whether or not the equalizer stalls. Tap and coefficient writes take effect at no defined symbol and should be made only while no symbol is being processed.

Resets
------

A core reset (rst_n) stops the core at once. Beats in flight on both AXI4-Stream ports are lost, the registers return to zero, all streams are off and the rings are cleared after release. The tap and coefficient memories keep their contents. The ring node keeps running, answers core accesses with status 2 while the core is in reset, and sets NODE_STATUS[0]. On seeing that bit the host must:

1. clear NODE_STATUS[0] by writing 1,
2. rewrite BURST and BANDWIDTH0 to 3,
3. write NEXT_SYMBOL with the index that the next applied symbol has in its burst and load set, so that the rotation, the sync and pilot positions and the burst trailer are right again,
4. arm APPLY as under start-up.

Results before the applied symbol, and the estimates of a burst that a reset cut, are not valid. A ring reset (ring_rst_n) alone does not disturb the core or its registers. An access in progress during either reset lands whole or not at all (Interface, Resets).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - s_axis_tdata, s_axis_tuser, s_axis_tvalid
     - clk
     - input delay 4.4 ns
   * - s_axis_tready
     - clk
     - output delay 3.9 ns
   * - m_axis_tdata, m_axis_tuser, m_axis_tlast, m_axis_tvalid
     - clk
     - output delay 3.9 ns
   * - m_axis_tready
     - clk
     - input delay 5.3 ns, since ready is produced deep inside the equalizer
   * - ring_in_data, ring_in_frame
     - ring_clk
     - input delay 16 ns
   * - ring_out_data, ring_out_frame
     - ring_clk
     - output delay 16 ns

Delays count from the mean clock arrival at the block's registers. Every port is driven by an sg13g2_buf_4 and loaded with 20 fF in the constraints. In scan shift both clocks run at 40 ns, and scan_in and scan_out have 16 ns each.

Hand-off views
--------------

make views writes the hand-off views of the signed-off layout into build/views/, and make signoff makes them too.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - fbrx.gds
     - the final layout
   * - fbrx.lef
     - abstract with signal pins on Metal2 and Metal3, VDD and VSS pins on the TopMetal1 straps, Metal1 to TopMetal1 blocked over the block
   * - fbrx.v
     - final netlist without supply connections, fill or decap cells
   * - fbrx_slow.spef, fbrx_typ.spef, fbrx_fast.spef
     - parasitics extracted with the kit's rules, capacitance scaled by 1.12 and 0.88 for the slow and fast corners
   * - fbrx_slow.lib, fbrx_typ.lib, fbrx_fast.lib
     - timing models, each written in a session with only its corner loaded
   * - fbrx_func.sdc, fbrx_shift.sdc
     - the constraints of each mode, self-contained

Net names in the SPEF hold slashes that are not hierarchy, so the files declare the divider as a vertical bar. A top must read them with the path divider set to it (sta::set_path_divider in OpenSTA). The timing models carry no on-chip variation, because write_timing_model ignores derates, so a top must derate the block's arcs itself. There is no timing model of the shift mode, in which scan_en and test_mode are held by case analysis. The abstract carries no antenna figures, so a top must protect the nets that cross the block's edge. The model is model/fbrx_model.py.
