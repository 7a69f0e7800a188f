Specification
=============

fbrx is one receive demodulator slice of the TEDS base-station baseband chip. It demodulates 24 slot-aligned streams, which are the two diversity branches of 12 carriers of up to 150 kHz each. For every stream and symbol it windows and folds the newest samples through the root-raised-cosine prototype (roll-off 0.2), runs a direct DFT with a per-symbol rotation, replaces the sync and pilot positions by channel samples, and at the end of each burst sends the frequency offset and timing estimates. The chip has two such slices, one for each sector. The block is one flat IHP SG13G2 layout clocked at 103 MHz, with six SRAMs and about 47,000 standard cells (47,249 logic cells at synthesis).

The air interface follows "Frequency Recovery and Receiver Design Issues in FBMC Wireless Systems", Section 2.2 (the polyphase filter bank receiver) and Section 2.3 (pilot-aided estimation). Its parameters are 2,400 symbols per second, 2.7 kHz subcarrier spacing, 8 to 48 subcarriers, M = 9N/8 samples per symbol and pilots every fifth symbol on alternate subcarriers (Requirements, Function). Everything visible at the ports and registers is given in the interface specification. This document gives the structure, the budgets and the physical plan.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - module
     - contents
   * - intake
     - fbrx_intake
     - AXI4-Stream slave, stream to lane routing, write position and arrival count for each stream, an eight-entry write buffer for each bank, the post-reset clear of the banks
   * - lane
     - fbrx_lane (x LANES)
     - bank 1024 x 64, bank port arbiter, complex MAC with four 16 x 16 multipliers and two 40-bit accumulators, round and saturate, fold write-back
   * - coefficient store
     - fbrx_coef
     - tap memory 512 x 32, coefficient memory 256 x 32, the broadcast registers, the memory request port
   * - pilot estimator
     - fbrx_pilot, fbrx_cordic
     - pilot memory 1024 x 32, channel samples, correlation sums, one iterative CORDIC
   * - sequencer
     - fbrx_seq
     - symbol start, passes and groups, address generation, trailer phase, stall registers
   * - output
     - fbrx_out
     - pairing of results into beats, four-entry skid buffer, AXI4-Stream master, the port stall register
   * - ring node
     - fbrx_ring, fbrx_regs
     - 25 MHz node, request and acknowledge crossing, configuration registers in the core domain
   * - wrappers
     - fbrx_sram_*, fbrx_clock_gate, fbrx_sync, fbrx_reset_sync, fbrx_reset_sample
     - kit SRAMs, sg13g2_slgcp_1, two-flop synchronizer, reset synchronizer, reset sampled on clk

The architecture allows three or four lanes. The requirements estimated about 33,000 cells for the four-lane plan, and the lane count was chosen as the one whose first synthesis comes nearest that estimate. Three lanes gave 46,975 logic cells and four gave 57,750, so LANES is 3 and the block has 24 streams and six SRAMs (runs, Lane count from the first synthesis). The planned size is therefore about 47,000 logic cells. The specification sets a ceiling of 66,000 cells, within which synthesis settings may move the count.

Stream s is held by lane s / 8 at slot s mod 8. Group g is slot g of every lane, and its streams are processed in lockstep. One tap or twiddle word per cycle is read from the coefficient store at the middle of the array and broadcast to every lane.

Cycle budget
------------

A symbol lasts 1 / 2,400 s, which is 42,917 cycles at 103 MHz. The requirements allow 24,000 cycles for one symbol of all streams (Requirements, Throughput). The lanes work in parallel, so the count of cycles depends on the eight groups and not on the number of lanes.

.. list-table:: One pass at N = 48
   :header-rows: 1

   * - step
     - cycles
   * - fold, 4M = 216 reads and N/2 = 24 writes
     - 240
   * - transform, N x (N + 1)
     - 2,352
   * - pipeline fill and drain
     - about 20
   * - one pass
     - about 2,612

With every stream at N = 48 a symbol takes eight passes, about 20,900 cycles. The worst legal mix has 11 carriers at N = 48 and one at N = 32. Under the numbering rule of the integration notes the N = 32 pair shares group 7 with an N = 48 stream, which adds one N = 32 pass of about 1,236 cycles, so the symbol takes about 22,130 cycles. The trailer at the end of a burst adds about 48 cycles for each stream, so the last symbol of a burst in the worst mix takes about 23,300 cycles. The testbench measures 20,951 cycles for the first case and 23,361 for the second (runs workload and mixed48).

Ring slack
----------

