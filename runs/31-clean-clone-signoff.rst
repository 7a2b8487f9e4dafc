Run 31: the tree-stage and ECO changes laid out from a clean clone, signed off, not adopted
==========================================================================================

Run 31 laid out the tree-stage changes of ``e325b3a`` and ``e5edffa`` and the ECO's clock-load move of
``b2d7157`` from a clean clone and ran both sign-off configurations. The frozen build closed the spread and the
power to within their stated figures but failed sign-off on setup; the ECO build failed on setup, slew and port
skew. The four commits of runs 29 to 31 were then reverted, so that the flow at the next commit is run 28's
again (see Outcome).

Calls
-----

1. ``git clone`` of ``e5edffa`` into a fresh folder with an empty build folder, then
   ``make signoff SIGNOFF_ARGS=--record`` (09:41 UTC). It ran synthesis through detailed routing and stopped
   in the route repair: the round's ``repair_timing`` crashed at its first setup move (SIGSEGV in
   ``grt::GlobalRouter::addDirtyNet`` from a pin swap). ``make`` exited 2.
2. Scratch sessions on the round's start database: with ``-skip_pin_swap`` it crashed in
   ``grt::GlobalRouter::getPinGridPositions`` from rebuffering, with ``-sequence "unbuffer,sizeup"`` the same,
   with one thread and after an edit ahead of the repair the same as the first. With ``design_is_routed``
   answering no during the repair it ran (review row V12). That is commit ``100358a``.
3. The clone was fast-forwarded to ``100358a`` (``git pull --ff-only``) and ``make signoff
   SIGNOFF_ARGS=--record`` called again (12:35 UTC). ``make`` found the keys of every stage through detailed
   routing unchanged, and reran the route repair, the final database, the GDS, both sign-off runs, the ECO and
   the checks. The frozen build therefore comes from two calls at two commits whose stages up to detailed
   routing have the same inputs.

Stages
------

.. code-block:: text

   tree            222 early leaf buffers stepped down (218 clkbuf_8 to clkbuf_4, 4 clkbuf_16 to clkbuf_8),
                   4 early-leaf buffers; setup +0.466 ns, hold +0.050 ns (as run 30's trial)
   global route    no overflow after the electrical repair; setup -0.184 ns, hold +0.024 ns on estimates
                   (run 29: -0.109, +0.027 ns)
   detailed route  0 router violations; antenna rounds: 537, 28 and 4 nets over the ratio, 0 at the
                   route repair's check
   route repair    extracted: ss setup -0.097 ns on one endpoint, ff hold +0.022 ns, 0 slew or capacitance
                   pins; round: one pin swap and 7 hold buffers, +0.061 ns on its estimates; 0 router
                   violations, 0 antenna nets; 0.01% of 103,449 standard cells changed
   ECO             clknet_2_2_0 of FIR pair 2's host clock at 0.754 ns; clock_leaf_buffer28660 moved to
                   clknet_2_0_0, 0.707 ns there by the round's prediction; before repair -0.347 ns, after
                   +0.063 ns on the round's estimates; 0 router violations, 0 antenna nets; 0.02% of the
                   cells changed; the round's own extraction -0.256 ns and 12 slew pins

Sign-off
--------

Frozen build, ``signoff/chador_dif.toml``: **SIGNOFF FAIL**, 27 passed, failed: slack, open: goals.

.. code-block:: text

   FAIL  slack   setup/func/ss_100C_1v60: -0.041394 ns, u_fir.gen_pair[0].u_pair.coefficient_word[2] to
                 u_fir.gen_pair[0].u_pair.u_lane_a.u_multiplier_i.partial_low[23]; 1 of 13567 endpoints
   figures       power_mw=112.07 setup_slack_ns=-0.041394 hold_slack_ns=0.050599

ECO build, ``signoff/chador_dif_eco.toml``: **SIGNOFF FAIL** on electrical, slack and clocks.

.. code-block:: text

   FAIL  electrical  slew/func/ss_100C_1v60: 12 pins over; worst clock_leaf_buffer28671/A 0.7781 ns,
                     ANTENNA_2836/DIODE 0.7574 ns (at most 0.75)
   FAIL  slack       setup/func/ss_100C_1v60: -0.25578 ns, coefficient_word[1] to the same lane A
                     partial_low[23]; 1 of 13567 endpoints
   FAIL  clocks      port_skew/func/ss_100C_1v60/clk_core: 0.50972 ns (at most 0.5),
                     u_fir.gen_pair[2].u_pair.host_read_data[17] at 3.718 ns, mean 3.208 ns

ECO figures: power_mw=113.95 (run 28: 114.16), setup_slack_ns=-0.25578. The ECO sign-off reports 26 passed,
failed: slack, clocks, electrical, open: goals.

``check-clock_targets`` without the delayed group (6,414 registers):

.. code-block:: text

   frozen database, kit's rules     2.930 to 3.742 ns, spread 0.812 ns, mean 3.237 ns (run 28: 1.031 ns)
   ECO database, update's rules     3.049 to 3.892 ns, spread 0.843 ns, mean 3.365 ns (run 28: 1.468 ns)

The project's checks and their bad inputs ran on both databases after the sign-off runs, and both check
targets exited 0; the ECO round and its comparison passed. ``make`` exited 2 on the two sign-off verdicts.

Causes
------

- Frozen setup. The route repair's round judged the repaired path on placement estimates for the nets it
  changed (+0.061 ns) and extraction gave -0.041 ns. The path runs through repair buffers whose nets were
  rerouted, among them a ``xor2_1`` stage with 1.02 ns of cell and wire delay at 2.5 fF of pin load. The stage
  runs one round and does not extract again after it.
- ECO slew. The moved leaf buffer and its 18 diodes joined ``clknet_2_0_0``, whose far load
  ``clock_leaf_buffer28671`` stands 850 um from the driver. The round predicted 0.707 ns from the net's
  extracted load and slew plus its change in estimated load; extraction after routing gave 0.778 ns.
- ECO setup. The same FIR lane path read +0.063 ns on the round's estimates and -0.256 ns extracted.
- ECO port skew. ``host_read_data[17]`` of FIR pair 2, one of the registers below the moved leaf buffer, is a
  port register; at 3.718 ns it stands 0.510 ns after the mean.

Outcome
-------

Against run 28, the last layout whose only open sign-off item is the power goal, the frozen build gained the
spread (0.812 against 1.031 ns) and the power (112.07 against 112.29 mW) and lost the slack check; the ECO
build lost the electrical, slack and clock checks. A change may not make a check that passed fail, so the
commits ``e325b3a``, ``b2d7157``, ``e5edffa`` and ``100358a`` were reverted together, and the flow, constraint,
RTL and sign-off configuration files are again those of run 28's commit ``9a9d04d``. The hand-off views were not
written for either build of this run.
