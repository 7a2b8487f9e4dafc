Run 33: the tree-stage, route-repair and ECO mends laid out from a clean clone
=============================================================================

Run 33 lays out the current RTL with the tree-stage steps for review rows V9 and V11 (``5c3c9b9``, ``deea08e``),
the round's repair state of V12 (``906ba02``), the ECO's split of a slow clock net behind a copy of its driver
(V10, ``57dc5a1``) and the rounds that extract and judge each repair round's result (V13, ``3fdf042``). It is one
clone with an empty build folder. This record holds what had run when the record was written; the sign-off
call of step 5 was still running then: the frozen build's sign-off and the ECO's first round had ended
or were under way.

Calls
-----

1. ``git clone`` of ``deea08e`` into a fresh folder with an empty build folder (a link to a cache folder), then
   ``make route``. Synthesis through detailed routing, at eight threads, from 23:50 to 04:00 UTC.
2. The clone was fast-forwarded (``git pull --ff-only``) to ``8b05a50`` during detailed routing; the later
   commits change only the route-repair stage and the ECO, whose keys ``make route`` does not read. After
   ``make route`` ended, ``make signoff SIGNOFF_ARGS=--record`` found every stage key through detailed routing
   unchanged and started the route repair. ``eco/rounds.sh`` stopped right after judging the start: under
   ``pipefail``, counting the DRT-1231 list before it existed failed. Fixed in ``2a9fd0e``.
3. Fast-forward to ``2a9fd0e`` and ``make signoff SIGNOFF_ARGS=--record`` again (04:08 UTC). The route repair
   ran two rounds and was stopped during its third, because the rounds did not converge (see Route repair).
   ``61364f4`` raised the round's setup margin.
4. Fast-forward to ``61364f4`` and ``make signoff SIGNOFF_ARGS=--record`` again (05:12 UTC), from the
   route repair on. Its first round at 0.25 ns read -0.040 ns extracted; it was stopped during the second
   round, and ``d004534`` holds detoured nets out of the round's timing repair (see Route repair).
5. Fast-forward to ``d004534`` and ``make signoff SIGNOFF_ARGS=--record`` again (05:59 UTC), from the route
   repair on.

Stages through detailed routing
-------------------------------

Every figure read repeats run 31's, whose tree-stage and earlier files were the same:

.. code-block:: text

   tree            222 early leaf buffers stepped down; early leaves padded below 3.159 ns;
                   setup +0.466 ns, hold +0.050 ns (placement estimates)
   global route    no overflow after the electrical repair; setup -0.184 ns, hold +0.024 ns on estimates
   detailed route  0 router violations; antenna rounds: 303 nets (537 violations), 9 (28), 1 and 0 nets

ECO split on the tree-stage database
------------------------------------

Before the ECO ran, ``far_half`` and ``clone_clock_driver`` of ``eco/fixes.tcl`` were run in a scratch session on
this run's ``4_2_cts.odb``, with placement estimates and met1 to met4 capacitance scaled by 1.12. The slowest clock
net there is FIR pair 2's host-clock net ``clknet_2_2_0``, a ``clkbuf_16`` driving six leaf buffers:

.. code-block:: text

   before     0.872 ns, 580.9 fF
   moved      clock_leaf_buffer28660, 28661 and 28662 to eco_clock_clone_net1 behind a second clkbuf_16
   after      near half 0.383 ns (244.8 fF), far half 0.604 ns (396.7 fF); predicted 0.367 and 0.595 ns
   legalised  the copy moved at most 2.7 um

Route repair, margin 0.05 ns (call 3)
-------------------------------------

