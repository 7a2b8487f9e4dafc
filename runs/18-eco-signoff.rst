Run 18: the kit-update ECO on the signed database, signed off
=============================================================

``make eco ECO_START=<run 15's final database> ECO_OUT=build/flow/chador_dif_eco19`` ran the ECO script of
commit ``1291388`` on the database that run 15 signed off, at six threads, with the updated Liberty and the
extraction rules scaled by 1.12. ``signoff run signoff/chador_dif_eco.toml -j 6`` then judged the result in
full, with ``signed`` and ``eco`` pointing at the two databases, and ``make handoff-eco`` wrote its views.

Changes to the round
--------------------

Run 17 left three things open, each mended in ``eco/fixes.tcl``:

* The 11 nets that repair created had no wires. Global routing in incremental mode, opened in a session that
  has not routed first, takes no changes: a trial reconnected a pin of each such net inside it and got no
  guides. A new net is cut from an old one by a buffer, so it now takes the guides of the first net with guides
  found by walking back through its new drivers. Gcell boxes around the pins, tried first, sent the long nets
  across the macros, and the detailed router stalled at 131 violations.
* History bank 1 ``dout1[2]`` loaded 29.22 fF at ss with the update's capacitance, against the macro's 27.56 fF.
  Every SRAM output pin over 25 fF now gets a ``buf_4`` beside the pin, just outside the halo, that drives its
  former loads. One pin qualified.
* ``wire26970/A`` stood at 0.768 ns against 0.75 ns at the end of a 480 um net from a ``clkbuf_8``, a wire
  that crosses coefficient bank 1, so no buffer can stand halfway (the midpoint buffer of the first attempt was
  legalised 219 um away). Its driver is now swapped for the first stronger buffer that clears the pin, a
  ``buf_8``.

Result
------

.. code-block:: text

   before repair (update's extraction)   setup -0.020 ns ss clk_core (1 endpoint), hold +0.029 ns ff
                                         1 slew pin, 1 capacitance pin over
   after repair (estimates on changes)   setup +0.074 ns, hold +0.054 ns, no slew or capacitance pin over
   routing                               58 nets rerouted, 12 new nets guided from their source nets,
                                         370 violations after the first pass, 0 after five, 0 antenna nets
   extracted again (update's rules)      setup +0.074 ns ss, hold +0.054 ns ff, no pin over a limit
   ECO_COMPARE PASS                      0.04% of 104,503 standard cells changed; outline, pins, macros, taps
                                         and grid unchanged; no banned cell

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - What
   * - added
     - 12
     - six buffers that ``repair_design`` put on long nets (three ``buf_12``, a ``buf_8``, a ``buf_6`` and a
       ``clkbuf_16``), the SRAM output ``buf_4``, and five hold buffers (``clkdlybuf4s50_1``)
   * - removed
     - 1
     - one placement buffer (``buf_2``) taken out by setup repair
   * - resized
     - 15
     - eight gates and flops stepped up one size, six buffers, and ``wire26971`` from ``clkbuf_8`` to ``buf_8``
   * - moved
     - 10
     - resized cells that legalisation shifted by up to six sites or one row, so each counts twice
   * - share
     - 0.04%
     - of 104,503 placed standard cells, limit under 5%

The hold buffers are ``clkdlybuf4s50_1``, which the update does not ban; no ``dlygate`` or ``dlymetal`` cell
is left. A tie cell beside a macro broke its padding with the unchanged cells held, so the legaliser ran a
second time with every cell free, as in runs 16 and 17.

Sign-off
--------

The whole sign-off run, every group included, took 44 minutes at six cores beside the flow of another run.

.. code-block:: text

   PASS  lock, design, size, bench, structure, antenna, crossings, equiv, coverage, grid, placement, frozen,
         parasitics, electrical, slack (48 of 48), macros, corners, clocks, constrained, exceptions, sdc, power,
         gatesim, routing, ir, rtl, mutants, lvs, drc, goals (8 of 8)
   ERROR record       runs/signoff.csv has no row for chador_dif_eco: run once with --record, and commit it
   SIGNOFF FAIL chador_dif_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure, ECO database with the update
     - Run 18
     - Limit
   * - setup, ``func``, ss / tt / ff
     - +0.074 / +3.213 / +4.020 ns
     - at least 0
   * - hold, ``func``, ss / tt / ff
     - +0.185 / +0.099 / +0.054 ns
     - at least 0
   * - worst slew at ss
     - 0.526 ns (history bank 0 ``addr1[6]``)
     - 0.75 ns
   * - worst SRAM output load at ss
     - 24.89 fF (history bank 1 ``dout1[17]``)
     - 27.56 fF
   * - ``clk_core`` port registers from the mean arrival, ss
     - 0.379 ns (mean 4.973 ns)
     - 0.5 ns
   * - clock-pin slew at tt
     - 98.5 ps
     - 150 ps
   * - changed cells (``[frozen]`` figures)
     - 0.035% (12 added, 1 removed, 15 resized, 10 moved, of 108,838 placed)
     - under 5%
   * - IR drop, VSS / VDD (estimate)
     - 0.82% / 0.81%
     - 3%
   * - power on the workload (estimate)
     - 121.4 mW
     - none set
   * - DRC, LVS, antenna, router
     - clean, clean, 0 nets, 0 violations
     - clean

The only failure is the record group, which needs the configuration's first row in ``runs/signoff.csv``; the
release run compares with that row and refuses ``--record``, so a second whole run of the same database with
``--record`` (14 cores, 41 minutes) wrote it and gave SIGNOFF PASS, 30 passed, record not applicable. The ``frozen`` group found ports, logic, pins,
pin order, outline and met5 unchanged. The mean ``clk_core`` arrival at ss rises from 4.794 ns in the frozen build
to 4.973 ns with the update's capacitance, though the tree is not touched, so the top must take the ECO's views
for the ECO build.

Hand-off views
--------------

``make handoff-eco`` wrote the ECO database's GDS, abstract LEF, netlists with and without supply pins, SPEF at
ss and ff with the update's rules, the SDCs of both modes and a Liberty model for ss and for ff (each in a
session of its own, with the update's Liberty), and all 23 of its checks passed: 165 signal pins, 414 free met5
tracks, ff clock-to-output 0.32 to 0.37 of ss. ``make handoff-eco-bad`` failed on each bad input as expected.
The views stay in the build folder.
