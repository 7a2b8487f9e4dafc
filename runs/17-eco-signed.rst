Run 17: the kit-update ECO on run 15's signed database, and its hand-off views
===============================================================================

``make eco ECO_START=<run 15's final database> ECO_OUT=build/flow/chador_dif_eco15 ECO_THREADS=8`` ran the
ECO script of commit ``c258657`` on the database that run 15 signed off. ``make handoff`` ran in run 15's
clean checkout on the same signed database.

ECO
---

.. code-block:: text

   before repair (update's extraction)   setup -0.020 ns ss clk_core (1 endpoint), hold +0.029 ns ff
   after repair (estimates on changes)   setup +0.074 ns, hold +0.054 ns
   routing                               55 nets rerouted, 0 router violations, 0 antenna nets
   changed                               added 11, removed 1, resized 14, moved 10: 0.03% of 104,503 cells
   extracted again (update's rules)      setup +0.074 ns ss, hold +0.054 ns ff
   ECO_COMPARE PASS                      outline, pins, macros, taps and grid unchanged; no banned cell

Sign-off of the ECO database, in part
-------------------------------------

``signoff run signoff/chador_dif_eco.toml -D signed=... -D eco=build/flow/chador_dif_eco15 --only`` with the
layout and timing groups, equivalence and goals; the function group, DRC and LVS were left out for time.

.. code-block:: text

   PASS  equiv, grid, placement, frozen, antenna, macros, slack (48 of 48), corners, power, clocks, ir
   FAIL  routing      11 of 104,838 signal nets open
   FAIL  parasitics   the same 11 nets have no or partial parasitics
   FAIL  electrical   1 slew pin (wire26970/A, 0.768 ns) and 1 capacitance pin (history bank 1 dout1[2],
                      29.22 fF at ss, limit 27.56 fF)
   ERROR goals        the bench figures were not measured in a partial run
   SIGNOFF FAIL chador_dif_eco (not signed off): 11 passed; failed: routing, parasitics, electrical, goals

Causes, as read from the report:

* The 11 open nets are the outputs of the 11 hold buffers that the ECO added (``hold29185/X`` and others, only
  their li1 pin shapes). The buffers were inserted before the incremental global routing started, so that mode
  did not take their new nets as changed, and detailed routing had no guides for them. The fix is for the
  script to list every net created by repair and route it with the changed ones; it has not been made.
* The SRAM read-data pin drives a net that the update's capacitance takes 6% over the macro's limit; the
  frozen build has it at 26.39 fF. Resizing cannot mend it. A buffer beside the pin, as for the SRAM inputs,
  would.

Hand-off views of the signed database
-------------------------------------

``make handoff`` wrote GDS, the abstract LEF, the netlists with and without supply pins, SPEF at ss and ff, the
SDCs of both modes and a Liberty model for ss and for ff, each in a session of its own; all 23 of its checks
passed (the ff model's clock-to-output is 0.32 to 0.37 times the ss model's). The views stay in the build folder
and are not committed. The ECO's hand-off views were not written.
