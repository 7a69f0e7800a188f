Lane count from the first synthesis
===================================

The architecture allows three or four lanes and asks for the count that comes nearest 33,000 cells. The full RTL was synthesized with the project's ORFS settings (hierarchical synthesis, ABC area script, ABC buffers removed) at both counts, before and after Booth multipliers were enabled. Cells are counted without buffers and ties, and the macros are left out of the logic count.

.. list-table::
   :header-rows: 1

   * - LANES
     - multipliers
     - all cells
     - buffers
     - ties
     - logic cells
     - standard cell area (um2)
   * - 4
     - Yosys default
     - 74,914
     - 4,513
     - 22
     - 70,372
     - 1,044,869
   * - 3
     - Yosys default
     - 61,421
     - 3,849
     - 21
     - 57,545
     - 854,533
   * - 4
     - Booth
     - 62,527
     - 4,748
     - 22
     - 57,750
     - 921,565
   * - 3
     - Booth
     - 50,876
     - 3,874
     - 21
     - 46,975
     - 751,691

Three lanes come nearest 33,000 with either multiplier mapping, so LANES is 3: 24 streams and six SRAMs. Booth multipliers (SYNTH_ARGS = -booth) save 18% of the cells and are kept. The count is 42% above the planned 33,000, while the standard cell area, 0.75 mm2, is 16% above the plan's estimate of 0.65 mm2. Nothing was cut or added to move either figure.

The runs used commit adebbf8's RTL, with LANES set in a copy of the top (build/flow-l3, build/flow-l4, build/flow-l3b, build/flow-l4b). Not checked: timing of either count, which the placement runs take up.
