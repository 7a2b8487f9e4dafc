Run 26: pending plan changes, reset cones of the SRAM inputs, and the route repair
================================================================================

Two RTL defects were mended together and the design was laid out again from synthesis in the working
checkout, then signed off in both builds.

RTL
---

The notch seeder kept a single pending change of plan, so a change that applied while an earlier one still
waited for its seeding round replaced it, and the earlier plan was never seeded. It now keeps a slot for each
of the next eight rounds (the low three bits of the round), and a later change for the same round replaces the
plan in its slot. A change names a round up to six rounds ahead of the seeder's own count, as a trial print in
the bench showed, so four slots aliased: with them, ``plan_change``'s single change was seeded four rounds
early.

The port-0 registers of the spur table loaded on ``host_launch``, which the asynchronous clear of the request,
the host phase and the seeding state could pull low between edges, so a core reset near an edge could write a
mix of two words to a mix of two addresses. Zero-delay simulation cannot show this, so the test is
``check-macro_inputs``, which now follows every macro-input register's data and enable pins, and the clock gates
on its clock and on the macro clocks, back through logic to the registers that feed them. On the previous RTL's
netlist it named 90 registers with an asynchronous clear in those cones: the spur request and the coefficient
request, the control word, restart and plan change, the seeding and host-phase state, the coefficient
handshake, each FIR pair's phase, fill count and valid, and the notch bank's output. Each of them now takes the
synchronous reset of the SRAM input registers (``sram_rst_n``), and no transfer gains a cycle.

.. code-block:: text

   previous RTL   registers in the enable and data cones of those 280: 278 without asynchronous set or clear, 90 with
                  MACRO_INPUTS FAIL: 90 registers with an asynchronous set or clear lie in the enable or data cones ...
   this RTL       registers in the enable and data cones of those 280: 371 without asynchronous set or clear, 0 with
                  MACRO_INPUTS PASS
   bad netlist    u_regs.spur_request (dfrtp_1) in the cone of 42, first u_notch.u_seeder.host_address[0]
                  MACRO_INPUTS FAIL: 1 registers with an asynchronous set or clear lie in the enable or data cones ...

The check's walk had followed only the last input of each gate, because the inputs were stored under repeated
dictionary keys, so the first level was mended too. It still found no asynchronous register on a macro pin.

Bench
-----

``plan_pairs`` runs in the ``plan_change`` run (the sign-off tool allows twelve runs). It makes five pairs of
changes, one staged and one untimed, one, two and three rounds apart and twice in the same round, then one
staged change alone, and compares all 1,750 outputs with the model, whose bank now keeps every pending change
in the same way. The untimed write is aimed through the delay of a ``CTRL`` write, measured on restarts through
``RUN_STAMP`` with ``hclk`` locked to twice the core period, and the bench reads ``CTRL`` after each pair to see
the order in which the two applied.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``plan_pairs``
     - all twelve runs
   * - previous (``8f1912e``)
     - 445 of 1,750 outputs wrong
     - 11 pass
   * - this one
     - 0 wrong
     - 12 pass

The first mutant draw on the new RTL left two survivors in the slot decode: slot 0's plan never written, and
slot 5 also taking the plan of slot 7. A change seeded again one round later leaves no trace in the outputs,
because a notch with cleared state passes its first sample unchanged, so slots used only by such changes were
not seen. The case's rounds were then chosen so that the changes that reach the outputs use every slot, with
the pair two rounds apart on rounds 5 and 7 modulo 8, and both survivors are caught. The draw's remaining
survivors change nothing that the outputs show: 24 and 90 as recorded in runs/02-function.rst, and 108, which
loads the IQ unit's update registers at the end of every window rather than only when an update is pending;
those registers reach the gain and phase only through an update that is pending. A slot-decode fault that
aliases two slots which never hold pending changes at the same time in the case is still not seen.

Flow
----

