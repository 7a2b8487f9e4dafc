Run 29: stray registers and early leaves in the tree stage
==========================================================

Run 28's frozen build spread ``clk_core``'s register arrivals over 1.031 ns without the delayed group, against
run 25's 0.959 ns. This run reads where the spread comes from, mends the early end in the tree stage and lays the
result out on run 28's placement in the working checkout. It is a trial and was not signed off.

Cause
-----

Each register's clock path was read on run 28's tree database with placement estimates at ss. Both ends of the
spread lie outside the bulk of the registers (1% of them by 3.196 ns, 99% by 3.661 ns):

.. code-block:: text

   earliest  2.993 ns  u_front.u_nco_mixer.table_sample[11], alone on clknet_3_2__leaf_clk_core_branch_1_0_net,
                       which drives six clock leaf buffers; 24 registers sat on such nets, the earliest
                       seven at 2.99 to 3.07 ns
   latest    4.006 ns  u_fir.gen_pair[2].u_pair.host_read_data[1], below the pair's host read gate: gate,
                       three levels of clkbuf_16 (1, 2 and 4 buffers) and 23 clkbuf_8 leaf buffers for 32 registers;
                       clknet_2_2_0 drives six leaf buffers up to 1,186 um away (0.83 ns at ss)

The tree builder leaves a register now and then on a net that drives its own leaf buffers, one level above its
neighbours. The other host read gates have three levels below them and end by 3.38 to 3.78 ns.

Tree-stage changes
------------------

- ``lower_stray_registers`` (``flow/lib/clock_split.tcl``), after the tree builder: each register on a net that
  drives leaf buffers joins the nearest leaf net below the same buffer. 24 registers moved, 21 to 246 um, and no
  cell was added.
- ``pad_early_leaves`` (``flow/lib/clock_sizing.tcl``), after the balance and the useful skew: a leaf whose
  earliest register arrives more than 0.02 ns before the arrival that 1% of the registers reach gets a
  ``clkbuf_4`` ahead of its buffer, up to two. Eight leaves of 28 registers took one each.

A tolerance of zero at 2% padded 19 leaves for a spread of 0.814 ns, against 0.832 ns with eight, and was not
kept.

Trials on the late end, each on the tree stage's first steps with placement estimates, did not help and were not
kept:

.. list-table::
   :header-rows: 1

   * - Trial below the host read gates
     - FIR pair 2, first to last register
     - FIR pair 0
   * - as built
     - 3.606 to 4.003 ns
     - 3.447 to 3.779 ns
   * - every level's buffers moved to the middle of their loads (k-means, loads to the nearest buffer)
     - up to 4.855 ns (whole tree stage)
     -
   * - last level only moved
     - 4.052 to 4.529 ns
     - 3.686 to 3.886 ns
   * - last two levels moved
     - 4.114 to 4.642 ns
     - 4.156 to 4.356 ns
   * - leaf buffers to the nearest buffer of their level, no buffer moved
     - 3.300 to 4.054 ns
     - 3.515 to 3.644 ns
   * - pair 2's second level taken out
     - 3.556 to 3.957 ns
     - unchanged

Moving a buffer toward its loads lengthened the net above it by as much, and a ``clkbuf_16`` stage on a long
star net costs more than on a two-pin wire, so each move added delay.

Flow
----

The stages up to detailed placement are run 28's databases, copied into the working build. The tree and
global-route stages ran by make with the scripts of ``e325b3a``, bar one comment in ``clock_tree.tcl`` that was
written while they ran. That comment changed the stage keys, so the detailed-route stage ran by its script
(``openroad flow/lib/detail_route.tcl``) rather than by make, and the keys were then written afresh with dates
before the databases so that make ran the route-repair and final stages alone. The GDS, the ECO and the whole
sign-off were not run.

.. code-block:: text

   tree            24 stray registers lowered, 8 early leaf buffers; setup +0.475 ns, hold +0.050 ns (run 28:
                   +0.475, +0.050 ns); 773,285 um2 of cells (run 28: 772,641 um2)
   global route    no overflow; 3,187 diodes (run 28: 3,192); after repair setup -0.109 ns, hold +0.027 ns
                   (run 28: -0.106, +0.020 ns)
   detailed route  0 router violations; 299 nets over the antenna ratio, then 13, 3 and 1 after three rounds
                   (run 28: 309, 11, 0)
   route repair    extracted: ss clk_core setup +0.069 ns, hold +0.261 ns; ff clk_core hold +0.013 ns; 0 slew
                   or capacitance pins; 1 net over the antenna ratio (run 28: +0.151 ns, ff hold -0.003 ns on
                   one endpoint, 0 antenna nets)
   round           1 resized, 12 hold buffers; first session stopped on DRT-1231 at u_regs.run_stamp[4]'s reset
                   pin, the second routed: 0 router violations, 0 antenna nets after one round; ECO_COMPARE PASS,
                   0.01% of 103,414 standard cells changed

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at ss, delayed group aside
     - Run 28
     - Run 29
   * - tree stage (placement estimates)
     - 2.993 to 4.006 ns, spread 1.013 ns
     - 3.174 to 4.006 ns, spread 0.832 ns
   * - global route (estimates on a fresh global route)
     - 2.905 to 3.994 ns, spread 1.089 ns
     - 3.114 to 4.027 ns, spread 0.913 ns
   * - detailed route, extracted (``check-clock_targets``)
     - 1.031 ns on the final database
     - 2.931 to 3.746 ns, spread 0.816 ns before route repair; 2.931 to 3.744 ns, spread 0.813 ns, mean
       3.247 ns on the final database
   * - mean arrival, tree stage
     - 3.404 ns
     - 3.404 ns

``check-clock_targets`` on the detailed-routed database, with the kit's extraction rules:

.. code-block:: text

   clk_core at ss: 6462 registers, mean arrival 3.247 ns
     without the delayed group: 6414 registers, 2.931 to 3.746 ns, spread 0.816 ns
     1% of the others by 2.974 ns, 99% by 3.535 ns
   CLOCK_TARGETS FAIL: spread 0.816 ns over 0.500 ns

A partial sign-off of the final database (``signoff run signoff/chador_dif.toml --only
antenna,electrical,slack,clocks`` with its own output folder) passed all four groups:

.. code-block:: text

   SIGNOFF PARTIAL chador_dif (not signed off): 4 passed
   slack       setup +0.068 ns at ss, hold +0.051 ns at ff (run 28: +0.151, +0.050 ns)
   clocks      clk_core mean 3.096 ns at ss, 1.732 ns at tt, 1.146 ns at ff; port registers 0.347 ns from
               the mean; hclk 0.949 ns
   electrical  0 pins over; worst slew at ss 0.431 ns, worst SRAM read-data load 18.1 fF
   antenna     0 nets

Setup is 0.083 ns less than run 28's. The worst path, ``u_fir.gen_pair[0].u_pair.coefficient_word[2]`` to a
partial-product register of lane A, was not read further.

Open
----

- FIR pair 2's host read capture registers still arrive last, and the ECO build puts the one behind its split
  clock net later still (4.301 ns in run 28's ECO build).
- The GDS, the ECO and both whole sign-off runs of this tree are not run, and its power was not read; the tree
  adds eight ``clkbuf_4`` to run 28's.
