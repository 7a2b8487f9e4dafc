Run 27: antenna repair on the final global routes, and the repair crash
======================================================================

Run 26 laid out the mended RTL with four nets over the antenna ratio in both builds and 29 slow pins in the
ECO build. This run mends the flow that left them and lays the same RTL out again. The RTL, the constraints and
every stage up to the clock tree are run 26's.

Causes
------

Both misses came from the global-route stage. After the repair on the first global routes, the incremental
route of the changed nets left one track of overflow beside the north edge of history bank 2, where three
relays whose halfway points fell on the macro had been legalised against its edge. The stage then routed every net again and, because antenna
repair after such a route had stopped with EST-0104 in run 22, placed no diodes. Detailed routing met 635 nets
over the ratio, its rounds placed 3,263 diodes after every electrical repair, and those diodes loaded the long
nets that gave the ECO build its slow pins.

The three nets that the rounds left already had diodes, which ``repair_antennas`` passes over (GRT-0243). The
route repair took their diodes out, and ``repair_antennas`` then crashed (SIGSEGV in ``dbInst::getBBox``) in
every later session. The database held 3,259 diodes named ``ANTENNA_1`` to ``ANTENNA_3263`` with four gaps, and
``repair_antennas`` names a new diode ``ANTENNA_<count+1>``: ``ANTENNA_3260`` was taken, so the instance was not
made and the repair used a null instance.

Two tests on run 26's databases, in a scratch folder, showed the causes and the fixes:

.. code-block:: text

   route repair's database,     diodes: 3259, renamed into free names: 4
   antenna rounds after         round 1: 4 nets, 6 diodes; round 2: 1 net, 3 diodes; 0 nets, 0 router violations
   renumber_diodes

   global-route stage, antenna  full route of the repaired placement: setup -0.069 ns, hold +0.053 ns (estimates)
   repair after the full route  repair_antennas: 1,065 violations, 3,192 diodes in five iterations
                                repair_design: [ERROR EST-0104] inconsistent parasitics state

EST-0104 came whether the full route followed an incremental route in the same session or opened a session of
its own, so the electrical repair for the diodes moved to a third session.

Flow changes
------------

- The global-route stage runs three sessions. The first repairs on the first global routes and saves the
  placement (``5_1_global_route_repair.odb``); the second routes every net of it, stops with GRT-0116 on any
  overflow, and repairs the antennas (``5_1_global_route_antenna.odb``); the third routes every net again,
  repairs slew and capacitance for the diodes, routes the changed nets incrementally, and puts the double-width
  rule on the clock trunk.
- An incremental route's overflow is read from GRT-0115 in its output. ``global_route -end_incremental`` wrote
  its congestion report to a stale file name (run 26's ``congestion_full.rpt`` held the incremental route's
  congestion, and a test left a file with a garbled name in the checkout).
- ``renumber_diodes`` (``eco/antenna.tcl``) keeps diode names dense; the route repair's start session and every
  antenna round call it.
- The route repair's round and the kit-update ECO run their antenna rounds again, and a failed round fails the
  stage. ``flow/lib/route_repair_antenna.tcl``, run 26's separate antenna session, is no longer built.
- ``mend_slow_wires`` swaps a gate driver for the same function at a higher drive, as it swaps buffers.

Flow
----

The stages up to the clock tree are run 26's and were not run again in the working checkout; the global-route
stage was built in a scratch folder from run 26's tree database and copied in, and the later stages ran in the
working checkout's build folder, at eight threads (twelve in detailed routing).

.. code-block:: text

   global route, session 1   repair on the first routes (3,505 resized, 656 buffers, 85 hold buffers); 114 SRAM
                             relays, 92 long-wire relays; saved without a second route
   session 2                 every net routed again: no overflow; setup -0.069 ns, hold +0.053 ns (estimates);
                             repair_antennas: 1,065 violations, then 713, 123, 28, 7 and 2; 3,192 diodes
   session 3                 every net routed again with the diodes: setup -0.113 ns, hold +0.020 ns;
                             repair_design: 319 slew and 52 capacitance violations, 262 resized, 111 buffers;
                             incremental route: no overflow; setup -0.106 ns, hold +0.020 ns; 309 clock nets on
                             the rule
   detailed route            0 violations; 309 nets over the antenna ratio, then 11 and 0 after two rounds
                             (946 and 53 diodes)
   route repair              extracted: ss clk_core setup +0.151 ns, hold +0.239 ns; ff clk_core hold -0.003 ns on
                             one endpoint; 0 slew or capacitance pins; 0 antenna nets
   round                     14 hold buffers; first session stopped on DRT-1231 at a register's reset pin
                             (u_agc_fast.vga_accumulator[1]), the second routed that net afresh: 0 router
                             violations, antenna rounds 1 net, 1 net, 0 (13 and 2 diodes), 0 open nets;
                             ECO_COMPARE PASS, 0.01% of 103,425 standard cells changed

