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

ECO branch again at ``c627b68``
-------------------------------

``make signoff-eco SIGNOFF_ARGS=--record`` ran in the clone after ``git pull`` to ``c627b68``, on run 25's
frozen database (00:02 on the machine's clock). The round needed three sessions:

.. code-block:: text

   ECO attempt 1 stopped on DRT-1231: net23545   (u_regs.stage_config[40]$_DFFE_PN0P_/RESET_B)
   ECO attempt 2 stopped on DRT-1231: net23514   (u_regs.profile_gain[0]$_DFFE_PN0P_/RESET_B)
   attempt 3: 39 changed nets, 2 listed nets and 315 ruled clock nets routed again; 0 router violations,
              0 antenna nets
   ECO_COMPARE PASS: 0.02% of 104258 standard cells changed; outline, pins, macros, taps and grid unchanged;
              no banned cell

Both listed nets are reset nets of the register block (31 and 24 pins), neither carries antenna jumpers, and
neither was changed by the round. The third session was the rule's last, so the rule now allows five.

.. code-block:: text

   SIGNOFF OPEN chador_dif_eco (not signed off): 29 passed; open: goals;
       not applicable: rebuilt, levels, faults, record
   OPEN  goals        power_mw: 114.22 (at most 110)

Every other group passed on the ECO database with the update's Liberty and extraction: lock, function,
equivalence, frozen (outline, pins, logic and met5 kept), placement, routing, the deck, LVS, antenna, slack,
clocks, electrical (0 slew pins over, the frozen build's slow pin mended by the round), constraints, grid and
IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO build of run 25
   * - changed standard cells
     - 0.022% (11 added, 0 removed, 9 resized, 4 moved)
   * - ``clk_core`` mean arrival, ss / tt / ff
     - 3.233 / 1.807 / 1.192 ns
   * - ``hclk`` mean arrival, ss / tt / ff
     - 0.964 / 0.547 / 0.372 ns
   * - setup (``func``, ss), hold (worst)
     - +0.073, +0.050 ns
   * - port registers from the mean, clock-pin slew at tt
     - 0.181 ns, 126.4 ps
   * - power on the workload (estimate, SRAMs at 5 mW); clock, sequential, combinational, macro
     - 114.22 mW; 14.2, 17.4, 34.3, 48.3 mW
   * - static IR drop (estimate)
     - 0.83%

``--record`` wrote both configurations' figures to the clone's ``runs/signoff.csv``; they were not copied,
because the frozen build failed and the ECO branch was not part of the release call.

Project checks
--------------

Every project check passed on both databases and failed on its bad input (``checks_frozen`` and
``checks_eco`` both exit 0): reset simulation, SRAM-input registers, banned and delay cells (0 on the netlist
and both databases), floorplan targets, hold-buffer share (0.04%), clock report, scaled extraction rules, scan
shift (a 418-bit pattern intact on all eight chains), the shift-mode D-pin proof, the port-0 read order, the
ECO comparison and the pending probe. ``check-clock_targets`` printed its listed miss as open: a spread of 0.959
ns on the frozen database and 1.009 ns on the ECO database (mean 3.390 ns, the delayed group 1.271 ns after the
others). ``make rcx-timing`` timed the frozen database with the update's extraction at −0.080 ns of setup on
``clk_core`` (run 23: −0.042 ns) and +0.318 ns of hold; the ECO database, timed by sign-off with the update,
has +0.073 ns.

Not done: the hand-off views of either database, and copying the ``--record`` rows.
