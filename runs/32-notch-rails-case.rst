Run 32: the notch's rails seen at the ports
===========================================

A one-line fault in the notch's 16-bit saturation, ``return 16'h8001`` for ``return 16'h8000`` at the
negative rail (``rtl/notch_datapath.sv``, line 248), passed every bench entry at commit ``85255ea``. Of the
case files only ``saturation`` drove the notch into a rail, and there the stages after the notch clip those
samples again (its FIR amplifies about 14.6 times), so no output changed. The reference model with the same
fault planted in its notch gives the same 996 outputs of ``saturation``.

Commit ``0f120cb`` adds case ``notch_rails`` (tests/cases/README.rst) to the ``saturation`` entry of the bench,
which stays at twelve entries, and ``make check-bench_faults``. No RTL, flow or constraint file changed.

What ran
--------

All runs below are at commit ``0f120cb`` in the working checkout, on RTL except where stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make signoff-function`` (lock, design, bench, coverage, mutants)
     - PASS, 5 checks. Lines 99.84% (1,277 of 1,279), branches 99.86% (701 of 702). Mutants 29 of 30 over all
       modules (2 set aside by rule and redrawn) and 18 of 20 in control logic. Survivors 24, 90 and 108,
       the same as in runs/02-function.rst and runs/26-plan-slots-and-reset-cones.rst.
   * - ``test=saturation,notch_rails`` in that run
     - ``notch_rails``: 374 outputs compared, 0 mismatches, ``STATUS`` 00000004 (``notch_sat`` alone)
   * - the twelve entries' binaries run one after another from their ``.cmd`` files
     - 18.3 s together, the longest ``test=host,seed=3`` at 4.2 s; ``test=saturation,notch_rails`` 0.9 s
   * - ``make check-bench_faults``
     - BENCH_FAULT PASS: ``fault_notch_low_rail.patch`` changes 209 outputs of ``notch_rails``, as many as the
       reference model with the fault predicts; the first is output 5, ``7fff8001`` for ``7fff8000``
   * - ``make check-bench_faults-bad``
     - the comment-only patch passes the bench, so the check fails with "the bench passed with
       fault_comment_only.patch"; BAD CASE PASS
   * - ``signoff run ... --only gatesim`` after ``make synth``
     - every entry passed on the synthesized netlist from three random starts and from all ones (12 of 13
       items); the final-netlist item failed because there is no routed database in this build folder. The
       final netlist was not simulated.

What was not run
----------------

``make signoff`` was not run at this commit, so no layout figure comes from this run. The frozen and ECO
figures in the README remain those of run 28 (``9a9d04d``), whose flow, constraint and RTL files this commit
shares; its bench differs by the added case.

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 52 s
   ERROR: 332681.250 ns: case notch_rails output 5: expected 7fff8000 got 7fff8001 (I -32767 Q 32767, expected I -32768 Q 32767)
   BENCH_FAULT PASS: fault_notch_low_rail.patch changes 209 outputs of case notch_rails in +test=saturation,notch_rails
