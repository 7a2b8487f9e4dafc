Run 15: clean checkout, whole flow and sign-off: SIGNOFF PASS
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``54c2b83`` with an empty build folder,
from synthesis through GDS, the whole sign-off run in modes ``func`` and ``shift``, the project's checks, their
bad inputs and ``make rcx-timing``. The run adds one change to run 14: the global-route repair aims 30% under
the slew and capacitance limits instead of 10%. It took 92 minutes to GDS, about 40 minutes of sign-off and
20 of project checks, on 15 cores shared for part of the time with the kit-update ECO of run 16.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS chador_dif: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable there because the clone stood outside the project's folder, where the locked
files are not found; ``signoff run signoff/chador_dif.toml --only lock`` in the working checkout, whose
locked files are the clone's, passed both items. ``record`` wrote ``runs/signoff.csv``, which now holds this
run's figures.

Stages
------

The tree stage gave the same figures as run 14 (74 leaf nets regrouped with 175 buffers, setup +0.371 ns,
hold +0.050 ns), and global routing had no overflow. With the wider margins, repair on the global routes found
3,524 slew and 137 capacitance misses (run 14: 331 and 86), resized 3,306 cells and added 526 buffers, and
ended at −0.005 ns setup (TNS −0.007 ns) for ``clk_core`` and +0.050 ns hold on those estimates. Detailed
routing reached zero violations, and its antenna rounds went from 137 nets to 7 and 1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - setup, func, ss (SRAM paths are estimates)
     - +0.225 ns
     - +0.250 ns
   * - hold, ff
     - +0.043 ns
     - +0.034 ns
   * - slew at ss, worst
     - 0.951 ns, 38 pins over
     - 0.486 ns, 0 over
   * - capacitance at ss, worst
     - 28.39 fF, 1 pin over
     - 26.39 fF (history bank 1 ``dout1[2]``), 0 over
   * - clock-pin slew at typical, worst
     - 91.8 ps
     - 93.3 ps
   * - ``clk_core`` port registers from the mean, ss (sign-off)
     - 0.348 ns
     - 0.360 ns
   * - ``clk_core`` port registers from the mean (``check-clock_report``)
     - not run
     - +0.284 ns (limit 0.375 ns)
   * - antenna nets
     - 0
     - 0
   * - placed cells, cell area
     - 108,626, 806,961 um2
     - 108,827, 826,764 um2
   * - power on the workload (estimate)
     - 118.4 mW
     - 119.6 mW (clock 18.4, macros 48.3)
   * - IR drop (estimate)
     - 0.79%
     - 0.81% (14.5 mV, VSS)
   * - setup at ss with the update's extraction (``make rcx-timing``)
     - not run
     - −0.019 ns (``clk_core``), +0.396 ns (``hclk``)

Every project check passed and failed on its bad input: reset_x, macro_inputs, banned_cells (94,814 netlist
and 145,413 database instances), floorplan_targets, hold_share (0.05%), clock_report, rcx_rules, scan_shift
(8 chains, 418-bit pattern), shift_d_pins and port0_read with its seven bad patches.

Margin for the kit update
-------------------------

With met1 to met4 capacitance raised 12%, ``clk_core`` misses by 19 ps at ss on one endpoint. The frozen build
closes with +0.250 ns, so the update's capacitance costs about 0.27 ns on the worst path; that is what limits the
margin, and the ECO repairs it (run 16 repaired the same kind of miss on run 14's database).
