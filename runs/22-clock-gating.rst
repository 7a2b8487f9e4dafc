Run 22: gated registers, a full second global route and tree trials
=====================================================================

The run took run 21's scripts forward in four steps, each judged on its own database at eight threads unless
stated: the global-route stage on run 21's tree database (``build/flow/dev_base``, a checkout of ``fafdc62``
with the new stage script), clock gates from synthesis through the whole flow (``build/flow/dev_b``, from
synthesis with placement at four threads), and tree-stage trials of the balancing and the trunk
(``dev_s2``, ``dev_c2``) at two and four threads on the databases before the tree. None of it was signed off;
the release run that followed is in its own record.

Global route
------------

On run 21's tree database the incremental route after repair left the same overflow of one track at two
gcells in the sine table's logic, on its local nets and repair nets, none of them clock nets. The first route
had cleared that area with its congestion iterations, so when the incremental route leaves overflow the
stage now routes every net again.

.. code-block:: text

   first route           0 overflow, setup -0.490 ns, hold +0.035 ns on estimates
   incremental route     overflow left: the incremental route left overflow; routing every net again
   second full route     0 overflow, setup -0.217 ns, hold +0.052 ns on estimates
   antenna repair        [ERROR EST-0104] inconsistent parasitics state

The antenna repair stopped the same way with the estimates rebuilt after the second route and with the
incremental route run ahead of it. Each step alone worked on a copy of run 20's global-route database: antenna
repair after ``read_guides`` in a new session (31 diodes), and after a full route in a new session (2,614
diodes in its second iteration). Only the sequence of repair, incremental route and full route in one session
stops it. With overflow left, the stage therefore leaves the antennas to the detailed-route stage's rounds.
That path has not been taken to the end: the baseline was stopped in its third global-route stage, to free the
cores for the release run.

Clock gates from synthesis
--------------------------

Yosys ``clockgate`` gives each enable of at least eight flip-flops on a unit's ``clk`` a ``sdlclkp_4``. Flops
whose synchronous reset overrides the enable (``$_SDFFE_``), flops behind the RTL's gates, and the ``hclk``
flops keep the enable as a multiplexer. The first try also gated three ``hclk`` enables, and the balancing
step padded those gates toward ``clk_core``'s arrival with four ``clkbuf_4`` each, so ``hclk`` was left out of
both.

.. code-block:: text

   synthesis             761 flops behind 36 new gates, 95 gates on clk_core; 93,948 cells (94,815 before)
   scan stage            scan: 36 inferred clock gates opened in shift
   check-scan_shift      8 chains shift a 418-bit pattern intact (6,521 flops)
   check-scan_shift-bad  cut chain fails; inferred gate with its test enable tied low fails (1,234 of 1,234
                         outputs unknown in chain 0)
   detailed placement    worst paths +0.50 ns, as run 20's

The gated registers changed the tree more than expected. The registers' middle moved to 1,439 um from the
pin, past the 1,400 um span of one trunk stage, so a repeater went in, and 13 gate drivers joined the four
branch drivers at the trunk's end.

Tree trials
-----------

Each trial is the tree stage on placement estimates at ss, registers behind the product registers' gate left
out of the spread.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean
     - Spread
     - Padding buffers
     - What set the spread
   * - run 21's tree (balance toward 60%, tolerance 0.25 ns)
     - 3.139
     - 0.959
     - 20
     - taps 2.93 to 3.54 ns apart; tap 2_0 has one H-tree level more
   * - same, balance toward 85%, tolerance 0.15 ns (``dev_s2``)
     - 3.341
     - 0.719
     - 86
     - tap 2_0 still latest; the pair 0 host gate's subtree at 3.742 ns
   * - same, plus a ``clkbuf_2`` ahead of each leaf more than 0.08 ns early
     - 3.383
     - 0.645
     - 86 and 211
     - tap 2_0's 186 registers at 3.58 to 3.63 ns
   * - gated netlist, trunk repeater, balance toward 85% (``dev_b`` first tree)
     - 3.586
     - 1.117
     - 125
     - host gates' subtrees at 3.76 to 4.36 ns
   * - gated netlist, no repeater, eight feeders a gate driver within 1,200 um (``dev_c2``)
     - 3.438
     - 0.933
     - 121
     - host gates' subtrees up to 4.09 ns; two gate drivers at 0.80 and 0.76 ns of slew

The leaf padding gave 0.07 ns for 211 more buffers, about 0.8 mW at ss on the clock's own activity, and was
not kept. The balance toward 85% was kept. On the trunk, the repeater delayed the branch drivers' outputs by
0.21 ns, and without it the port buffer's slew at the trunk's end was 0.64 ns, so a trunk of up to 1,500 um now
has no repeater. The gate drivers keep five feeders within 900 um, since eight within 1,200 um passed the
0.75 ns slew limit on two of them.

Three attempts at the 0.5 ns spread have now missed: run 20's tree (1.218 ns extracted), run 21's bunched
gate drivers with balancing (0.96 ns on estimates), and balancing toward 85% (0.72 ns on estimates before the
gates were added). What is left is the difference between taps built by the tree builder, one H-tree level
(about 0.2 ns), and the subtrees of the four host read gates, whose registers span the die. The target stands
in ``signoff/pending`` under ``clock_targets``.

Detailed route
--------------

With the double-width rule on 293 clock nets, the detailed route of the gated build ended with no violation and
45 nets over the antenna ratio, as run 20's did, but the first antenna round stopped:

.. code-block:: text

   [INFO GRT-0015] Inserted 165 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3__leaf_clk_core_branch_3_0_net
   [ERROR GRT-0183] Net net26956: heap underflow during 3D maze routing.

``net26956`` is a signal net without the rule. The rounds now take the rule off the nets before the first
repair; the drawn wires keep its width and spacing.

Not run here: the sign-off groups, the ECO, ``rcx-timing`` and power, which come from the release run.
