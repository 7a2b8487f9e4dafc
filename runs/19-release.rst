Run 19: release 1.0, both builds signed off from one checkout
=============================================================

A clone of the repository was made in a fresh folder with an empty build folder, at commit ``19c6414``, and
``make build/flow/chador_dif/6_final.gds power-sources-check`` built the frozen flow from synthesis to GDS in
87 minutes. The clone was then fast-forwarded to commit ``e2e42b4``, which changes no RTL, flow, constraint or
view script (only the ECO's scripts, the Makefile's sign-off target and the records), and
``make signoff SIGNOFF_ARGS=--release`` ran there. Its stage keys found every frozen stage up to date, so it
went straight to the two sign-off branches: the frozen build's sign-off and checks, and beside them the ECO
on that database, the ECO's sign-off and the checks on the ECO database. The build folders of the ECO, the kit
update and the checks were emptied before it.

The split follows from the record: ``--release`` compares the figures with ``runs/signoff.csv`` and refuses
``--record``, so the ECO configuration's first row was written by a run of its own (run 18's database, which is
the same ECO database, with ``--record``) and committed before the release run started.

Reproduction
------------

The frozen build's final database and DEF are identical, byte for byte, to run 15's, the signed database:

.. code-block:: text

   0a554815f062ce94...  6_final.odb  run 19 and run 15
   30f94e49f3bcba8d...  6_final.def  run 19 and run 15

The two GDS files hold the same 14,417,218 records and differ only in the dates of the library and structure headers
(BGNLIB and BGNSTR), as a record-by-record comparison showed.

Verdicts
--------

``make signoff`` took 65 minutes after the flow (05:18 to 06:23 on the machine's clock), with the two
branches sharing 15 cores, and exited 0. Every status it collects was 0:

.. code-block:: text

   SIGNOFF PASS chador_dif: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chador_dif_eco: 31 passed; not applicable: rebuilt, levels, faults
   checks_eco: exit 0
   checks_frozen: exit 0
   eco: exit 0
   signoff_eco: exit 0
   signoff_frozen: exit 0

Both runs used ``--release``, and the record group held each build's figures within 2% of its row in
``runs/signoff.csv`` (20 and 21 items). The lock group passed, since the clone stood beside the project's own
folder.

The project's checks passed on both databases: the reset simulation, the SRAM-input registers, banned cells
(netlist and database), floorplan targets, hold-buffer share (0.05%), the clock report (``clk_core`` port
registers +0.284 ns from the mean, ``hclk`` +0.159 ns), the scaled extraction rules, the scan shift (a 418-bit
pattern intact on all eight chains), the shift-mode D-pin proof (6,521 registers, 7 masters) and the port-0
read order. Each failed on its bad input (25 bad cases, the seven port-0 patches among them), as did the ECO
comparison on its three bad snapshots and both kit-update checks on theirs. ``make rcx-timing`` timed the frozen
database with the update's rules at −0.019 ns on ``clk_core`` and +0.396 ns on ``hclk``, which the ECO build
closes.

The ECO round on the rebuilt database gave a database and DEF identical to run 18's, so run 18's hand-off
views (``make handoff-eco``) and run 15's (``make handoff``) stand for the release; the release run wrote no
views of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen build
     - ECO build (update's Liberty and extraction)
   * - setup, ``func``, ss
     - +0.250 ns
     - +0.074 ns
   * - hold and removal, worst
     - +0.034 ns (removal, ff)
     - +0.054 ns (ff)
   * - worst slew at ss
     - 0.486 ns
     - 0.526 ns
   * - worst SRAM output load at ss
     - 26.39 fF
     - 24.89 fF
   * - clock-pin slew at tt
     - 93.3 ps
     - 98.5 ps
   * - ``clk_core`` port registers from the mean, ss
     - 0.360 ns
     - 0.379 ns
   * - IR drop, worst rail (estimate)
     - 0.81%
     - 0.82%
   * - power on the workload (estimate)
     - 119.6 mW
     - 121.4 mW
   * - changed standard cells
     -
     - 0.035%
   * - DRC, LVS, antenna, router
     - clean
     - clean

Every figure equals the README's, which were taken from these two reports. The SRAM paths, power and IR drop
rest on the SRAMs' typical-only views and are estimates.

What was not run: the hand-off targets (see above), the CI command (``.ci/run``, unchanged since its last
passing run), and a single ``make signoff`` that also builds the flow; the flow was built by the same make
rules a step earlier, at a commit with identical flow files.
