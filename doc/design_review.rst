Design review
=============

The plan was reviewed against the requirements alone, before design work, by working concrete cases through it. A second reading of the plan added DR7 to DR9. Each row gives the failing case, its severity, the fix that is now in the specification, and the testbench run or flow run that covers it. Runs are named as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - After reset the output is empty, so m_axis_tvalid is low. A receiver that waits for TVALID before raising TREADY never raises it if the core freezes on TREADY low, and the interface deadlocks.
     - high
     - The stall is requested only for a refused beat or a skid buffer that is not empty, and released when the skid buffer has drained.
     - run burst with a receiver that waits for TVALID; the RTL assertion on the freeze latency
   * - DR2
     - 30 streams at N = 8 and 2 at N = 48 need nine single-bandwidth groups, and a lane has eight slots.
     - medium
     - A bandwidth register for each stream. A group is processed once for each bandwidth among its streams, largest first. Numbering rule in the integration notes.
     - runs mixed48 (cycle figure against 24,000) and mixed8
   * - DR3
     - A ring reset clears the held address and data while the core's synchronized request is high, so the core writes address 0. A core reset clears read data that the ring side is still sampling.
     - medium
     - The destination copies the held word on the synchronized request edge, held registers carry no reset, and each side waits for the other's handshake signal to be low after its own reset.
     - run resets: each reset alone in mid-traffic and inside a handshake, and an access in the first cycle after it
   * - DR4
     - A core reset in burst symbol 20 makes the next symbol count as symbol 0, so sync, pilots, rotation and the trailer stay wrong for the rest of the burst.
     - medium
     - NEXT_SYMBOL sets the index of the applied symbol, and NODE_STATUS[0] in the ring domain records every core reset.
     - run rearm: core reset mid-burst, re-arm, every later result against the model
   * - DR5
     - A 1024 x 64 bank has 64 capture registers along 763 um of pin edge plus A_CLK, which cannot share one clock leaf under the fanout limit of 8, and an ungated A_CLK cannot share a net with gated capture registers.
     - medium
     - Each SRAM has its own sub-tree, A_CLK shares the clock gate of its capture registers and lags them by at most 0.3 ns at the slow corner. About 800 SRAM input pins need hold delay cells, which the cell plan counts.
     - flow: slow-corner slack of every SRAM read path at placement; clock tree report of A_CLK against its capture registers after the tree
   * - DR6
     - While ready is held low for 2,000 cycles a ring write either is acknowledged and lost or waits as long as the stall.
     - medium
     - Registers and the ring crossing are not frozen. Memory accesses go through a one-word request register that is carried out in the memory's next free, unstalled cycle, and a second access while it is full answers busy.
     - run ringstall: writes and read-backs of registers and a tap word with ready held low, results equal to the unstalled model
   * - DR7
     - All streams at N = 48 and ready held low for 30,000 cycles. The next symbol start is accepted during group 7's transform, so the sequencer either misses a symbol or changes the index and configuration mid-pass.
     - high
     - The intake holds a symbol start beat until the previous symbol, trailer included, is complete and every earlier sample is in its bank.
     - run longstall: ready held low for 30,000 cycles, results equal to the model
   * - DR8
     - The binary point of y(q), z(k) and the channel samples was open. With N = 48, k = 0 and every y(q) = 0.5, a Q1.15 reading saturates at 32,767 while the model and the lane might agree on it.
     - medium
     - y(q) keeps accumulator bits from 2^-15 up (shift 13) in Q1.15. z(k) is shifted by 15 + S with S = 3, 4, 5, 6 for N = 8, 16, 32, 48, so the gain is N / 2^S. Channel samples are shifted by 15. The prototype is scaled so that no fold output exceeds full scale.
     - model self-check with full-scale tones at each N; runs workload and burst bit-exact, with samples at -6 dBFS and a few at full scale
   * - DR9
     - A ring write lands at cycle 1,003. Unstalled, symbol start n was accepted at cycle 1,000, so the write applies from n + 1. Stalled, start n is accepted at 1,008 and the write applies from n, so the results differ.
     - medium
     - Staged registers, the next symbol index included, apply at the symbol start that makes SYMBOL_COUNT equal to APPLY.count, a count of accepted starts that a stall cannot move.
     - run ringstall: a configuration armed two starts ahead while ready is held low, results equal to the model

