Run 09: one ``make signoff`` from a clean checkout
=================================================

Commit ``f5258f1`` was cloned into an empty folder with no ``build/`` and built by one ``make signoff``
(15 cores; the stages' pinned thread counts: 8, and 12 for detailed routing). The command started at
05:35:02 UTC and ended at 07:52:56 UTC, 2 h 18 min, with every stage from synthesis to GDS, the whole sign-off
run in modes ``func`` and ``shift``, then the project's checks and their bad inputs.

The routed database ``5_2_route.odb`` and the synthesised netlist came out bit for bit equal (MD5) to those of
the stage-by-stage build of ``5c6d598``, so the flow repeats exactly at its thread counts, and the figures of
runs 07 repeat:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - verdict
     - SIGNOFF OPEN: 25 passed; open antenna, slack, clocks and electrical, each on the pending list
   * - slack
     - setup −1.537 ns (``func``, ss) on the coefficient banks' port-0 read paths, 41 endpoints; hold +0.038 ns
   * - electrical
     - slew over on 3,193 pins at ss (worst 4.278 ns), capacitance over on 87
   * - clocks
     - port registers of ``clk_core`` 0.605 ns from the mean (limit 0.5); clock-pin slew 461.7 ps at typical
   * - antenna
     - 2 nets
   * - drc, lvs, ir
     - pass (IR drop 0.80%, an estimate)
   * - lock
     - not applicable in the clone: its parent folder has no copy of the locked limits, so nothing was
       compared; the working checkout's runs compare them

The project's checks then ran: all pass except ``check-clock_report`` (two ``clk_core`` port registers at
+0.389 ns, limit 0.375 ns), which is pending, and each failed on its bad input. ``rcx-timing`` gave −1.962 ns on
``clk_core``. ``make signoff`` exited with status 2, because the failing check stops the recipe before the
command's own status is returned.