Each ring holds 240 samples and a window takes 4M of them. At N = 48 this leaves 24 samples, and a stream receives one sample every 42,917 / 54 = 795 cycles, so the oldest sample of a window may be overwritten about 19,070 cycles after the symbol start. The fold of group 7 begins after seven passes, at about 18,290 cycles, and ends at about 18,530. The intake also holds a beat that would overwrite an unread sample, so the margin of about 540 cycles costs throughput if it is used up, never data. A group that mixes bandwidths runs its N = 48 pass first, and mixed groups are placed last, so the same bound holds for them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - use
     - size (um)
   * - bank, one per lane
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - eight rings of 240 samples and the folded block
     - 784.48 x 336.46
   * - taps
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - prototypes of the four bandwidths, 468 taps
     - 416.64 x 191.34
   * - coefficients
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 96 twiddles, sync and pilot values
     - 416.64 x 118.78
   * - pilot memory
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - last pilots and the correlation sums of each stream
     - 416.64 x 336.46

The macros cover 1.061 mm2. Every SRAM output is captured by a register with no logic in between. Every SRAM signal pin has a buffer beside it, so that the pin's own net stays a few microns long wherever its register is placed. Without them, extracted wiring put up to 101 fF on the outputs, against the 64 fF that their Liberty allows, and 0.77 ns edges on inputs that allow 0.60 ns. The read of a 1024-word macro takes 7.33 ns at the slow corner, or 7.70 ns with the 5% derate. With 0.3 ns of setup uncertainty and a 0.33 ns scan flip-flop setup this leaves 1.38 ns of the 9.708 ns period for the clock skew between the macro and its capture registers and for the wire to them. A_CLK therefore shares the clock gate of its capture registers, and it may lead them but never lag them by more than 0.3 ns at the slow corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - clk
     - clk
     - 9.708 ns (103 MHz)
     - 40 ns
   * - ring_clk
     - ring_clk
     - 40 ns, asynchronous to clk
     - 40 ns

The two clocks meet only in the ring crossing, a four-phase request and acknowledge handshake through fbrx_sync with held data on both sides. rst_n resets the core domain and ring_rst_n the ring domain, each through its own fbrx_reset_sync. The registers that drive the tap and coefficient macro pins, and the sequencer's coefficient request and the freeze ahead of them, take the core reset instead through fbrx_reset_sample (u_memory_reset), a three-flop chain without a clear, so they change only at clk edges and a reset never cuts a memory cycle. The chain samples rst_sync_n, not the port, because a pulse on rst_n shorter than a clk period may fall between two rising edges, while rst_sync_n stays low over at least two of them. Every core reset therefore reaches both sides, and the memory side follows the rest of the core by three cycles. The completion of a memory request (the access, macro and capture stages and mem_done) is cleared by both resets, so that a request issued in those three cycles is dropped together with its busy flag and issued once more after the release. The memory request register survives a core reset, so that an accepted write still lands, and it is cleared only when a second chain, which samples ring_rst_n on clk, also shows a reset, as at power-up. Clock gates are open during reset, except those of the held words on both sides of the crossing, which load only on an access. In test mode the reset synchronizers pass the raw reset and every clock gate is held open. The core reset synchronizer is placed at the middle of the core's registers, because it drives the reset tree of the whole core and shares a clock leaf with them.

Core skew is at most 0.6 ns, because the lanes run in lockstep over the full length of the block (Requirements, Targets). clk enters on the east edge, about 1.9 mm from the middle of its registers, and is distributed in three parts:

- A trunk of sg13g2_buf_16 repeaters at most 800 um apart carries clk from the port to the middle of the register band, on the mean row of the registers.
- An H-tree of equal branches feeds eight taps, evenly spaced between the 1st and 99th percentile of the register positions along the block. Every tap is reached through the same number of buffers and the same wire length. A branching point drives two wires, so the H-tree repeaters are at most 400 um apart. The trunk and H-tree nets have double width and spacing on Metal4 and Metal5.
- Each clock gate is placed at the centroid of its registers and connected to the tap of its slice, as are the registers without a gate. A gate whose registers lie in several slices gets a copy in every slice that holds eight or more of them, and the rest join the nearest copy, so that no local tree spans more than a few slices. The tree builder makes the local trees under each tap and under each clock gate, with clusters of at most eight registers within 50 um, buffers only at cluster roots and every 250 um, and sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8 (sg13g2_buf_4 at the clusters, sg13g2_buf_8 at the roots). A root left with more than eight loads is split into copies, so the fanout limit of 8 holds.

