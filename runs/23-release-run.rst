Run 23: the release 1.1 run from a clean checkout
==================================================

The repository was cloned at commit ``dffbbc2`` into a fresh folder with an empty build folder, and one call,
``make signoff SIGNOFF_ARGS=--record`` with an empty HOME, built the frozen flow from synthesis to GDS and then
ran the two sign-off branches: the frozen build's sign-off and checks, and beside them the ECO on that
database, its sign-off and the checks on the ECO database. Nothing was run in the clone before it. An earlier
start at ``f98d1dc`` stopped after the GDS at the grid's feed-point comparison, because the gated netlist had
shrunk the outline; commit ``dffbbc2`` fixed the outline, and the run was started again from a new clone.

Flow
----

The flow took 83 minutes to GDS (17:45 to 19:08 on the machine's clock) at eight threads, twelve in detailed
routing.

.. code-block:: text

   synthesis           93,948 cells, 95 clock gates on clk_core (36 inferred)
   floorplan           outline: core 3156.52 x 1566.72 um, die 3176.96 x 1588.48 um, utilization 45.9%
                       (the netlist alone would give a die of 3171.52 x 1585.76 um)
   scan                36 inferred clock gates opened in shift; 6,521 flops in 8 chains, 1 lockup latch
   detailed placement  751,463 um2 of cells
   tree                trunk of 1,455 um without a repeater, 25 gate feeders on 12 gate drivers, 136 padding
                       buffers; mean 3.405 ns and spread 0.966 ns on estimates at ss (latest 3.970 ns, a host
                       read gate's subtree); setup +0.414 ns, hold +0.051 ns
   global route        0 overflow after the incremental route, setup -0.290 ns and hold +0.019 ns on the
                       first routes; 798,555 um2 of cells
   detailed route      0 violations; 36 nets over the antenna ratio, 315 clock nets released from their rule,
                       two rounds (6 nets, then 0)

.. image:: 23-layout.png

The routed layout (``flow/lib/layout_picture.py`` on the run's final DEF): SRAMs in grey, logic in blue, clock
cells in red.

Sign-off
--------

The two sign-off runs started at 19:08, beside the ECO.

.. code-block:: text

   SIGNOFF FAIL chador_dif (not signed off): 24 passed; failed: routing, drc, electrical; open: goals;
       not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  routing      rules/Metal_Spacing/met3: 35, beside u_fir.gen_pair[0].u_pair.u_lane_a.accumulator_clk
                      at 1196.007 262.140 um and others
   FAIL  drc          rule/m3.2: 27 of 'm3.2 : min. m3 spacing : 0.3um' at (1210.91, 952.42) and 26 more
   FAIL  electrical   slew/func/ss_100C_1v60: 2 pins over; worst sram_input_buffer29318/A 0.761 ns (at most 0.75)
   OPEN  goals        power_mw: 112.39 (at most 110)

Function (bench, coverage, mutants, gate-level simulation), equivalence with the synthesized netlist and with
the RTL (the inferred clock gates proved as enables), crossings, structure, slack in both modes at all three
corners, clocks, constraints, antenna, grid, IR drop and LVS passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 19)
     - Run 23, frozen build
   * - ``clk_core`` mean arrival, ss / tt / ff
     - 4.800 / 2.712 / 1.812 ns
     - 3.109 / 1.736 / 1.149 ns
   * - ``hclk`` mean arrival, ss / tt / ff
     - 0.983 / 0.560 / 0.381 ns
     - 0.948 / 0.539 / 0.366 ns
   * - setup (``func``, ss), hold (worst)
     - +0.250, +0.034 ns
     - +0.216, +0.035 ns
   * - port registers from the mean, clock-pin slew at tt
     - 0.360 ns, 93.3 ps
     - 0.184 ns, 119.3 ps
   * - power on the workload (SRAMs at 5 mW)
     - 119.6 mW
     - 112.39 mW
   * - clock, sequential, combinational, macro groups
     - 18.4, 19.4, 33.4, 48.3 mW
     - 13.6, 17.2, 33.3, 48.2 mW
   * - cell area, placed cells
     - 826,764 um2
     - 808,389 um2, 107,878
   * - static IR drop
     - 0.81%
     - 0.80%

The spacing violations lie beside clock nets that carried the double-width rule until the detailed-route
stage released it ahead of the antenna rounds (315 nets). The router's own count was 0 after each round, so the
router and the sign-off check disagree on those wires; the cause has not been found. The two slow pins are
the inputs of two of the buffers that the global-route stage places beside the SRAM inputs.

ECO
---

The ECO round ran on the frozen database and passed its own comparison (``ECO_COMPARE PASS: 0.03% of 103948
standard cells changed``, 12 added, 12 resized, 5 moved; 0 router violations; 0 antenna nets). Its database is
broken all the same: the extraction warned ``Net 221 clk_core does not start from an iterm or a bterm``, and the
SPEF then failed to parse at that net (``STA-1670 ... syntax error``). The ECO's DEF has lost the met3 segment
from the ``clk_core`` pin to the port buffer:

.. code-block:: text

   frozen   - clk_core ( PIN clk_core ) ( clk_core_port_buffer A ) + USE CLOCK
              + ROUTED met3 ( 460 776220 0 ) ( 15870 * 300 )
   ECO      - clk_core ( PIN clk_core ) ( clk_core_port_buffer A ) + USE CLOCK
              + ROUTED met3 ( 460 776220 0 )

The ECO's sign-off found seven such open clock nets (routing), so its timing, clock, electrical, power and IR
groups could not run. Which step of the round cut the wires has not been found; the frozen database's nets are
whole, and the ECO takes out only the wires of nets whose cells changed (42 nets here). ``clk_core`` and
``u_front.u_iq_corrector.output_clk``, two of the seven open nets, carried the double-width rule in the
global-route database, as did the nets beside the frozen build's spacing violations. Wires drawn to the rule
and left without it after the detailed-route stage released it are therefore the likely common cause of both
failures. It has not been tested; keeping the rule through the antenna rounds, or giving it only to the trunk
and branch drivers' own nets, are the fixes to try.

Every project check passed on the frozen database, and each failed on its bad input (``checks_frozen: exit
0``): the reset simulation, SRAM-input registers, banned and delay cells (0 on the netlist and both
databases), floorplan targets, hold-buffer share (0.04%), the clock report, the scaled extraction rules, the
scan shift (a 418-bit pattern intact on all eight chains, and the new bad netlist with an inferred gate left
closed fails), the shift-mode D-pin proof, the port-0 read order and the open-row probe. ``check-clock_targets``
measured a mean of 3.261 ns and a spread of 0.922 ns (2.776 to 3.698 ns, 90% of the registers between 3.023 and
3.437 ns) and printed it as open, since ``clock_targets`` stands in ``signoff/pending``. ``make rcx-timing``
timed the frozen database with the update's extraction at −0.042 ns of setup on ``clk_core`` (release 1.0:
−0.019 ns, run 20: −0.172 ns) and +0.329 ns of hold.

.. code-block:: text

   CLOCK_TARGETS FAIL: spread 0.922 ns over 0.500 ns
   CLOCK_TARGETS OPEN: listed in signoff/pending (...)
   clk_core   ss_100C_1v60      -0.042     -0.058      0.329     14369

Not done
--------

The ECO's sign-off was still running its deck groups, and the checks on the ECO database had not started, when
this record was written; the run's log is kept in the build folder, not in the repository.
``--record`` wrote the run's figures to the clone's ``runs/signoff.csv``; they were not copied, because the
run was not a release. No hand-off views were written.
