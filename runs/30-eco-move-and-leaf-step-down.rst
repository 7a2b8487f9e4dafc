Run 30: the ECO's clock-load move and the tree stage's leaf step-down, on run 29's databases
==========================================================================================

Three trials in the working checkout on run 29's databases (``e325b3a``), none of them signed off: the power of
run 29's final database, the ECO of ``b2d7157`` on that database, and the tree stage of ``e5edffa`` on run 29's
trunk database. Run 31 lays both changes out from a clean clone.

Power of run 29's final database
--------------------------------

``signoff run signoff/chador_dif.toml --only power`` on run 29's final database gave **112.51 mW** (estimate,
SRAMs at 5 mW), against run 28's 112.29 mW and run 25's 112.33 mW. By cell in the tool's instance table, the
clock buffers took 14.450 mW against run 28's 14.234 mW, and every other group was within 0.01 mW:

.. code-block:: text

   cells        run 28          run 29
   clkbuf_16    281, 5.571 mW   289, 5.643 mW
   clkbuf_8     919, 6.992 mW   926, 7.100 mW
   clkbuf_4     459, 1.077 mW   469, 1.111 mW

The tree stage's log gives the cause: the leaf nets that the lowered registers joined spread wider, so the
regrouping added 139 buffers against 125 and the sizing stepped up 72 against 67, and the early-leaf padding
added eight ``clkbuf_4``.

ECO of ``b2d7157`` on run 29's final database
---------------------------------------------

``make eco ECO_OUT=build/flow/eco_v10`` with the kit update's Liberty and extraction. The first session ran
the same ECO with the code of ``89fe894`` up to the split, which put a ``clkbuf_8`` ahead of
``clock_leaf_buffer28660`` as on run 28, and was stopped in its detailed route. The round of ``b2d7157``:

.. code-block:: text

   clock nets over the slew limit: 1, limit 0.75 ns
   clock net clknet_2_2_0_u_fir.gen_pair\[2\].u_pair.host_clk: 0.756 ns from its extracted wires
   clock load clock_leaf_buffer28660 moved to clknet_2_0_0_u_fir.gen_pair\[2\].u_pair.host_clk, 87.7 um from
     its pin clock_leaf_buffer28678 (1143.9 um from its own net's), 0.703 ns there
   clock net clknet_2_2_0_u_fir.gen_pair\[2\].u_pair.host_clk: 0.315 ns from its extracted wires
   clock loads moved to nets of the same depth: 1
   clock loads moved behind new clock buffers: 0

   added 8, removed 0, resized 14, moved 8: 0.03% of 103,426 standard cells (ECO_COMPARE PASS)
   router violations 0; antenna violations after 0 repair rounds: 0; nets left without wires: 0
   ECO's own extraction at ss: clk_core setup +0.006 ns; slew and capacitance violations 0

The ECO's report after repair counted 33 slew pins on placement estimates, all on the two changed clock nets
(the estimates read 20 to 30% over the extracted loads); the round's final extraction counted none.

``signoff run signoff/chador_dif_eco.toml --only antenna,electrical,slack,clocks --out build/signoff-eco-v10``
(with ``build/flow/chador_dif_eco`` linked to the trial's folder): **PASS** on all four, setup +0.006 ns
(``u_fir.gen_pair[0].u_pair.coefficient_word[0]`` to lane A's ``partial_low[23]``, the FIR multiplier path that
is also the frozen build's worst), hold +0.052 ns. The other groups were not run.

``check-clock_targets`` on the trial's ECO database with the update's extraction rules:

.. code-block:: text

   clk_core at ss: 6462 registers, mean arrival 3.402 ns
     without the delayed group: 6414 registers, 3.078 to 3.891 ns, spread 0.814 ns

against 1.468 ns on run 28's ECO database.

Tree stage of ``e5edffa`` on run 29's trunk database
----------------------------------------------------

``openroad flow/lib/cts.tcl`` with ``FLOW_OUT`` at a scratch folder holding run 29's ``4_1_cts_trunk.odb``.
Clock power here is OpenROAD's ``report_power`` with the typical Liberty, placement estimates and no activity
file, so that only the clock nets toggle at their own rate; it is a comparison between tree databases, not a
sign-off figure.

.. code-block:: text

   early leaf step-down: 816 leaves, 6402 registers, target 3.394 ns
   early leaf buffers stepped down: 222 (218 clkbuf_8 to clkbuf_4, 4 clkbuf_16 to clkbuf_8)
   early leaves: padded below 3.159 ns, 4 buffers (run 29: 8)

.. list-table::
   :header-rows: 1

   * - tree stage database
     - Run 28
     - Run 29
     - ``e5edffa``
   * - clock group power, typical (comparison only)
     - 15.474 mW
     - 15.723 mW
     - 15.220 mW
   * - clk_core at ss without the delayed group (placement estimates)
     - 2.993 to 4.006 ns
     - 3.174 to 4.006 ns, spread 0.832 ns
     - 3.164 to 4.006 ns, spread 0.842 ns, median 3.400 ns
   * - setup, hold after the stage's repair
     - +0.475, +0.050 ns
     - +0.475, +0.050 ns
     - +0.466, +0.050 ns (245 hold buffers, run 29: 247)

The same power comparison gave +0.249 mW from run 28 to run 29, where sign-off measured +0.22 mW, so the step-down
is expected to take about 0.5 mW off run 29's 112.51 mW. The global-route stage then ran on the trial's tree
database (six threads): no overflow after the electrical repair, setup -0.184 ns and hold +0.024 ns on its
estimates after the diodes (run 29: -0.109 and +0.027 ns), the worst endpoint FIR pair 0's lane A
``partial_low[23]``. The later stages were not run on this trial.
