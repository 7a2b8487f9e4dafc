Run 10: the ECO round on the routed database
============================================

All trials start from the routed database of ``f5258f1`` (bit-equal in runs 07 and 09) and the kit's maximum and
minimum RC extraction of it (``make eco`` extracts in a session of its own). Timing in the trials is
OpenROAD's on those parasitics, with estimates on nets that the repair creates; sign-off's figures come from the
final run below.

Repair on the extracted parasitics
----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - routed database, extracted
     - −1.535
     - −12.42
     - +0.023
   * - ``repair_design`` (722 slew, 81 capacitance and 20 fanout misses; 526 cells resized, 279 buffers)
     - −0.508
     - −8.82
     -
   * - ``repair_timing -setup``, 300 or 3,000 iterations
     - −0.484
     - −8.05
     -

``repair_design`` mended the port-0 read nets. The setup misses left were 31 paths from ``u_regs.restart`` into
the output stage's ``product_high`` and ``product_low`` registers, through the beat decode and the shared
multiplier. The launch clock of ``restart`` sat on an overloaded branch, 1.08 ns after the gated capture clock:

.. code-block:: text

   clkbuf_4_4_0_clk_core_regs (clkbuf_8)   fanout 15   slew 0.607   4.635
   clkbuf_6_18_0_clk_core_regs (clkbuf_8)  fanout 19   slew 0.589   5.529
   u_regs.restart/CLK                                                6.059
   u_output.product_high[21]/CLK (behind u_product_gate)            4.981

``repair_timing`` only removed and inserted buffers on that path, ending where it began, so the cause was
mended in the tree instead. On the extracted wires 248 clock pins were slower than 0.22 ns at ss (about the
150 ps limit at typical, ratio 0.64 on this tree), and the same overloaded branches held the port registers
0.70 ns behind the mean arrival. ``eco_clock.tcl`` gives ``clkbuf_16`` to each tree buffer whose output passes
0.4 ns or whose sinks pass 0.22 ns (114 buffers):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Clock pins over 0.22 ns (ss)
     - Port registers, furthest from the mean (ns)
   * - before
     - −1.535
     - −12.42
     - +0.023
     - 248, worst 0.746
     - 0.700
   * - 114 clock buffers upsized
     - −1.754
     - −6.51
     - −0.095
     - 17, worst 0.460
     - 0.266
   * - then ``repair_design``, ``repair_timing``, hold repair (13 buffers)
     - +0.053
     - 0
     - +0.052
     -
     -

Routing the changes
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - changed nets only (2,081), inside incremental global routing, no clock edits
     - global routing passed; stopped in detailed routing to add the clock edits
   * - changed nets only (2,231), with the clock edits
     - incremental global routing stopped after 36 minutes: GRT-0232, congestion too high
   * - the same, overflow allowed
     - detailed routing ended with 118 met1 and met2 shorts, all inside coefficient bank 0
   * - clock nets allowed on met1 to met4 and no layer adjustment
     - 2,343 violations after two detailed iterations, slower than the others; stopped
   * - buffers that drive SRAM clock pins left alone
     - 108 shorts inside coefficient bank 0 after 64 iterations

The shorts are on about fifteen nets into coefficient bank 0's port-0 pins, most of them old nets whose drivers
were resized. The north strip over the banks is full of detailed wires, so the incremental global routing,
allowed to overflow, sent them across the macro, where the detailed router cannot leave them. The round
therefore closes the incremental mode, takes out every signal wire and routes the repaired placement again as
the routing stages do (global routing with the same layer adjustments, antenna repair, fill, detailed routing
and three antenna rounds).
   * - every signal wire taken out, the repaired placement routed again (commit ``ad1dfa6`` and later)
     - global routing left 896 overflows (217 on met1, 396 on met2, 88 on met3, 195 on met4, at most 2 a
       cell edge) where the flow's own global routing had reached none; detailed routing ended with 150 met1
       and met2 shorts, all inside coefficient bank 0 (on nets such as ``net29508`` and ``net25503``, at about
       x 533 to 581 um, y 1369 to 1379 um), and 378 antenna pin violations; the first antenna round then
       stopped with DRT-0352, route guides congested

Since the shorts sit inside the same bank whether the changed nets alone or all nets are routed again, their
cause is in the repaired placement near that bank's port-0 pins, not in the incremental routing. The cells that
the repair added or resized around the bank were not yet read out of the database, which the failed stage did
not write. Until that is found, the final stage takes the routed database (commit ``b0121cb``), ``make eco``
stays a stage of its own, and the sign-off figures stay those of run 09.
