Run 24: the clock rule through routing and the ECO, and relays on long wires
============================================================================

Run 24 is a set of working builds that took run 23's three failures apart before the next release run. Each
started from run 23's tree-stage database (the release clone's ``4_2_cts.odb``, copied with its stage keys, so
that only the stages from global routing on ran again) in the working checkout, with the sign-off command on
configurations that point at the working folders (``build/dev_*.toml``, not committed). Figures are at ss
unless stated.

The clock rule in later routing sessions
----------------------------------------

Run 23 took the double-width rule off 315 clock nets ahead of the antenna rounds, and then had 35 met3 spacing
violations beside those nets in the frozen build and seven open clock nets in the ECO. The detailed router's
reader (``io::Parser::updateNetRouting`` in OpenROAD's source) gives every drawn wire the layer's default
width and ignores the rule that the wire was drawn to, so a later routing session sees a 0.6 um clock wire as a
0.3 um one.

- ECO on run 23's frozen database with the rule put back on the 315 nets, and the antenna repair run with the
  rule off (GRT-0183 otherwise): ``clk_core`` still lost its met3 segment from the pin to the port buffer
  (``ROUTED met3 ( 460 776220 0 )``). Keeping the rule is not enough.
- The same ECO, taking the ruled nets' wires out before it routes, so that the router draws them afresh at the
  rule's width (``take_out_ndr_wires``, commit ``e281995``): the segment is there
  (``( 460 776220 0 ) ( 15870 * 300 )``), 0 router violations, 0 antenna nets, and sign-off's routing check
  found no violation (its one miss was the then-stale pending row ``chador_dif_eco:routing``).
- The detailed-route stage now does the same before each antenna round. On the build below: 64 nets over the
  antenna ratio after the first route, 298 ruled nets drawn again in round 1 (0 violations after 11
  iterations), one net in round 2, then 0; 315 nets carry the rule at the end.

Slew at the SRAM input buffers
------------------------------

Run 23's two slow pins were SRAM input buffers fed over about 480 um by a ``buf_6``; the global-route estimate
had passed repair's 30% margin, the extraction read 0.751 and 0.761 ns.

- ``repair_design -max_wire_length 400`` at global route: 2,122 buffers on 1,574 nets (748 without it), setup
  at the end of the stage −0.302 ns against −0.067 ns, ``hclk`` +0.626 ns against +2.403 ns. Stopped after the
  stage and not kept.
- A relay buffer halfway on each SRAM input buffer whose driver stands over 350 um away (commit
  ``6b9f4d0``): 210 relays, 94 of them put back after setup repair took them out; setup −0.081 ns and hold
  +0.008 ns at the end of the stage on estimates.

Sign-off of that build (``6b9f4d0``)
------------------------------------

.. code-block:: text

   SIGNOFF FAIL chador_dif (not signed off): 27 passed; failed: electrical, record; open: goals
   FAIL  electrical   slew/func/ss_100C_1v60: 1 pins over; worst place24934/A 0.7836 ns (at most 0.75)
   FAIL  record       cell_area_um2, excepted_endpoints, power_mw differ from runs/signoff.csv (release 1.0's row)
   OPEN  goals        power_mw: 112.32 (at most 110)

Routing, DRC, LVS, antenna, slack, clocks, equivalence, function, crossings and IR passed. ``clk_core`` mean
arrival 3.089 / 1.725 / 1.142 ns (ss / tt / ff), ``hclk`` 0.941 ns, setup +0.225 ns, hold +0.039 ns, port
registers 0.181 ns from the mean, clock-pin slew 119.5 ps at tt, IR drop 0.80%, power 112.32 mW (clock 13.6,
sequential 17.2, combinational 33.2, macro 48.2 mW). The record check compares with release 1.0's row, which
only a ``--record`` run renews.

The one slow pin ends a 1,190 um wire from a ``buf_12`` that global-route repair had itself inserted, across
the north edge. Commit ``c5cd574`` puts a ``buf_8`` halfway on every two-pin signal wire over 700 um after
repair (94 nets on this placement). With it (build ``dev_h``) setup was −0.106 ns and hold +0.004 ns at the end
of the global-route stage on estimates.

ECO on that build
-----------------

The ECO's detailed route stopped 1.5 minutes into its first iteration with DRT-1231 (no access point) on
``u_regs.stage_config[40]$_DFFE_PN0P_/RESET_B``, a pin whose net the ECO had not changed and whose instance has
its access points in the frozen database.

- Routing again in the same session with that net's wires taken out ran all 64 iterations and ended at 887
  violations (shorts and spacing among the clock nets), so the session's router state is not trusted after the
  error.
- Taking out the nets of every cell within 2 um of a changed cell (329 nets beside 27 cells) did not help: the
  same pin stopped the route again.
- Commit ``c627b68`` lets the round name the pin's net in ``access_nets.txt`` and stop; the make rule then
  starts the round again in a new session, which takes that net's wires out before routing, up to three times.
  On this build the first attempt stopped on the same pin, and the second, with ``net23545`` taken out, routed
  to 0 violations in four iterations, left no net without wires and passed the ECO comparison (0.03% of 104,171
  standard cells changed). Why the router finds no access point on that pin in the ECO, when the frozen build
  routed it, has not been found.

Relays at 400 um (trial, not kept)
----------------------------------

After run 25's slow pin (a 443 um wire), build ``dev_i`` lowered the two-pin relay threshold to 400 um on run
25's tree database: 474 relays. The incremental global route then left overflow, so the stage routed every
net again and skipped its antenna repair; the detailed route found 547 nets over the antenna ratio, and three
rounds left one. Sign-off's timing and electrical groups on it:

.. code-block:: text

   PASS  slack        setup +0.286 ns, hold +0.047 ns
   FAIL  electrical   27 pins over; worst u_fir.gen_pair[0].u_pair.u_hist_bank.u_macro/addr1[0] 0.9889 ns,
                      long_wire_relay30855/A 0.8582 ns (at most 0.75)

The threshold stays at 700 um. The relays' cells crowd the global routes, and the diodes of the late antenna
rounds slow the SRAM address pins, so a lower threshold trades one slow pin for many. Mending the last slow
pins on the routed database, as the ECO's round does (it left no pin over on run 25's database), is the
better mean, and is not built yet.
