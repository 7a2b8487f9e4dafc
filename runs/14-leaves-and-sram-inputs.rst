Run 14: clock leaves regrouped in the tree stage, SRAM inputs buffered before global routing
===========================================================================================

The run takes run 12's databases through placement and the trunk (their stage keys were unchanged) and
reruns the tree stage and everything after it, in the working checkout, on commit ``140ef5b``. The final
stage and the GDS were run by hand on the routed database after commit ``c6a2e58``, which changed only
comments in the SDC, so that make would not rebuild the whole flow for them. The whole sign-off run used
``--record``.

Causes read from run 12
-----------------------

* Clock pins: a script walked the host capture registers' subtrees on run 12's tree database
  (placement estimates) and its routed database (extracted). The tree builder had put each leaf buffer at its
  own tap point, not among its sinks: one ``clkbuf_16`` of pair 2 stood at (894, 887) um and drove six
  registers in an 8 x 22 um box at (450, 1470) um, and the leaf nets of pair 1 spread seven registers over
  681 x 819 um. On the tree stage's estimates these were already 0.45 to 0.48 ns at ss, where the tree is held
  to 0.18 ns, and no larger buffer was left to step up to.
* Antenna: the nine nets were 500 to 800 um met4 runs into SRAM pins, whose gate area is 0.06 um2. Of the
  391 SRAM input pins, 271 had their driver over 200 um away and 205 over 400 um.
* The repair stage's clock split of run 13 passed the pins of a group to ``get_pins`` as one list, which kept
  the database's escaped brackets and matched no pin (``RSZ-3015``, no loads), so registers with brackets in
  their names were never moved. Each name now goes to ``get_pins`` alone.

Changes
-------

* Tree stage (``flow/lib/clock_split.tcl``, ``regroup_clock_leaves``): after the buffers are stepped up, every
  leaf net whose register sinks span more than 150 um (width plus height) or whose worst sink is slower than
  0.18 ns gets a ``clkbuf_8`` at the middle of each group of its registers, the groups cut in two along the
  longer side until each spans at most 150 um and holds at most 16 sinks. SRAM clock pins stay on the net's own
  driver. The buffers are then stepped up again. 74 leaf nets were regrouped with 175 buffers: 17 of the
  ``clk_core`` register tree, 38 below the notches' history and omega gates, 16 in the host capture subtrees
  of the three pairs and the seeder, one of ``hclk`` and two of the output stage's gates.
* Global-route stage (``flow/lib/sram_inputs.tcl``): every SRAM input pin whose driver is over 250 um away
  gets a ``buf_4`` 8 um outside the macro's halo beside the pin's edge, before the first routing and again
  after timing repair for any that repair took out: 262 pins the first time, none the second.

Stages
------

.. code-block:: text

   tree stage            leaf nets regrouped 74, buffers 175; setup +0.371 ns (clk_core), +0.380 ns (hclk),
                         hold +0.050 ns on placement estimates
   SRAM input buffers    262 pins; setup +0.363 ns, hold +0.050 ns on placement estimates
   global routing        no overflow; setup -0.351 ns, hold +0.026 ns on the global routes
   repair on the routes  331 slew and 86 capacitance misses, 290 resized, 213 buffers; 7 hold buffers
   antenna repair        3,036 + 862 + 240 + 52 + 1 diodes over five iterations (run 12 left 23 violations)
   after repair          setup -0.047 ns (TNS -0.119 ns) clk_core, +0.528 ns hclk, hold +0.062 ns
   detailed routing      38,146 violations in the first pass to 0; antenna rounds 153, 6 and 2 nets,
                         208, 17 and 12 diodes, 0 router violations after each round

Detailed routing took 52 minutes, shared with a clean-checkout run for part of it.

Sign-off
--------

.. code-block:: text

   PASS  slack        48 of 48 items passed
   FAIL  clocks       16 of 17 items passed   (only the pending row: nothing fails under it)
   FAIL  antenna      1 of 2 items passed     (only the pending row: no antenna net is left)
   OPEN  electrical   15 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL chador_dif (not signed off): 26 passed; failed: antenna, clocks; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - antenna nets
     - 9
     - 0
   * - clock-pin slew at typical, worst
     - 352.2 ps, 97 pins over
     - 91.8 ps, 0 pins over
   * - ``clk_core`` port registers from the mean, ss
     - 0.333 ns
     - 0.348 ns
   * - setup, func, ss
     - +0.293 ns
     - +0.225 ns
   * - hold, ff
     - +0.037 ns
     - +0.043 ns
   * - slew over 0.75 ns at ss
     - 43 pins (0.903 ns)
     - 38 pins (0.951 ns)
   * - capacitance over the limit at ss
     - 0
     - 1 pin (history bank 2 ``dout1[23]``, 28.39 fF, limit 27.56 fF)
   * - placed cells
     - 109,414
     - 108,626
   * - power on the workload (estimate)
     - 118.0 mW
     - 118.4 mW (clock 18.4 mW)
   * - IR drop (estimate)
     - 0.79%
     - 0.79%

The antenna and clock rows of ``signoff/pending`` were taken out after this run, since nothing failed under
them. The slew misses are at the inputs of repair's ``wire`` buffers and of the new SRAM input buffers, at
logic on the history read address, and at eleven global-route diodes on one net, at 0.76 to 0.95 ns. With
the 10% margins, the global-route repair had left no pin over 0.70 ns on its own estimates, so the extracted
wires were up to about a third slower than those estimates. The next run (15) repairs to 30% under both limits
on the global routes.

The project's checks and ``make rcx-timing`` were not run on this database; they run in run 15.
