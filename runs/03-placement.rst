Run 03: placement at the slow corner
====================================

The placed database is timed at ss_100C_1v60 with the scan flops in, the RTL's clock gates, 5% derates on cells
and nets, 10% on the SRAMs' typical-only views and the setup uncertainty of 0.375 ns, with ideal clocks and
estimated wires. The goal was a worst slack no worse than −0.625 ns, 5% of the 12.5 ns period.

Three netlists were placed. The first mapped the multipliers onto the kit's full adders and missed by 7.1 ns
(runs/01-synthesis.rst). The second used plain partial-product arrays and ABC's speed script. Its worst paths ran
through adders that ABC had rebuilt as maj3 ripple chains, one cell of about 0.7 ns a bit:

.. code-block:: text

   2 0.01 0.70  9.99 v u_notch.u_datapath.omega_next..._maj3_2_X/X (sky130_fd_sc_hd__maj3_4)
   2 0.01 0.74 10.72 v u_notch.u_datapath.omega_next..._maj3_2_X/X (sky130_fd_sc_hd__maj3_4)
   ...
   1 0.00 0.56 14.51 v u_notch.u_state.notch_freq[95]$_DFF_PN0_..._mux2_1_X/X (sky130_fd_sc_hd__mux2_4)
   -3.06 slack (VIOLATED)

Its violations sat in five units: the notch state (−3.07 ns), the output stage (−3.04), the notch datapath
(−2.97), the IQ corrector (−2.18) and the fast AGC (−0.79). The FIR lanes missed by 0.11 ns at most. A lower delay
target for ABC (6,000 ps in place of the period) changed nothing, because the speed script does not use it. In a
trial synthesis of the notch bank alone, ABC's plain delay mapper (``map``) brought the longest path from 9.9 to
6.6 ns at about twice the cells. The third netlist, commit ``4b6949e``, maps those five units with it and the rest
with the speed script.

.. list-table:: detailed placement, worst setup slack at ss_100C_1v60
   :header-rows: 1

   * - Netlist
     - Cells after synthesis
     - Worst slack (ns)
     - Violating endpoints
   * - kit full adders
     - 69,692
     - −7.13
     - 3,265
   * - speed script everywhere
     - 74,572
     - −3.07
     - 3,871 before repair
   * - delay mapper on five units (``4b6949e``)
     - 94,762
     - +0.020
     - 0

The last run has 102,530 placed cells (taps aside) with 762,126 um2 of cell area, 46.0% utilization at the
floorplan and 48.0% after repair. The die is 3,167.56 by 1,596.64 um and the core 3,147.32 by 1,574.88 um. The
scan stage stitched 6,519 flops into eight chains of 814 and 815 with one lockup latch, and no cell that the kit
update bans is in the design. Hold is clean with ideal clocks, which says little before the tree.

The worst remaining paths at placement are a FIR multiplier half (+0.02 ns) and ``scan_en`` into the scan enables
(+0.04 ns). The latter is timed only because the flow leaves ``scan_en`` free, so that shift paths get their hold
repair; sign-off holds it at 0 in ``func``.