Release 1.2
-----------

The plan of the saturation flag and of its ECO on the layout of release 1.1 was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Lane 2 clips z(47) of stream 23 in the last pass of a symbol. An event register under the rounding stage's clock gate keeps 1 until the next rounding, about 22,000 cycles later or for good at the end of a burst, so a clearing write is undone in the next cycle. A pulse held by a freeze does the same, because the register block does not freeze.
     - high
     - Each lane and the pilot estimator send one single-cycle pulse for each clipped value, from a register on the unit's pipeline clock, masked by run or running so that each event is counted once across a freeze. The register block sets the flag on a pulse.
     - runs burst (a clearing write after the last clipped result of a burst and after the last clipped channel sample of a symbol) and ringstall (a clearing write while ready is held low after a clipped result)
   * - E2
     - The pilot estimator's clip logic reaches back through both 33-bit sums and their rounding, each lane's range check adds about 40 cells and the read data bits bring the 16-bit address decode: 450 to 600 cells against a plan of 400, with more load on near-critical product nets.
     - medium
     - Each copied cone is cut at the first net that 1.1 already has and that a SAT run proves equal, or equal to the inverse, in the patched netlist. A changed read data bit keeps 1.1's logic where one gate can add or remove the changed term. The patch is counted before placement, and the goal on cells_added is 1.5 times that count, never above 800.
     - the ECO stage's patch count and the goal on cells_added in the ECO's sign-off configuration
   * - E3
     - The flag register is ungated. The nearest ungated leaf with loads to spare is a padding buffer that already gives the slowest clock pin of 1.1 (137.7 ps against 150), and next to lane 2's rounding registers the nearest leaf with a spare load can belong to another clock gate, which changes the register's enable and fails equivalence.
     - medium
     - A new register takes a leaf of its own clock or clock gate with a load to spare and no clock pin over 100 ps in the extraction of 1.1, and is placed within 30 um of the leaf's buffer. Without such a leaf, a new sg13g2_buf_4 leaf is added under the same gate and listed in the clock tree exceptions.
     - the clock pin slew, skew and SRAM clock checks and equiv on the ECO's database; the clock report in the ECO's run record; make clock-pin-compare, which fails on 1.2: 438 pins of 1.1 on untouched leaves read up to 1.5 ps slower through coupling to new and moved wires

Release 2.0
-----------

The plan of the four-lane block fbrx4 was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Macros of 1,325,176 um2 and standard cells of 921,565 um2 at 53% give a core of 4,239,134 um2. A core of four to one (about 4,120 x 1,030 um) gives a die of about 4,155 x 1,065 um, which is 3.90 : 1, while the requirements' outline is four times longer than high and fbrx's die is 4.000 : 1.
     - medium
     - The die is four to one with fbrx's core margins, recomputed from fbrx4's first synthesis and rounded to rows and sites. The control region west of the banks is then about a quarter narrower than fbrx's, so its placed density is checked at the first placement.
     - runs, fbrx4: first synthesis and outline (die 4,218.24 x 1,054.62 um, 4.000 : 1, 52.94% at the synthesized area) and fbrx4: first placement (placed density of the control region at most 0.48); the die and core area goals of signoff/fbrx4.toml; make check-floorplan LEVEL=fbrx4 in CI
   * - D2
     - The requirements give about 33,000 cells for seven SRAMs, which is the four-lane configuration, and fbrx's cell setting of 66,000 is twice that. A setting of twice whatever the first synthesis gives cannot fail.
     - medium
     - fbrx4's locked limits keep cells = 66,000, counted as for fbrx. The planned size is about 58,000 logic cells, and a miss is listed in the pending list, never hidden.
     - the sign-off command's size check on fbrx4's synthesis (63,116 cells against 1.5 times 66,000, first full pass)