The trunk spacing follows from the routed trunk of release 1.0 at the slow corner. Each repeater wire costs about 115 ohm in its two via stacks (20 ohm a cut) plus 0.26 ohm/um of 0.4 um Metal4 or Metal5, and 0.15 fF/um with the 1.12 capacitance scale. An sg13g2_buf_16 has about 0.27 kohm of drive, 16 fF of input and 0.13 ns of intrinsic delay. The delay per micron falls as the spacing grows until about 3 mm, because the intrinsic delay is spread over more wire, so the spacing is set by the edge at the next repeater instead. At 800 um the Elmore delay is about 69 ps, which gives edges of about 150 ps at the slow corner and about 0.19 ns per stage, against 0.14 ns per 250 um before. The trunk and H-tree then take seven repeaters to each tap instead of fifteen. sg13g2_buf_16 is used only there, where a long wire needs it.

The tree builder balances each local tree on its own. A clock gate that drives a few registers next to it then reaches them several buffer delays before a gate whose registers span a slice. Every branch is therefore brought to one insertion delay, the latest, by delay cells and buffers in front of each early clock gate and in front of each early group of registers without one. A cell goes in only where the branch is early by more than its step. A buffer in front of a group drives every register of it over a leaf, so it is sized by the group: sg13g2_buf_4 for more than two registers and sg13g2_buf_8 for more than four, which keeps their clock edges within 150 ps at the typical corner. Each SRAM shares the clock gate of its capture registers, and its registers are not delayed to match the SRAM's internal clock path, so A_CLK arrives with them. ring_clk is small and enters on the west edge, and its tree is built and balanced the same way from its port.

Stall
-----

The core stalls only for a refused result beat or a skid buffer that is not empty. The request is registered at the port, again by the sequencer at the west end, then by a register in the middle of the array and by a local register in each unit, so the whole core pipeline stands still from the fourth edge after the refused beat. The four beats that the pipeline can still make wait in the skid buffer. At least 85% of the flip-flops sit behind a clock gate whose enable includes the stall, because the sector idles between bursts (Requirements, Targets).

Test
----

Every flip-flop is scanned. There are eight chains: chains 0 to 6 hold the clk domain and chain 7 the ring_clk domain. The placed design has 6,534 flip-flops, so the clk chains hold about 920 each and the ring_clk chain 94. Chains are stitched by location and shifted at 25 MHz from the east edge. No chain ends on the first stage of a synchronizer.

Floorplan
---------

The outline is four times wider than high (Requirements, Clocks and floorplan). The block sits between the down-converter to the north and the equalizer and turbo decoder to the south.

::

    +----------------------+---------------------------------------------------------+
    | pilot memory         |  intake        | taps | coefficients |                     |
    |                      |  lane 0        lane 1         lane 2                      |
    | ring, regs, seq,     |                broadcast registers                         |  east: clk,
    | pilot, out           | bank 0            | bank 1            | bank 2            |  rst_n, scan
    |                      |                   |                   |                   |
    +----------------------+---------------------------------------------------------+
    west: ring   south: m_axis pins under the output unit      north: s_axis pins

- The banks sit in a row on the south edge, mirrored so that their pins face north, and each lane is placed above its bank.
- The tap and coefficient memories sit on the north edge at the middle of the lane array with their pins facing south, so the broadcast starts at the center.
- The control region at the west end holds the ring node, the registers, the sequencer, the pilot estimator with its memory and the output unit.
- No long wire crosses an SRAM. The broadcast, stall and result paths run in the band above the banks, because the SRAMs block Metal1 to Metal4.

The starting utilization is 53% of the core, for die cost, and the outline is fixed at RTL freeze. Its derivation from the first synthesis is recorded under Outline below.

Power grid
----------

The grid uses Metal5 and TopMetal1 only, and TopMetal2 belongs to the chip. Metal1 rails follow the rows, Metal5 straps cross the SRAMs' Metal4 supply pins, and TopMetal1 straps are the block's supply pins, on which the chip's TopMetal2 grid lands. The static drop is at most 3% on each rail, which is the chip grid's budget for the block. Signals route on Metal1 to Metal5.

Outline
-------

