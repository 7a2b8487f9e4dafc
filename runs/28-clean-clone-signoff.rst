Run 28: both builds signed off from one clean clone
===================================================

Run 27 left the ECO build's whole sign-off and the project checks of both builds unfinished. This run is one
``make signoff SIGNOFF_ARGS=--record`` call in a fresh clone of commit ``9a9d04d`` with an empty build folder,
from synthesis to the checks of the ECO database, with no change to the clone during the call. The RTL, the
constraints and the flow are run 27's.

Flow
----

The flow repeated run 27's figures at every stage read: 3,192 global-route diodes, 309 nets over the antenna ratio
after detailed routing, then 11 and 0 after two rounds, and a route-repair round of 14 hold buffers that stopped
once on DRT-1231 at ``u_agc_fast.vga_accumulator[1]``'s reset pin and routed in the second session. Run 27's
databases were not kept, so they were not compared byte for byte.

.. code-block:: text

   route repair     ECO_COMPARE PASS: 0.01% of 103,425 standard cells changed
   kit-update ECO   ECO_COMPARE PASS: 0.03% of 103,439 standard cells changed; the far load of FIR pair 2's
                    host clock net clknet_2_2_0 split behind a clkbuf_8

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen build
     - ECO build
   * - Verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 29 passed
   * - Open
     - power 112.29 mW (goal 110)
     - power 114.16 mW (goal 110)
   * - Setup at ss, hold at ff
     - +0.151 ns, +0.050 ns
     - +0.057 ns, +0.055 ns
   * - Antenna, electrical
     - 0 nets, 0 pins over
     - 0 nets, 0 pins over
   * - Worst slew at ss, worst SRAM read-data load
     - 0.430 ns, 17.57 fF
     - 0.456 ns, 19.25 fF
   * - ``clk_core`` port registers, furthest from the mean at ss
     - 0.378 ns (mean 3.075 ns)
     - 0.378 ns (mean 3.207 ns)
   * - IR drop, VDD and VSS
     - 0.75%, 0.81%
     - 0.77%, 0.83%
   * - Cell area, wire
     - 816,796 um2, 3.843 m
     - 816,951 um2, 3.844 m
   * - DRC (kit deck), LVS, routing
     - pass (2,051 s), pass, pass
     - pass (2,382 s), pass, pass

The ECO configuration reads the update's Liberty and extraction. Both runs note that the SRAMs' power is only
what their typical Liberty states, so the power and IR figures are estimates. The ECO build's power, 114.16 mW,
is under run 25's 114.22 mW and the frozen build's, 112.29 mW, under run 25's 112.33 mW. ``runs/signoff.csv``
holds this run's recorded figures of both builds.

Project checks
--------------

Every project check passed on the frozen database and failed on its bad input (``checks_frozen: exit 0``).
``check-clock_targets`` printed its listed miss as open:

.. code-block:: text

   without the delayed group: 6414 registers, 2.706 to 3.736 ns, spread 1.031 ns
   CLOCK_TARGETS FAIL: spread 1.031 ns over 0.500 ns
   CLOCK_TARGETS OPEN: listed in signoff/pending

``make rcx-timing`` timed the frozen database with the update's extraction at −0.047 ns of setup on
``clk_core`` (run 26: −0.069 ns).

Every project check passed on the ECO database too, with ``eco-check`` and the kit update's checks, and each
failed on its bad input (``checks_eco: exit 0``). ``check-clock_targets`` there printed a spread of 1.468 ns as
open (run 26's ECO build: 1.083 ns):

.. code-block:: text

   clk_core at ss: 6462 registers, mean arrival 3.364 ns
     without the delayed group: 6414 registers, 2.833 to 4.301 ns, spread 1.468 ns
     99% of the others by 3.653 ns

One register sets the top of it. ``split_slow_clock_nets`` put the new ``clkbuf_8`` ``eco_clock_split30646`` ahead
of ``clock_leaf_buffer28645`` on FIR pair 2's host clock net ``clknet_2_2_0``, and the one register behind that
leaf buffer, ``u_fir.gen_pair[2].u_pair.host_read_data[7]``, arrives at 4.301 ns, against 3.782 ns for the next
(read on the ECO database with the update's extraction).

Hand-off
--------

``make handoff`` and ``make handoff-eco`` ran in the clone after the make call, on its frozen and ECO databases.
Every view was written and passed its check, 23 checks a build: GDS, netlist with and without supplies, abstract
LEF (3,176.96 by 1,588.48 um, 165 signal pins), SPEF at max and min RC, the func and shift SDCs, and Liberty
models at ss and ff, each written in a session of its own. ``make handoff-bad`` and ``make handoff-eco-bad``
passed, so each view's check failed on its bad input.

Open
----

- Power stands open in both builds, at 112.29 and 114.16 mW.
- ``clk_core``'s spread is 1.031 ns in the frozen build and 1.468 ns in the ECO build, both over run 25's
  0.959 ns.
- The route-repair round stopped once on DRT-1231 at a register's reset pin that it had not changed, and the
  second session passed.
