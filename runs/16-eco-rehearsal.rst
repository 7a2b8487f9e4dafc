Run 16: the kit-update ECO on run 14's database
===============================================

``make eco`` ran on run 14's final database (``ECO_START`` left at the working checkout's final database),
with the updated Liberty and the extraction rules scaled by 1.12, at four threads. Run 14's database is not
the signed one: run 15 differs in its global-route margins. The run shows whether the ECO script completes
on this floorplan, which it did not on run 09's database.

First attempt
-------------

Repair inside the incremental global routing stopped in ``repair_timing`` with ``GRT-0703`` (no routed
segment at a pin position): a resized cell's old detailed wires no longer met its pins. The script now repairs
before the incremental routing starts, takes out the wires of every changed net, and only then starts and ends
the incremental global routing. A tie cell that repair added beside a held neighbour broke its padding, so the
legaliser runs once more with every cell free when the placement check fails; and the last placement check
runs without the tie-cell padding, as the flow's final stage does. Both attempts used the same start
extraction.

Result
------

.. code-block:: text

   before repair (update's extraction)   setup -0.047 ns ss clk_core (1 endpoint), hold +0.042 ns ff
                                         slew misses 220, capacitance misses 4
   after repair (estimates on changes)   setup +0.079 ns, hold +0.051 ns; slew 3, capacitance 2
   routing                               831 nets rerouted, no overflow, 0 router violations,
                                         antenna 4 nets, 0 after one round
   changed                               added 44, removed 1, resized 240, moved 116:
                                         0.38% of 104,198 standard cells (limit under 5%)
   extracted again (update's rules)      setup +0.074 ns ss, hold +0.042 ns ff; slew 15, capacitance 2
   ECO_COMPARE PASS                      outline, pins, macros, taps and grid unchanged; no banned cell

The slew and capacitance counts above are the project's own extraction against the Liberty limits, not
sign-off's. No ECO sign-off run (``signoff/chador_dif_eco.toml``) was made, and the ECO was not run on run 15's
signed database.
