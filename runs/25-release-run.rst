Run 25: the second release 1.1 run from a clean checkout
========================================================

The repository was cloned at commit ``f1f2cf2`` into a fresh folder beside the working checkout, with an empty
build folder, and one call, ``make signoff SIGNOFF_ARGS=--record`` with an empty HOME, built the frozen flow
from synthesis to GDS and ran the two sign-off branches. Nothing was run in the clone before it. The clone
stood where the locked limits are found, so the lock check ran (run 23's clone stood elsewhere).

It is not release 1.1: the frozen build failed one slew pin, and the ECO round stopped on a router error.
The ECO branch was then run again in the same clone at commit ``c627b68``, which changes only the ECO's
scripts (see below); that second branch is a separate make call on the run's frozen database.

Flow
----

The flow took 99 minutes to GDS (22:00 to 23:39 on the machine's clock) at eight threads, twelve in detailed
routing, beside working builds on the same machine.

.. code-block:: text

   tree                trunk of 1,455 um without a repeater, 25 gate feeders for 91 gates on 12 gate drivers
   global route        210 SRAM input relays (94 put back after setup repair), 94 relays on two-pin wires
                       over 700 um; setup -0.106 ns and hold +0.004 ns on the global routes
   detailed route      0 violations; 62 nets over the antenna ratio, then 3, 1 and 0 after three rounds, each
                       round drawing the ruled clock nets again (301, 313, 314 nets); 315 nets on the rule

.. image:: 25-layout.png

The routed layout (``make picture`` in the clone, ``flow/lib/layout_picture.py``): SRAMs in grey, logic in
blue, clock cells in red.

Frozen build
------------

.. code-block:: text

   SIGNOFF FAIL chador_dif (not signed off): 27 passed; failed: electrical; open: goals;
       not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   slew/func/ss_100C_1v60: 1 pins over; worst wire27296/A 0.7597 ns (at most 0.75)
   OPEN  goals        power_mw: 112.33 (at most 110)

Lock, function (bench, coverage, mutants, gate-level simulation), equivalence, crossings, structure, routing
(0 violations), the kit's DRC deck, LVS, antenna, slack in both modes at all corners, clocks, constraints, grid
and IR drop passed. Run 23's 35 spacing violations are gone with the clock rule redrawn in each routing round.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
   * - ``clk_core`` mean arrival, ss / tt / ff
     - 3.109 / 1.736 / 1.149 ns
     - 3.087 / 1.725 / 1.141 ns
   * - ``hclk`` mean arrival, ss / tt / ff
     - 0.948 / 0.539 / 0.366 ns
     - 0.943 / 0.535 / 0.365 ns
   * - setup (``func``, ss), hold (worst)
     - +0.216, +0.035 ns
     - +0.182, +0.039 ns
   * - port registers from the mean, clock-pin slew at tt
     - 0.184 ns, 119.3 ps
     - 0.182 ns, 119.0 ps
   * - power on the workload (estimate, SRAMs at 5 mW)
     - 112.39 mW
     - 112.33 mW
   * - clock, sequential, combinational, macro groups
     - 13.6, 17.2, 33.3, 48.2 mW
     - 13.6, 17.2, 33.2, 48.2 mW
   * - cell area, placed cells
     - 808,389 um2, 107,878
     - 809,740 um2, 107,566
   * - static IR drop (estimate)
     - 0.80%
     - 0.80%
   * - routing and deck violations, slew pins over
     - 35, 27, 2
     - 0, 0, 1

The slow pin ends a 443 um two-pin wire from a ``clkbuf_8`` (``wire27297``, inserted by global-route repair)
to ``wire27296``, read 0.76 ns at ss once extracted; the 700 um relay threshold does not reach it. The same pin
failed on the working build ``dev_h`` (run 24) at the same commit's flow, so the flow repeated.

``check-clock_targets`` measured a mean of 3.238 ns and a spread of 0.959 ns without the delayed group (2.732 to
3.690 ns; 90% of the registers between 3.028 and 3.417 ns; the delayed group 48 registers, 1.258 ns after the
others) and printed it as open, since ``clock_targets`` stands in ``signoff/pending``.

ECO
---

The ECO round of the release call stopped in its detailed route with DRT-1231 (no access point) on
``u_regs.stage_config[40]$_DFFE_PN0P_/RESET_B``, the same pin as on run 24's build, and the scripts at
``f1f2cf2`` could not read the pin's name from the log file, which had not been written yet. With no ECO
database, the ECO's sign-off and checks failed at once.
