Run 01: first synthesis and the lane count
==========================================

Synthesis of commit ``eb6b4d0`` (flow/lib/synth.tcl with the flow's speed script for ABC) gave 77,000 cells,
twice the planned 38,000. The multipliers were mapped to XOR, XNOR and AOI gates, and ABC added about 5,900
buffers. Mapping the compressor trees onto the kit's full and half adders (``extract_fa`` and the platform's adder
map ahead of the fine stage) gave 69,692 cells at 2% more area. A run with the flow's area script gave 115,395
cells and was dropped. The buffers are removed again at the floorplan, so the core is sized on logic.

.. list-table:: cells by unit, ``LANES`` = 6, commit ``8129c6f`` (``scripts/unit_counts.py``)
   :header-rows: 1

   * - Unit
     - Planned
     - Measured
   * - NCO mixer (with its sine table)
     - 3,500
     - 4,515
   * - CIC decimator
     - 3,500
     - 4,016
   * - IQ estimator and corrector
     - 3,500
     - 3,642
   * - Notch bank (datapath, state, seeder)
     - 9,000
     - 15,600
   * - FIR engine, three pairs
     - 12,000
     - 33,135
   * - Fast AGC
     - 3,000 (all AGC)
     - 1,918
   * - Output stage with slow AGC and digital gain
     - 500
     - 3,826
   * - Registers, profile rule and host bridge
     - 2,500
     - 3,067
   * - AHB-Lite slave
     - 500
     - 206
   * - Total
     - 38,000
     - 69,933

The count grows with the lanes, so ``LANES`` = 6, the smallest allowed value, comes nearest 38,000. One FIR
lane costs about 5,150 cells (two 16 by 16 multipliers of 1,750 cells, two accumulators and two output scalers), and
a pair adds 790 cells of sequencer. From these figures ``LANES`` = 7 would give about 75,900 cells and ``LANES``
= 8 about 81,000. Those two are estimates from the unit counts; the RTL was not synthesized with them, and the
four-pair floorplan was not drawn in the flow.

The FIR lanes and the notch datapath are larger than planned because each 16 by 16 product is split into two
pipelined 16 by 8 halves, and the notch datapath has eight of them for its complex products and two for the LMS
error. The size stays within the specification's ceiling of 76,000 cells.