The outline follows from the synthesized standard-cell area, the macro area and the starting utilization of 53%, with the die four times wider than high (flow/outline.tcl).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macros, 3 x 784.48 x 336.46 + 416.64 x (336.46 + 191.34 + 118.78) um
     - 1,061,230 um2
   * - standard cells at synthesis (Booth multipliers, ABC buffers removed)
     - 754,177 um2
   * - core area, (1,061,230 + 754,177) / 0.53
     - 3,425,296 um2
   * - margin, 17.5 um rounded up to the site (0.48 um) and row (3.78 um) grid
     - 17.76 um in x, 18.90 um in y
   * - core, 241 rows
     - 3,759.36 x 910.98 um
   * - die
     - 3,794.88 x 948.78 um (4.000 : 1)

The die height solves the 4 : 1 ratio with the margins included. The core height is then rounded to whole rows and the width to whole sites, which leaves the utilization at 53.0%. The three banks take 2.35 mm of the south edge, which leaves a control region about 1.4 mm wide at the west end. The outline is fixed at RTL freeze. Since state registers keep their encoding, synthesis gives 748,288 um2 of standard cells, which puts the starting utilization at 52.84% of the same core.

Release 1.2
-----------

Release 1.2 adds the saturation flag STATUS[4] and revision 0x02 (interface specification, Saturation flag) as a functional ECO on the signed-off database of release 1.1. The outline, pins, layers and TopMetal1 straps stay, and no cell of 1.1 moves, so the chip takes 1.2 in place of 1.1. The RTL, testbench and stage inputs of 1.1 stay as they are, and make signoff still rebuilds and signs off 1.1. The RTL, model and bench changes are the patches in eco/, which make applies to copies in build/patched.

Each lane has a register beside its rounding register, on clk_pipe, that is set in the cycle after the rounding register takes a z(k) whose round_sat clipped, and its output is masked by run. The pilot estimator has the same register on clk_control for a clipped channel sample, masked by running. Each clipped value thus gives one single-cycle pulse, and a unit that is frozen sends its pulse when it runs again. The register block sets the flag on any pulse, with the set winning over a clearing write in the same cycle. Lane 2's pulse runs about 1.4 mm to the register block at the west end, behind its register at the source, so the wire has the full cycle.

The ECO is one stage (make flag-eco, eco/flag.tcl) on the ECO result of 1.1:

- The patched RTL is synthesized with the flow's settings (variant flag). eco/cones.py simulates both netlists with the same random values on every register, macro output and input, and walks back from the next state of each new register and each register whose next state changed. It stops at the first net that 1.1 has, or has inverted, and that a SAT run proves equal, and copies the cells in front of it. A changed read data bit keeps 1.1's logic where one gate can add or remove the changed term. 1.1's gates that no longer have a reader are removed.
- New cells are placed in runs of fill next to the logic they join, on the rows' site grid, with every cell of 1.1 locked. A long pulse wire gets sg13g2_buf_4 repeaters every 550 um, and a gate at the end of a wire over 250 um a diode.
- A new register takes the nearest leaf of its own clock or clock gate with a load to spare under the fanout limit of 8 and no clock pin over 100 ps at the typical corner in 1.1's extraction, and is placed within 30 um of the leaf's buffer. It is a scan flip-flop and goes into the chain ahead of the nearest scan register that is not a synchronizer stage.
- Only nets whose pins changed are routed again, by incremental global routing and detailed routing, with antenna repair and fill where the new cells left room. The detailed router also moves neighbours to clear its markers: in 1.2, 81 nets of 1.1, 18 clock leaves among them. Leaf nets have no non-default rule, so new wires may run beside them at minimum spacing; that is why 1.2 misses the rule that no existing clock pin gets slower (runs, Release 1.2: saturation flag ECO, Clock pins of 1.1 in 1.2).

The patch of release 1.2 is counted in runs (Release 1.2: saturation flag ECO), and the goal on cells_added in signoff/fbrx_eco.frozen.toml is 1.5 times that count. The sign-off configuration signoff/fbrx_eco.toml (level fbrx_eco) includes the locked limits of fbrx unchanged and adds the [frozen] table that eco/frozen.py writes from the ECO's log: start at 1.1's database, ports, pins, pin order, outline, placement and clock tree kept, with every removed gate and fill cell and every added register named.

Release 1.3
-----------

Release 1.3 mends the memory request path and the core reset in the RTL (interface specification, Resets), as fbrx13/rtl.patch on release 1.2's patched sources. The reset structure it gives is described under Clocks and resets above. A metal-only change could not carry it, since it adds registers and changes the reset of the 53 registers at the macro pins and of those ahead of them, so the level fbrx13 lays the block out anew from synthesis with the flow, outline and settings of release 1.1. The place stage then places the pins again against the new cells, on the same edges and layers.