Detailed routing met 309 nets over the ratio, against 635 in run 26. The global-route diodes were sized on the
routes of session 2, which the routes of session 3 and the detailed routes do not follow exactly; the cause of
each remaining net was not read.

The frozen database of the working checkout, signed off in part (``signoff run signoff/chador_dif.toml --only
antenna,electrical,slack,clocks``), passed all four groups: no net over the ratio, no pin over a slew,
capacitance or fanout limit, setup +0.151 ns at ss and hold +0.050 ns at ff, and ``clk_core`` mean register
arrivals of 3.075, 1.718 and 1.137 ns at ss, tt and ff (``hclk`` 0.946 ns at ss).

Kit-update ECO
--------------

``make eco`` on that database, first at ``2ea4c4c``:

.. code-block:: text

   start, extracted     ss clk_core setup -0.050 ns (2 endpoints), ff hold +0.042 ns; 19 slew pins
   repair               19 pins left, all on clknet_2_2_0 of FIR pair 2's host clock: a clkbuf_16, six
                        clock leaf buffers over 1,600 um and 13 diodes, 0.54 pF at ss

``repair_design`` leaves clock nets alone, and the driver was already the strongest clock buffer, so
``split_slow_clock_nets`` was added (``9bba99c``). Its first version moved the three farthest leaf buffers behind
new clkbuf_8 cells but left their diodes on the net; ten diodes beside the farthest leaf buffer kept the whole
wire on it, and after routing the net read 0.82 to 0.84 ns at 21 pins. The diodes within 20 um of a moved load
now move with it:

.. code-block:: text

   split                clock_leaf_buffer28645/A, 1,186 um from the driver, and 10 diodes behind a clkbuf_8
   repair               2 buffers, 3 resized for setup, 12 hold buffers; 0 slew pins on estimates
   routing              0 router violations, 0 antenna nets, 0 open nets; one session
   comparison           ECO_COMPARE PASS: 0.03% of 103,439 standard cells changed (17 added, 8 resized, 6 moved)
   final, extracted     ss clk_core setup +0.057 ns, ff hold +0.055 ns; 0 slew and 0 capacitance pins

The partial sign-off of this ECO database in the working checkout (``--only antenna,electrical,slack,clocks``)
passed all four groups: no net over the ratio, no pin over a limit, setup +0.057 ns at ss and hold +0.055 ns
with the update's Liberty and extraction.

.. image:: 27-layout.png

The routed layout of the frozen build (``flow/lib/layout_picture.py`` on the final DEF): SRAMs in grey, logic in
blue, clock cells in red.

Clean clone
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone beside the working checkout, with an empty build
folder, from commit ``2ea4c4c``. The clone was fast-forwarded to ``9bba99c``, which changes only ``eco/eco.tcl``
and ``eco/fixes.tcl``, while the frozen build's route-repair round was already running on ``2ea4c4c``'s scripts,
and before the make call reached the ECO. Every database of the clone that was compared is byte for byte the
working checkout's: the tree, global-route, detailed-route and final databases, the final DEF, and the ECO's
database and DEF.

.. code-block:: text

   SIGNOFF OPEN chador_dif (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels,
   faults, record
   goals    fail power_mw: 112.29 (at most 110), on the pending list
   figures  setup +0.151 ns, hold +0.050 ns, power 112.29 mW, cell area 816,796 um2, wire 3.843 m,
            92,892 synthesized cells
   DRC      3 of 3 items, 3,850 s; LVS 11 of 11; antenna 0 nets; electrical 19 of 19; IR 0.75% VDD, 0.81% VSS

``runs/signoff.csv`` holds the frozen build's recorded figures from this run; its ECO rows are still run 26's.

The clone's ECO database is byte for byte the working checkout's. Its whole sign-off run had not ended, nor had
the project checks of either build, when the session's work was committed; DRC is the longest of its groups.

Hand-off
--------

``make handoff`` and ``make handoff-eco`` ran in the working checkout on the frozen and the ECO database, which
are byte for byte the clean clone's. Every view was written and passed its check, 23 checks each: GDS, netlist
with and without supplies, abstract LEF (3,176.96 by 1,588.48 um, 165 signal pins), SPEF at max and min RC,
the func and shift SDCs, and Liberty models at ss and ff, each written in a session of its own.

Open
----

- ``clk_core``'s arrivals spread 1.031 ns without the delayed group (``check-clock_targets`` on the frozen
  database, mean 3.225 ns on the check's extraction), against 0.959 ns in run 25. The tree stage is run 26's and
  was not worked on in this run.
- Power stands open in both builds.
- The route-repair round stopped once on DRT-1231 at a register's reset pin that it had not changed, and the
  second session passed.
