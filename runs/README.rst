Runs
====

Each row is a run that decided something. Figures are at ss_100C_1v60 for setup and with ideal clocks before the
tree. The records give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Result
   * - 01-synthesis
     - ``eb6b4d0``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 623,000
     - 77,000 cells with Booth recoding, over the plan
   * - 01-synthesis
     - ``8129c6f``
     - repair after placement
     - −7.13
     - not kept
     - 0.000
     -
     -
     - 789,612
     - full-adder mapping left ripple chains, dropped
   * - 03-placement
     - ``4f0725c``
     - detailed placement
     - −3.07
     - −1,679
     - 0.000
     -
     -
     - 756,611
     - ABC's speed script built adders as maj3 ripple chains
   * - 03-placement
     - ``4b6949e``
     - detailed placement
     - +0.020
     - 0
     - 0.000
     -
     -
     - 762,126
     - placed within 5% of the period; the goal of this stage is met
   * - 04-clock-tree
     - ``4b6949e``
     - clock tree, repair stopped
     - −5.99 after the tree
     - −770 (endpoints)
     - not reached
     -
     -
     -
     - all of it on scan_en and scan_mode fan-out; the run was stopped
   * - 04-clock-tree
     - ``bfc0774``
     - clock tree and repair
     - +0.002 (functional), −0.830 (one shift path)
     - −0.83
     - 0.000, 70 buffers
     -
     -
     - 783,797
     - tree holds on estimated wires
   * - 05-global-route
     - ``bfc0774``
     - global routing, antenna repair stopped
     -
     -
     -
     - 37
     -
     -
     - congestion above the north macros' port-0 pins
   * - 05-global-route
     - ``bfc0774``, north edge on a gcell boundary
     - global routing
     - −0.007 after the tree (functional)
     -
     - 0.000, 311 buffers
     - 82
     -
     - 783,858
     - one port-0 net trapped inside the macro's gcell; change dropped
   * - 06-route-timing
     - ``288ca8f`` rebuilt
     - global routing, repair stopped
     - −1.499 on global routes
     - −64.5
     - 0.000, 70 buffers
     - 37
     -
     - 783,797
     - logic in the north strip, early clock gates and unbuffered clock ports; run stopped
   * - 06-route-timing
     - ``a3c32de``
     - global routing and bounded repair
     - −1.099 on global routes, −0.879 after repair
     - −30.1
     - 0.000, 88 + 3 buffers
     - 0
     -
     - 798,473
     - strip blockage, port buffers, gates attached by latency, 0.5 ns margin
   * - 07-first-pass
     - ``5c6d598``
     - GDS and whole sign-off
     - −1.537 (func, ss, extracted)
     - −12.54
     - −3.73 (shift, functional D pins)
     - 0
     - 0 router, deck pending
     - 798,473
     - SIGNOFF FAIL; LVS, IR, equivalence and gate simulation pass
   * - 07-first-pass
     - ``08b1301`` constraints, ``5c6d598`` database
     - whole sign-off with --record
     - −1.537 (func, ss, extracted)
     - −12.54
     - +0.038
     - 0
     - 0 router, 0 deck
     - 816,821
     - 24 checks pass; antenna, slack, clocks, electrical open
   * - 08-port0-fence
     - ``743193a`` with exclusive regions
     - global placement
     -
     -
     -
     -
     -
     -
     - GPL-0307 divergence with 32 cells a region; not committed
   * - 08-port0-fence
     - ``743193a``, registers moved before repair
     - global routing (probe)
     - +0.297 after the tree; −22.4 on global routes
     -
     - 0.000, 178 buffers
     - congested
     -
     -
     - strip congested again by the registers' fan-out; not committed
   * - 09-clean-checkout
     - ``f5258f1``, clean clone
     - GDS, whole sign-off and checks in one ``make signoff``
     - −1.537 (func, ss, extracted)
     - −12.54
     - +0.038
     - 0
     - 0 router, 0 deck
     - 816,821
     - 2 h 18 min; routed database bit-equal to ``5c6d598``'s; SIGNOFF OPEN, same four open
   * - 10-eco
     - ``ad1dfa6`` to ``b0121cb``
     - ECO round on the routed database
     - +0.053 after repair (extracted, estimates on new nets)
     - 0
     - +0.052, 13 buffers
     - 896 on the reroute
     - 108 to 150 shorts in coefficient bank 0
     -
     - repair closes timing on extraction; every way of rerouting tried left shorts in one bank; not in final
   * - 11-repair-shorts
     - ``de2a5b2``, separate clone
     - global routing of the repaired placement (probe)
     - −1.553 (timed trial, global routes)
     -
     -
     - 145 to 746
     - shorts traced to global routes through bank 0
     -
     - strip at capacity and stale SRAM access points; access points cleared in the repair stage
   * - 12-closure
     - ``eb4a3ff``
     - GDS, whole sign-off and checks
     - +0.293 (func, ss, extracted)
     - 0
     - +0.037
     - 0
     - 0 router, 0 deck
     - 806,934
     - SIGNOFF FAIL on the stale pending row and record; antenna (9 nets), clock-pin slew (97 pins) and diode slew (43 pins) open; +0.031 ns with the update's capacitance
   * - 13-route-repair
     - ``9aa860d``
     - repair on the routed database, full reroute, sign-off groups to IR
     - +0.294 before routing (extracted)
     -
     - −0.065 (ff, signed off)
     - 0
     - 0 router
     -
     - antenna nets 9 to 0, but hold, 137 slew and 6 capacitance misses and slower capture clocks; not in final
   * - 14-leaves-and-sram-inputs
     - ``140ef5b``
     - GDS and whole sign-off
     - +0.225 (func, ss, extracted)
     - 0
     - +0.043
     - 0
     - 0 router, 0 deck
     - 806,961
     - slack, clocks (91.8 ps) and antenna (0 nets) pass; electrical open on 38 slew pins and one SRAM read pin
   * - 15-clean-checkout-pass
     - ``54c2b83``
     - clean checkout, GDS, whole sign-off and checks
     - +0.250 (func, ss, extracted)
     - 0
     - +0.034
     - 0
     - 0 router, 0 deck
     - 826,764
     - SIGNOFF PASS, 28 passed; every project check passes; −0.019 ns with the update's capacitance
   * - 16-eco-rehearsal
     - run 14's database
     - kit-update ECO to GDS
     - +0.074 (update's extraction)
     - 0
     - +0.042
     - 0
     - 0 router
     -
     - 0.38% of cells changed; no ECO sign-off run
   * - 17-eco-signed
     - ``c258657`` on run 15's database
     - kit-update ECO to GDS, partial ECO sign-off, hand-off views
     - +0.074 (update's extraction)
     - 0
     - +0.054
     - 0
     - 0 router
     -
     - 0.03% of cells changed; 11 hold-buffer nets left unrouted, one SRAM read pin over capacitance
   * - 18-eco-signoff
     - ``1291388`` on run 15's database
     - kit-update ECO to GDS, whole ECO sign-off, hand-off views
     - +0.074 (update's extraction)
     - 0
     - +0.054
     - 0
     - 0 router, 0 deck
     - 826,977
     - 0.035% of cells changed; 30 groups pass, only the record group's first row missing
   * - 19-release
     - ``e2e42b4`` (flow at ``19c6414``)
     - clean clone, GDS, both sign-off runs with ``--release``, checks on both databases
     - +0.250 frozen, +0.074 ECO
     - 0
     - +0.034, +0.054
     - 0
     - 0 router, 0 deck
     - 826,764 and 826,977
     - release 1.0: SIGNOFF PASS on both configurations; frozen database identical to run 15's
   * - 20-clock-tree-plan
     - working tree before ``ea2b9b0``
     - detailed placement with the placer's repairs virtual
     - −5.444
     - −240.8
     - −0.227
     -
     -
     - 771,536
     - rejected: 1.5% more cell area and the restart path 5.9 ns worse
   * - 20-clock-tree-plan
     - working tree before ``ea2b9b0``
     - flow to GDS, sign-off timing, layout and goals
     - +0.197
     - 0
     - +0.038
     - 0
     - 0 router
     - 816,732
     - clk_core mean arrival 3.035 ns at ss; 119 clock pins over the slew limit; 114.5 mW
   * - 21-tree-balance
     - ``ea2b9b0`` with the fast units' list emptied
     - detailed placement with the fast units mapped for area
     - −5.098
     - −262.7
     - −0.225
     -
     -
     - 758,319
     - rejected: 74,626 cells, but the IQ, notch and restart paths miss by 3 to 5 ns
   * - 21-tree-balance
     - ``22a3802``
     - tree and global routing
     - +0.461 (tree stage), −0.103 (global routes)
     - 0
     - +0.049
     - 1 track at two gcells
     -
     -
     - stopped with GRT-0116 south of coefficient bank 1, also without the SRAM limit; tree mean 3.14 ns, spread 0.85 ns on estimates
   * - 02-function
     - ``a523fb5``
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 12 runs pass, 99.8% lines, 99.9% branches, 29 of 30 and 19 of 20 mutants
   * - 22-clock-gating
     - ``fafdc62`` with the new global-route stage
     - global routing of run 21's tree database
     - −0.217 (second full route)
     -
     - +0.052
     - 0 after the second route
     -
     -
     - incremental route left overflow, a full route cleared it; antenna repair in the same session stopped with EST-0104
   * - 22-clock-gating
     - ``e82f31e`` and trials of ``f98d1dc``
     - gated netlist through detailed routing
     - −0.251 (global routes)
     -
     - −0.051 (global routes)
     - 0
     - 0 router
     -
     - 36 inferred gates; first antenna round stopped with GRT-0183 on the clock nets' rule; tree trials give 0.72 to 1.12 ns of spread on estimates
   * - 23-release-run
     - ``dffbbc2``
     - clean clone, GDS, both sign-off runs with ``--record``, ECO
     - +0.216 frozen, ECO not timed
     - 0
     - +0.035
     - 0
     - 35 routing, 27 deck (frozen)
     - 808,389
     - not a release: met3 spacing beside clock nets, 2 slew pins, 112.39 mW; the ECO left 7 clock nets open
   * - 24-clock-rule-and-relays
     - ``e281995`` to ``c5cd574``, working builds
     - run 23's tree database through GDS, sign-off, ECO trials
     - +0.225 (``6b9f4d0``)
     - 0
     - +0.039
     - 0
     - 0 routing, 0 deck
     - 809,610
     - redrawn clock rule: routing and DRC clean, ECO kept every clock net; one slew pin (long wire), then relays; ECO stopped on DRT-1231
   * - 25-release-run
     - ``f1f2cf2``, ECO again at ``c627b68``
     - clean clone, GDS, both sign-off runs with ``--record``
     - +0.182 frozen
     - 0
     - +0.039
     - 0
     - 0 routing, 0 deck
     - 809,740
     - not a release: 1 slew pin (443 um wire), 112.33 mW; ECO again at ``c627b68``: SIGNOFF OPEN, 29 passed, 114.22 mW open
   * - 26-plan-slots-and-reset-cones
     - ``29a3f60`` to ``f895ad1``, working checkout
     - RTL change, flow from synthesis with the route-repair stage, both sign-off runs with ``--record``
     - +0.129 frozen
     - 0
     - +0.055
     - 0 after a full second route
     - 0 routing, 0 deck
     - 812,523
     - not signed off: 4 antenna nets (repair_antennas crashed after the route-repair round), 112.20 mW; route repair mended 92 slew pins
   * - 27-antenna-repair
     - ``2ea4c4c``, ECO at ``9bba99c``; clean clone, working checkout
     - global-route stage onward in the working checkout; clean clone from synthesis with ``make signoff --record``
     - +0.151 frozen, +0.057 ECO (extracted)
     - 0
     - +0.050
     - 0 on a full route of the repaired placement
     - 0 routing, 0 deck (frozen)
     - 816,796
     - frozen SIGNOFF OPEN, 28 passed, power 112.29 mW open; 0 antenna nets; ECO partial sign-off passes antenna, electrical, slack, clocks; clean clone's ECO sign-off not ended
   * - 28-clean-clone-signoff
     - ``9a9d04d``, clean clone
     - one ``make signoff SIGNOFF_ARGS=--record`` from synthesis, hand-off views of both builds
     - +0.151 frozen, +0.057 ECO (extracted)
     - 0
     - +0.050
     - 0
     - 0 routing, 0 deck (both builds)
     - 816,796
     - frozen SIGNOFF OPEN, 28 passed; ECO SIGNOFF OPEN, 29 passed; power 112.29 and 114.16 mW open; spread 1.031 and 1.468 ns listed
   * - 29-tree-spread
     - ``e325b3a``, working checkout
     - tree to final database on run 28's placement, partial sign-off
     - +0.068 (extracted)
     - 0
     - +0.051
     - 0
     - 0 router violations; deck not run
     - 773,285 at the tree
     - trial, not signed off: spread 0.832 ns at the tree and 0.913 ns at global route (estimates), 0.813 ns extracted on the final database; antenna, electrical, slack and clocks pass
   * - 30-eco-move-and-leaf-step-down
     - ECO ``b2d7157``, tree ``e5edffa``; working checkout
     - ECO on run 29's final database with partial sign-off; tree stage on run 29's trunk database
     - +0.006 ECO (extracted)
     - 0
     - +0.052 ECO
     - not run
     - 0 router violations (ECO); deck not run
     - not read
     - trial, not signed off: run 29's frozen power 112.51 mW; ECO spread 0.814 ns, antenna, electrical, slack and clocks pass; tree-stage clock power 15.22 against 15.72 mW (comparison only)
   * - 31-clean-clone-signoff
     - ``e5edffa``, then ``100358a`` from the route repair on; clean clone
     - ``make signoff SIGNOFF_ARGS=--record`` from synthesis, stopped by a crash in the route repair, called again after the fix
     - -0.041 frozen, -0.256 ECO (extracted)
     - -0.041 frozen
     - +0.051 frozen
     - 0
     - 0 routing (frozen); 12 slew pins (ECO)
     - 815,970
     - frozen SIGNOFF FAIL on slack (spread 0.812 ns, power 112.07 mW); ECO SIGNOFF FAIL on electrical, slack and clocks (spread 0.843 ns, power 113.95 mW); changes reverted
   * - 32-notch-rails-case
     - ``0f120cb``
     - bench, coverage, mutants; gate-level simulation of the synthesized netlist
     -
     -
     -
     -
     -
     -
     - 12 entries pass with case ``notch_rails``, 99.84% lines, 99.86% branches, 29 of 30 and 18 of 20 mutants; the notch's negative-rail fault changes 209 outputs
   * - 33-clean-clone-signoff
     - ``deea08e`` to detailed routing, ``2a9fd0e``, ``61364f4`` and ``d004534`` from the route repair on; clean clone
     - final database and GDS; frozen sign-off and the ECO's first round under way when recorded
     - +0.237 frozen (extracted, sign-off's timing reports)
     - 0
     - +0.050 frozen (ff)
     - 0
     - 0 routing, 0 antenna nets (frozen)
     -
     - route repair converged in one round once detoured nets were held out of its repair (earlier rounds at 0.05 and 0.25 ns ended near -0.04 ns); frozen spread 0.812 ns, power 112.08 mW (estimate), every reported sign-off group passed; ECO split clknet_2_2_0 behind a copy of its driver
