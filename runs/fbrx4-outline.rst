fbrx4: first synthesis and outline
==================================

The first synthesis of fbrx4 ran the flow's settings (hierarchical synthesis, ABC area script, Booth multipliers, ABC buffers removed) on fbrx4's sources, which are release 1.2's patched RTL with LANES = 4 (make synth LEVEL=fbrx4, build/flow4). Cells are counted by flow/cell_count.tcl. All cells include the seven macros, and logic cells leave out the macros, buffers and ties.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - all cells
     - buffers
     - ties
     - logic cells
     - standard cell area (um2)
   * - lane count record, LANES = 4, Booth
     - 1.0 RTL before freeze
     - 62,527
     - 4,748
     - 22
     - 57,750
     - 921,565
   * - fbrx4 first synthesis
     - 1.2 RTL, LANES = 4
     - 63,116
     - 4,741
     - 22
     - 58,346
     - 926,433

The count is 596 logic cells and 4,868 um2 above the lane count record, whose RTL came before the freeze of release 1.0 and before the saturation flag of release 1.2. The difference was not traced further. The synthesized netlist holds 63,109 standard cells, 0.96 times the specification's setting of 66,000 against its bar of 1.5 times, so no pending item is needed.

Outline
-------

fbrx4/outline.tcl derives the outline by the method of release 1.0 (Specification, Outline), from the synthesized area of 926,433 um2 and the macros of four banks, the pilot memory, the tap memory and the coefficient memory (1,325,176 um2):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core area at 53%, (1,325,176 + 926,433) / 0.53
     - 4,248,319 um2
   * - margin, 17.5 um rounded up to the site and row grid
     - 17.76 um in x, 18.90 um in y
   * - core, 269 rows
     - 4,182.72 x 1,016.82 um (4,253,073 um2)
   * - die
     - 4,218.24 x 1,054.62 um (4,448,640 um2), 4.000 : 1
   * - utilization at the synthesized area
     - 52.94%

The die is four times longer than high with the margins included, as in 1.x. The core itself is 4.114 : 1. The outline is fixed at this synthesis, and its die and core areas stand as goals in signoff/fbrx4.toml.