Release 2.0: fbrx4
------------------

fbrx4 is the four-lane configuration of the same design, a second block of this repository for the chip's second sector, which needs all 16 carriers of up to 150 kHz with two branches each. It demodulates 32 streams with four lanes and seven SRAMs (four banks, the tap, coefficient and pilot memories). Its function is that of release 1.2 with LANES = 4, and only the stream count and the ID (0x46420402) differ. The ports, formats, register map and latencies are those of fbrx. Stream s is held by lane s / 8 at slot s mod 8, and group g is slot g of the four lanes.

The sources are made by make (make fbrx4-sources), not kept as copies: release 1.3's patched RTL, bench and model, with the patches in fbrx4/ applied. fbrx4/rtl.patch sets the lane count, and fbrx4/assertions.patch adds simulation assertions. The module is still named fbrx. Releases 1.0 to 1.2 are built from rtl/, tb/ and eco/ as before, and every target of make builds fbrx4 when LEVEL=fbrx4 is given, in build/flow4, build/checks4 and build/views4.

Cycle budget at 32 streams
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes run in lockstep and each carries eight streams, so a symbol at N = 48 takes the same eight passes as with three lanes, about 20,900 cycles. The worst legal mix at 16 carriers has 15 carriers at N = 48 and one at N = 32, whose pair shares group 7 with two streams at N = 48. It adds one N = 32 pass, and the last symbol of a burst carries the trailer of 32 streams, about 48 cycles each, so it takes about 23,700 of the 24,000 cycles allowed. This is the tightest budget of the block. With four streams in a group, more than two groups can mix bandwidths (for example 11, 2, 2 and 1 carriers at N = 48, 32, 16 and 8). Such mixes need fewer cycles (about 19,000), and the ring slack bound above still holds for them.

Memories at 32 streams
~~~~~~~~~~~~~~~~~~~~~~

Each bank holds the eight rings and the folded block of its lane, so its map is that of fbrx (984 of 1,024 words). The pilot memory holds 32 words for each stream and is full at 32 streams. The tap memory (468 of 512 words) and the coefficient memory (240 of 256 words) do not depend on the stream count. The post-reset clear takes 1,024 cycles, as before.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is derived from fbrx4's first synthesis by the method above (fbrx4/outline.tcl, runs, fbrx4: first synthesis and outline).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macros, 4 x 784.48 x 336.46 + 416.64 x (336.46 + 191.34 + 118.78) um
     - 1,325,176 um2
   * - standard cells at synthesis
     - 926,433 um2
   * - core area, (1,325,176 + 926,433) / 0.53
     - 4,248,319 um2
   * - core, 269 rows
     - 4,182.72 x 1,016.82 um
   * - die
     - 4,218.24 x 1,054.62 um (4.000 : 1)

The die is four times longer than high with 1.x's margins, so the core is 4.114 : 1, and the starting utilization is 52.94% of the core. The floorplan follows the data flow of fbrx with one more lane and bank:

::

    +----------------+------------------------------------------------------------------+
    | pilot memory   |  intake         | taps | coefficients |                          |
    |                |  lane 0    lane 1    broadcast registers    lane 2    lane 3      |
    | ring, regs,    |                                                                  |  east: clk,
    | seq, pilot,    | bank 0         | bank 1         | bank 2         | bank 3         |  rst_n, scan
    | out            |                |                |                |                |
    +----------------+------------------------------------------------------------------+
    west: ring   south: m_axis pins under the output unit      north: s_axis pins

- The four banks sit in a row on the south edge against the east end, mirrored with their pins facing north, 824.48 um apart, and each lane is placed above its bank.
- The tap and coefficient memories sit on the north edge between lanes 1 and 2, so the broadcast starts at the center and each half of the array (lanes 0 and 1, lanes 2 and 3) has its own broadcast register.
- The control region at the west end is 924 um wide, against 1,326 um in fbrx, with the pilot memory in its north-west corner.
- The stall reaches lane 3 from the sequencer through the mid-array register, and lane 3's saturation pulse, registered at its source, runs about 3.5 mm back to the register block, both in the band above the banks.

The macro, pin, grid and clock scripts of fbrx find the SRAMs, ports and registers by query and place them relative to the core and to each other, so fbrx4 uses them unchanged. Only the outline script carries figures of its own level. The pins keep the edges, names and order of fbrx: the samples on the north edge between the pilot memory and the tap memory, the results under the control region on the south edge, the ring on the west edge and the clock and test ports on the east edge above the banks.
