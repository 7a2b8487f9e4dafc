Run 04: clock tree, first attempts
==================================

The tree builder was run on placed databases with ``clkbuf_4`` and ``clkbuf_8`` as tree buffers, ``clkbuf_16`` at
the root, sink clustering and no non-default rule, and latencies were read with ``report_clock_latency`` at
ss_100C_1v60 on estimated wires. No attempt gave a usable tree, and the run was stopped in its setup repair.

The builder put the fourteen SRAM clock pins and the 52 clock-gate inputs on a tree of their own ("Clock net
clk_core for macros has 66 sinks") and the 4,061 free flops on another. It then added delay buffers to the macro
tree, so an SRAM clock pin arrived at 6.9 ns while the earliest flop saw its edge at 1.6 ns.

.. list-table:: clk_core latency spread, estimated wires
   :header-rows: 1

   * - Attempt
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - stock settings (full-adder netlist)
     - 1.61
     - 6.89
     - 5.29
   * - ``-no_insertion_delay``
     - 1.62
     - 6.48
     - 4.86
   * - smaller clusters, 150 um buffer distance, macro clustering
     - 2.14
     - 8.31
     - 6.17
   * - SRAM pins detached, then joined to the nearest leaf
     - 1.60
     - 6.37
     - 4.77
   * - as above, and the clock gates moved to the net above their nearest leaf (``4b6949e``)
     - 2.00
     - 7.36
     - 5.37

A second tree build for the gated nets alone stopped on CTS-0065 in the same session and crashed (signal 11) in a
session of its own, so the flow now keeps the gated trees from the first build and only moves the gates. On the
placed netlist of ``4b6949e`` setup was −5.99 ns over 809 endpoints after the tree, against +0.02 ns before it.

A count of buffer levels from the ``clk_core`` port on the last database shows where the spread comes from:

.. list-table::
   :header-rows: 1

   * - Levels to the clock pin
     - Clock pins
     - Path, for example
   * - 8
     - 8
     - two ``clkbuf_16``, five ``clkbuf_8``, one ``clkbuf_16``
   * - 9
     - 4,067
     - the same and one ``clkbuf_8`` (the free flops and the SRAMs)
   * - 10
     - 32
     - seven levels, the gate, two ``clkbuf_16``
   * - 11
     - 2,332
     - eight levels, the gate, two ``clkbuf_16`` (the gated flops)

The gated flops sit two buffer levels and a gate below the free ones, about 1.9 ns later, because the first
build gave each gated net two levels of its own. The earliest latency reported, 2.0 ns at eight ``coefficient_word``
flops of the FIR pairs, does not follow from their eight levels and was not explained. SRAM read paths,
port-register arrivals and hold were not judged on any of these trees.