The flow ran from synthesis at eight threads, twelve in detailed routing, in the working checkout's build
folder. Synthesis gave 92,899 cells (93,948 before the change). The detailed-route stage ran twice: a make
call that was stopped while the stage's recipe was still ending removed its database, and the same stage at
the same keys gave the same result.

.. code-block:: text

   tree                clk_core setup +0.391 ns, hold +0.050 ns on estimates
   global route        the incremental route left overflow; routing every net again; no global-route diodes;
                       setup -0.069 ns, hold +0.053 ns on the second route's estimates
   detailed route      0 violations; 635 nets over the antenna ratio, then 32, 3 and 3 after three rounds
                       (2,817, 422 and 24 diodes); 309 clock nets on the rule

The three nets left over the ratio were two clock nets (a leaf of branch 3 and gate driver 0) and the enable of
a clock gate. ``repair_antennas`` passes over a net that already has diodes (GRT-0243), which is why the last
two rounds did not mend them.

Route repair
------------

This run is the first through the route-repair stage. The routed database, extracted with the kit's rules and
timed with its Liberty, had no failing endpoint, but 92 pins over the slew limit at ss (on 35 nets, most of
them the diodes that the antenna rounds put on long nets) and the nets over the antenna ratio.

.. code-block:: text

   start session       3 nets over the ratio; diodes taken out: 4; nets whose wires are taken out: 1
   extracted           ss clk_core setup +0.111 ns, hold +0.224 ns; ff clk_core hold +0.019 ns; 92 slew pins
   round               30 cells resized, 2 buffers on 21 nets, 11 hold buffers; 0 slew pins on estimates;
                       87 nets routed again, 0 router violations, 0 open nets
                       ECO_COMPARE PASS: 0.06% of 103314 standard cells changed
   antenna session     4 nets over the ratio; repair_antennas: SIGSEGV in dbInst::getBBox

The first attempt took the three nets' wires out as well, and the round's extraction then had only placement
estimates for the two clock nets: the registers below the gate driver looked early at ff (47 hold misses,
−0.168 ns) and hold repair put in 167 buffers. That attempt was stopped, and nets on the clock rule now keep
their wires, which the round draws again anyway. ``repair_antennas`` then crashed in the round's own antenna
rounds and again in a session of its own on the round's database, so the stage keeps the round's database,
with four nets over the ratio, and the kit-update ECO runs without antenna rounds. The cause of the crash was
not found.

.. image:: 26-layout.png

The routed layout (``make picture``, ``flow/lib/layout_picture.py``): SRAMs in grey, logic in blue, clock cells
in red.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran at commit ``f895ad1`` on this build folder: the flow was up to date,
so it ran the frozen build's sign-off and checks, and beside them the kit-update ECO, its sign-off and the checks
on its database. ``signoff/pending`` still held run 25's rows at that commit.

.. code-block:: text

   SIGNOFF FAIL chador_dif (not signed off): 26 passed; failed: antenna, electrical; open: goals
   FAIL  antenna      4 nets break an antenna rule: clknet_2_1__leaf_clk_core_branch_3_0_net on met3 (ratio
                      640.11, at most 400.00), clknet_0_u_fir.gen_pair[2].u_pair.host_clk (677.24),
                      clk_core_gate_driver_0_net (1070.29) and 1 more
   FAIL  electrical   nothing fails under the pending row chador_dif:electrical: remove the row
   OPEN  goals        power_mw: 112.2 (at most 110)