.. code-block:: text

   round 1  start: ss setup -0.097 ns, 1 failing endpoint (FIR pair 0, lane A, partial_low[23]);
            one pin swap and 7 hold buffers; +0.061 ns on the round's estimates
   round 2  start (round 1's result, extracted): -0.041 ns on the same endpoint;
            one buffer and one pin swap; +0.103 ns on the round's estimates
   round 3  start (round 2's result, extracted): -0.046 ns, now on the path from coefficient_word[0];
            stopped

Each round mended the worst path into ``partial_low[23]`` by less than the error of its estimates on the nets it
changed (0.10 and 0.15 ns), and the next path into the same endpoint took its place. On round 2's extracted
result one endpoint lay under 0.25 ns of setup slack and six under 0.3 ns, so ``61364f4`` repairs each round to a
margin of 0.25 ns.

Route repair, margin 0.25 ns (call 4)
-------------------------------------

.. code-block:: text

   round 1  start: -0.097 ns; 4 endpoints under the margin; 5 cells resized, 2 buffers, one pin swap,
            7 hold buffers; +0.212 ns on the round's estimates
   round 2  start (round 1's result, extracted): -0.040 ns on the same endpoint, path from
            coefficient_word[2]; stopped

A scratch session on round 1's result with its extraction read the failing path's nets one by one. Two of them
read far over their placement estimate, and the whole path read +0.367 ns with every net on estimates:

.. code-block:: text

   net                                                   extracted   estimated
   net19787 (place19794/X)                                 76.1 fF     29.3 fF
   partial_low[7] ... maj3_2_C/X                           89.0 fF     43.4 fF
   every other net of the path                          within 10 to 20%, except coefficient_word[2]
                                                          (100.8 against 82.8 fF)

A round that changes a cell on such a net judges it without its routed detour, so the rounds gained 0.10 to
0.25 ns on their estimates and nothing after routing. ``d004534`` holds the nets on the worst paths under the
margin whose extraction is over 1.5 times their estimate, with the cells on them, out of the timing repair. In
the same scratch session: 37 nets on such paths, 2 held with 6 cells, and ``repair_timing`` reached +0.268 ns
on estimates with 3 cells resized, 3 buffers and one pin swap elsewhere on the path; that session routed
nothing.

Route repair, detoured nets held (call 5)
----------------------------------------

.. code-block:: text

   round 1  start: -0.097 ns on one endpoint; 101 nets on paths under 0.25 ns, 3 detoured held with
            12 cells (net19787 76.7 against 28.7 fF, the maj3_2 output 89.0 against 43.4 fF,
            coefficient_word[0] 108.0 against 71.2 fF); 5 cells resized, 5 buffers, 7 hold buffers;
            +0.264 ns on the round's estimates
   round 2  start (round 1's result, extracted): ss setup +0.237 ns, ff hold +0.050 ns, no slew,
            capacitance or antenna miss; no round needed

The estimates and the extraction now agree within 0.03 ns, and the stage ended after one round.

Frozen build
------------

``check-clock_targets``, run by hand in the clone (``make check-clock_targets CHECKS_OUT=build/checks-preview``)
on the final database beside the sign-off run:

.. code-block:: text

   clk_core at ss: 6462 registers, mean arrival 3.212 ns
     without the delayed group: 6414 registers, 2.904 to 3.716 ns, spread 0.812 ns
   CLOCK_TARGETS OPEN: listed in signoff/pending

The spread is 0.812 ns against run 25's 0.959 ns and run 28's 1.031 ns. The final layout is drawn in
``runs/33-layout.png`` (``flow/lib/layout_picture.py`` on the final DEF).

Sign-off (``signoff/chador_dif.toml``), groups ended when this record was written, of the call still running:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, crossings, antenna, equiv, grid, placement,
         electrical, slack (48 items), gatesim, corners, mutants, power, constrained, clocks,
         exceptions, sdc, rtl, ir, routing, lvs
   timing reports  func: setup ss +0.237 ns, hold ff +0.050 ns; shift: hold ff +0.050 ns
   power           standard cells 77.08 mW in power/instances.tsv, 112.08 mW with the seven SRAMs at
                   their stated 5 mW (estimate); run 28: 112.29 mW

The kit's DRC deck, the goals and the verdict had not been reported.

ECO build
---------

Round 1 of ``make eco`` (call 5), on the update's Liberty and extraction:

.. code-block:: text

   start      ss setup -0.017 ns on one endpoint, 24 slew pins (one clock net), 25 misses
   held       629 nets on paths under 0.25 ns, 4 detoured held with 16 cells
   repair     repair_design: 5 cells resized on 4 nets; clknet_2_2_0 of FIR pair 2's host clock at
              0.754 ns: 22 pins (3 leaf buffers and their diodes) moved to eco_clock_clone_net1 behind
              eco_clock_clone1, a copy of its clkbuf_16, 0.521 ns by prediction; repair_timing: 36 cells
              resized, 11 buffers, 8 pin swaps, one clone, one hold buffer; +0.090 ns on the round's
              estimates

The extraction of round 1's result, the ECO's sign-off, its checks and ``check-clock_targets`` on the ECO
database had not ended when this record was written.

Not reached at the time of this record
--------------------------------------

The end of the frozen build's sign-off (DRC deck, goals, verdict), the ECO after its first round, the project
checks of ``make signoff`` on both databases and the hand-off views.
