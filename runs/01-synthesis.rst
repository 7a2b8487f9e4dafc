Run 01: synthesis, multiplier mapping and the lane count
========================================================

Three mappings of the same RTL were compared. The first synthesis (Booth recoding, the flow's speed script for
ABC) gave 77,000 cells. Mapping the Booth compressor trees onto the kit's full and half adders gave 69,692 cells,
but the placed run then missed timing by 7.1 ns, on ripple chains through ``fa_1`` and ``xnor2`` cells that ABC cannot
restructure:

.. code-block:: text

   2  0.008  0.118  0.684   7.978 v u_notch.u_datapath.stage3_cos_d_i_high[6]$_DFF_P__D_..._xnor2_1_Y_A...
   2  0.008  0.118  0.684   8.662 v u_notch.u_datapath.stage3_cos_d_i_high[7]$_DFF_P__D_..._xnor2_1_Y_A...
   ...
   1  0.003  0.101  0.229  18.696 v u_notch.u_datapath.stage3_cos_d_i_high[21]$_DFF_P__D_..._xnor2_1_Y/Y

A registered 16 by 8 product, the multiplier of the FIR lanes and the notch datapath, was then mapped alone and
timed at ss_100C_1v60 without wires:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Arrival (ns)
   * - Booth, kit full adders, plain ABC
     - 535
     - 13.68
   * - Booth, plain ABC
     - 540
     - 10.63
   * - Booth, speed script
     - 931
     - 7.87
   * - Partial-product array, speed script
     - 800
     - 7.51

The flow now maps multipliers as plain arrays with the speed script. The whole block then has 74,572 cells and
602,000 um2 of cells, the smallest area of the three full runs.

.. list-table:: cells by unit at ``LANES`` = 6 (``scripts/unit_counts.py`` on the synthesis report; wrappers count one cell each)
   :header-rows: 1

   * - Unit
     - Planned
     - Measured
   * - NCO mixer with its sine table
     - 3,500
     - 4,806
   * - CIC decimator
     - 3,500
     - 4,016
   * - IQ estimator and corrector
     - 3,500
     - 3,823
   * - Notch bank (datapath, state, seeder)
     - 9,000
     - 17,903
   * - FIR engine, three pairs
     - 12,000
     - 34,923
   * - Fast AGC
     - 3,000 for all loops
     - 2,141
   * - Output stage with slow AGC and digital gain
     - 500
     - 3,944
   * - Registers, profile rule and host bridge
     - 2,500
     - 3,043
   * - AHB-Lite slave
     - 500
     - 206
   * - Total
     - 38,000
     - 74,813

The count grows with the lanes, so ``LANES`` = 6, the smallest value allowed, comes nearest 38,000. One FIR lane
costs about 5,400 cells (two 16 by 16 products split into pipelined 16 by 8 halves, two 40-bit accumulators and
two output scalers), and a pair adds about 800 cells of sequencer. ``LANES`` = 7 would give about 81,000 cells and
``LANES`` = 8 about 86,000. Those two are estimates from the unit counts: the RTL was not synthesized with them,
and the four-pair floorplan was not drawn in the flow.

The notch datapath is twice its plan because it computes its complex products with eight split multipliers and
the LMS error with four more, all in one pipelined pass per cycle. The specification's size check allows 1.5 times
its 76,000-cell ceiling in the synthesized netlist, buffers and ties aside.