No pin is over the slew limit, so run 25's pending row is stale; the row is gone, and rows for the antenna nets
and the ECO build's misses are in. Lock, function (bench, coverage, mutants, gate-level simulation), size,
equivalence, crossings, structure, placement, grid, routing (0 violations), the kit's DRC deck, LVS, slack in
both modes at all corners, clocks, constraints and IR drop passed, and both clock-arrival goals were met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - setup (``func``, ss), hold (worst)
     - +0.182, +0.039 ns
     - +0.129, +0.055 ns
   * - pins over the slew limit at ss
     - 1
     - 0
   * - nets over the antenna ratio
     - 0
     - 4
   * - power on the workload (estimate)
     - 112.33 mW
     - 112.20 mW
   * - cell area
     - 809,740 um2
     - 812,523 um2
   * - static IR drop (estimate), VSS / VDD
     - 0.80%
     - 0.80% / 0.75%
   * - ``clk_core`` spread at ss without the delayed group (``check-clock_targets``)
     - 0.959 ns
     - 1.034 ns
   * - ``clk_core`` port registers, furthest from the mean (``check-clock_report``)
     -
     - −0.194 ns (limit 0.375 ns)

With the corrected ``signoff/pending``, ``signoff run signoff/chador_dif.toml --only antenna,electrical,goals``
in a folder of its own gave electrical PASS and antenna OPEN. Its goals item cannot be judged alone (it needs the
power and clock figures of the other groups), so the goals verdict above stands.

Project checks on the frozen database: ``check-reset_x``, ``check-macro_inputs``, ``check-banned_cells``,
``check-floorplan_targets``, ``check-hold_share`` (0.05% of the cell area) and ``check-clock_report`` passed;
``check-clock_targets`` missed its spread (1.034 ns against 0.5 ns, mean 3.205 ns) and stands open under its
pending row.
``check-scan_shift`` (8 chains, a 419-bit pattern intact), ``check-shift_d_pins``, ``check-port0_read`` and
``check-rcx_rules`` passed, and each check failed on its bad input. ``make rcx-timing`` timed the frozen
database with the update's extraction at −0.069 ns of setup on ``clk_core`` (run 25: −0.080 ns).

ECO build
---------

The kit-update ECO started from this run's frozen database and ran without antenna rounds. Its round needed one
session, repaired setup, hold and slew on the update's Liberty and extraction, rerouted 65 nets with 0 router
violations, and changed 0.038% of the standard cells.

.. code-block:: text

   SIGNOFF FAIL chador_dif_eco (not signed off): 27 passed; failed: antenna, electrical; open: goals
   FAIL  antenna      the frozen build's 4 nets
   FAIL  electrical   slew/func/ss_100C_1v60: 29 pins over; worst u_fir.gen_pair[0].u_pair.u_coef_bank.u_macro/din0[12]
                      0.7797 ns (at most 0.75)
   OPEN  goals        power_mw: 114.07 (at most 110)

Routing, the kit's DRC deck, LVS, slack (+0.027 ns setup, +0.045 ns hold) and the frozen comparison passed.
On the ECO database ``eco-check`` (0.04% of 103,327 cells changed, outline, pins, macros, taps and grid unchanged,
no banned cell), ``check-macro_inputs``, ``check-banned_cells``, ``check-floorplan_targets``, ``check-hold_share``,
``check-clock_report``, ``check-rcx_rules``, ``check-scan_shift`` and ``check-shift_d_pins`` passed, and
``check-clock_targets`` stands open at a spread of 1.083 ns. Every check, ``eco-check`` and the kit update's
checks failed on their bad inputs, and both check targets of ``make signoff`` exited 0. The
ECO's own repair left 29 slew violations on its estimates as well (28 before it), on nets driven by gates, which
``mend_slow_wires`` leaves to sign-off because it swaps only buffers. Run 25's ECO build had none; this run's
frozen build carries about 3,200 more diodes from the detailed-route stage's antenna rounds, which load the long
nets.

Open
----

The antenna nets are the next work: antenna repair on the global routes after the second full route, in a session
of its own, would keep detailed routing from meeting 635 nets over the ratio, and a way round the crash of
``repair_antennas`` after the route-repair round is still to be found. The ECO's slow pins need a driver swap
for gates as well as buffers. Hand-off views were not written for either build.
