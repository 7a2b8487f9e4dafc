Run 04: clock tree
==================

The tree builder ran on the placed database of ``4b6949e`` with ``clkbuf_4`` and ``clkbuf_8`` as tree buffers,
``clkbuf_16`` at the root, sink clustering and no non-default rule. Timing was read at ss_100C_1v60 on estimated
wires with propagated clocks.

With stock settings the builder put the fourteen SRAM clock pins and the 52 clock-gate inputs on a tree of their
own ("Clock net clk_core for macros has 66 sinks") and the 4,061 free flops on another, and padded the macro tree
with delay buffers. The flow now takes the SRAM clock pins off the net before the build and joins each to its
nearest leaf net afterwards, and moves each clock gate onto the register tree, as many levels above its nearest
leaf as the gate's own tree is deep plus one for the gate. The abandoned macro tree is then removed. A second build
for the gated nets alone was tried first; it stopped on CTS-0065 in the same session and crashed (signal 11) in a
session of its own.

.. list-table:: buffer levels from the clk_core port, gates one level above their leaf
   :header-rows: 1

   * - Levels to the clock pin
     - Clock pins
     - Where
   * - 9
     - 4,067
     - free flops and SRAMs
   * - 11
     - 2,332
     - gated flops

With each gate moved up by its own depth, the gated flops see as many stages as the free ones. Setup after the
tree is then:

.. list-table::
   :header-rows: 1

   * - After the tree, before repair
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - test inputs timed as data
     - −6.15
     - −842.6
     - −0.40
   * - test inputs with setup cut in the flow
     - −0.97
     - −2.81
     - −0.40

All of the −6.15 ns lay on ``scan_en`` and ``scan_mode`` fan-out, launched at the mean clock arrival of 6.5 ns.
The flow's SDC now cuts setup from both inputs and keeps their hold, so that shift paths are still repaired;
sign-off holds them by case analysis in ``func``. The remaining violations are FIR multiplier halves and the output
stage's product (−0.28 ns) and clock-gate enables.

``report_clock_latency`` with two corners loaded gives the earliest arrival at the fast corner and the latest at
the slow one (1.8 and 7.1 ns), which is not a skew. At the slow corner the builder's own report gives 1.9 to 2.8 ns
of setup skew, most of it between clock-gate inputs and the registers that drive their enables.

The full stage on commit ``bfc0774`` (placed again with the cut in the flow's SDC) then repaired setup and hold
at both corners:

.. list-table::
   :header-rows: 1

   * - After
     - Worst setup, functional paths (ns)
     - Worst setup, all paths (ns)
     - Hold WNS (ns)
     - Hold buffers
     - Utilization
   * - detailed placement
     - +0.002 before the tree
     - +0.002
     - 0.000
     - 0
     - 47.9%
   * - tree and repair
     - +0.002
     - −0.830 (``scan_in[0]`` into the first host flop of chain 0)
     - 0.000
     - 70
     - 48.4%

The one miss is a shift path timed at the functional period against the 12.5 ns bound between the clocks. The
slow-corner setup skew reported by the tool is 2.29 ns on clk_core and 0.81 ns on hclk. Port-register arrival
against the mean and the SRAM read paths were not yet judged on this tree.
