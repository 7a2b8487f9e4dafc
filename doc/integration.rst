Chador-DIF integration
======================

``chador_dif`` is a hard block of 3,176.96 by 1,588.48 um in sky130hd. It holds one flat level of standard cells and seven SRAM macros, runs on two asynchronous clocks, ``clk_core`` at 80 MHz and ``hclk`` at 40 MHz, and is fed on met5 at its west and east edges. Its function, registers and memory map are defined in :doc:`plan` and :doc:`interface`.

The measured figures below come from run 15 (commit ``54c2b83``, runs/15-clean-checkout-pass.rst), a whole flow and sign-off run in a clean checkout, and from the project's checks on its final database. Run 15 ended SIGNOFF PASS, and its database is the signed one. Run 19 (release 1.0, runs/19-release.rst) rebuilt the same database byte for byte and signed it off again, together with the ECO build. Its results are summed up under `Status at sign-off`_.

Views
-----

``make handoff`` writes the views from the final database into ``build/flow/chador_dif/handoff``. It reads the flow's outputs as they stand and rebuilds no stage. Each view is written under a temporary name, checked, and only then renamed. A view that is present has therefore passed its check.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Rests on the SRAMs' typical-only Liberty
   * - Layout
     - ``chador_dif.gds``
     - the final GDS
     - no
   * - Abstract
     - ``chador_dif.lef``
     - signal and supply pins, obstructions (see `Keep-outs and routing`_)
     - no
   * - Netlist
     - ``chador_dif.v``
     - final netlist without supply pins
     - no
   * - Netlist with supplies
     - ``chador_dif_power.v``
     - final netlist with supply pins
     - no
   * - Parasitics, maximum RC
     - ``chador_dif_ss.spef``
     - extraction with the kit's maximum rules, for the slow corner
     - no
   * - Parasitics, minimum RC
     - ``chador_dif_ff.spef``
     - extraction with the kit's minimum rules, for the fast corner
     - no
   * - Constraints
     - ``chador_dif_func.sdc``, ``chador_dif_shift.sdc``
     - the sign-off constraints of each mode, as read with both corners and both SPEFs
     - no
   * - Timing models
     - ``chador_dif_ss.lib``, ``chador_dif_ff.lib``
     - interface models of mode ``func``, one for ss_100C_1v60 and one for ff_n40C_1v95
     - yes, estimates

The timing models are written in one OpenROAD session per corner, because with both corners loaded ``write_timing_model`` gives the fast model the slow clock-to-output. The hand-off then requires every clock-to-output of the ff model to be at most 0.8 of the ss one. No typical-corner model or SPEF is written.

The SRAMs have a typical Liberty view only, which the flow reads at both corners with a 10% derate. The timing models are therefore estimates wherever an arc depends on an SRAM. The same holds for the slack of paths that start or end at an SRAM, for the power and for the IR drop. The GDS, abstract, netlists and SPEFs do not depend on those views. DRC and LVS treat the SRAMs as the kit's black boxes and do not check inside them.

``make handoff`` was run on run 15's final database (commit ``54c2b83``). Every view in the table was written and passed its check, 23 checks in all. The abstract described under `Keep-outs and routing`_ is the one written there, by ``write_abstract_lef -bloat_factor 1`` followed by ``flow/lib/abstract_lef.py`` with met5 open. The ff model's clock-to-output is 0.32 to 0.37 times the ss model's.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure (run 15, commit ``54c2b83``)
     - Value
   * - die, width by height
     - 3,176.96 by 1,588.48 um (5.047 mm², aspect 2.000)
   * - core, width by height
     - 3,156.52 by 1,566.72 um
   * - origin
     - lower left corner of the die at (0, 0)
   * - signal pins
     - 165
   * - supply pins
     - ``VDD`` and ``VSS`` on met5 (see `Power`_)

Every signal pin stands on the die edge, on a routing track, in the order of the tables below. Pins on the north and south edges are on met2, 0.14 by 0.49 um, at a pitch of 2.76 um (six met2 tracks). Pins on the west and east edges are on met3, 0.80 by 0.30 um, at a pitch of 3.40 um, since the nominal pin pitch of 2.76 um is rounded up to five met3 tracks. Positions are pin centres along the edge, taken from run 15's final DEF (commit ``54c2b83``). A bus runs from bit 0 in the direction given.

West edge, x = 0, met3, south to north. The group is centred on the middle of the band between the macro rows.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - y (um)
   * - ``vga_gain[0]`` to ``vga_gain[6]``
     - out
     - 749.02 to 769.42
   * - ``rst_core_n``
     - in
     - 772.82
   * - ``clk_core``
     - in
     - 776.22
   * - ``adc_data[0]`` to ``adc_data[11]``
     - in
     - 779.62 to 817.02

East edge, x = 3,176.96 um, met3, south to north, centred on the same band.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - y (um)
   * - ``bb_q[0]`` to ``bb_q[15]``
     - out
     - 728.62 to 779.62
   * - ``bb_valid``
     - out
     - 783.02
   * - ``bb_i[0]`` to ``bb_i[15]``
     - out
     - 786.42 to 837.42

North edge, y = 1,588.48 um, met2, west to east. The group stands above the north-west zone, midway between the core's west edge and the first coefficient bank.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - x (um)
   * - ``hclk``
     - in
     - 122.59
   * - ``hresetn``
     - in
     - 125.35
   * - ``ahb_hsel``
     - in
     - 128.11
   * - ``ahb_htrans[0]`` to ``ahb_htrans[1]``
     - in
     - 130.87 to 133.63
   * - ``ahb_hwrite``
     - in
     - 136.39
   * - ``ahb_hsize[0]`` to ``ahb_hsize[2]``
     - in
     - 139.15 to 144.67
   * - ``ahb_hready``
     - in
     - 147.43
   * - ``ahb_haddr[0]`` to ``ahb_haddr[15]``
     - in
     - 150.19 to 191.59
   * - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
     - in
     - 194.35 to 279.91
   * - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
     - out
     - 282.67 to 368.23
   * - ``ahb_hreadyout``
     - out
     - 370.99
   * - ``ahb_hresp``
     - out
     - 373.75
   * - ``irq``
     - out
     - 376.51

South edge, y = 0, met2, west to east. The group stands below the gap between history banks 0 and 1, where the scan chains leave the band.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - x (um)
   * - ``scan_mode``
     - in
     - 1,178.29
   * - ``scan_en``
     - in
     - 1,181.05
   * - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - 1,183.81 to 1,203.13
   * - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - 1,205.89 to 1,225.21

Clocks
------

Each clock port drives a root buffer beside its pin, with an H-tree below it over the whole die for ``clk_core`` and over the north-west zone for ``hclk``. The two clocks are asynchronous in ``func``, where every path between them inside the block is bounded by a maximum delay of one core period (12.5 ns) without clock latency and has no hold check. In ``shift`` both clocks come from the tester with the same edges, and the paths between them are timed for setup and hold.

The mean arrival of a clock is the mean latency of its register clock pins, each taken midway between its early and late arrival, with clock gates and the SRAMs left out. The table gives it at each corner of run 15 (commit ``54c2b83``), together with the furthest port register from it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, setup and hold
     - Mean arrival, ss
     - Mean arrival, tt
     - Mean arrival, ff
     - Port registers from the mean, ss
   * - ``clk_core``
     - 12.5 ns
     - 50 ns
     - 0.375 ns, 0.05 ns
     - 4.794 ns
     - 2.709 ns
     - 1.810 ns
     - 0.360 ns (79 registers, limit 0.5 ns)
   * - ``hclk``
     - 25 ns
     - 50 ns
     - 0.75 ns, 0.05 ns
     - 0.985 ns
     - 0.562 ns
     - 0.382 ns
     - 0.221 ns (89 registers, limit 0.75 ns)

The next release builds ``clk_core`` to the plan in :doc:`plan`, with a trunk from the west pin, branch drivers over the quarters of the registers and gate feeders. It is not signed off. Sign-off's timing group gave these mean arrivals on the frozen databases of run 23 (commit ``dffbbc2``) and run 25 (commit ``f1f2cf2``), which a top built for the next release should expect in place of the figures above. Neither run's ECO build was timed in its release call.

.. list-table::
   :header-rows: 1

   * - Clock (run 23 / run 25)
     - Mean arrival, ss
     - Mean arrival, tt
     - Mean arrival, ff
   * - ``clk_core``
     - 3.109 / 3.087 ns
     - 1.736 / 1.725 ns
     - 1.149 / 1.141 ns
   * - ``hclk``
     - 0.948 / 0.943 ns
     - 0.539 / 0.535 ns
     - 0.366 / 0.365 ns

Every port budget counts from the mean arrival. ``common.sdc`` sets each budget with ``at_mean_arrival``, which names as ``-reference_pin`` the register whose clock pin lies nearest the mean at every corner. The top must therefore balance each clock to the block's mean arrival. A top register that exchanges data with the block must see its clock edge at the same time as the block's mean register, which is 4.794 ns at ss, 2.709 ns at tt and 1.810 ns at ff after the edge at the ``clk_core`` pin, and 0.985, 0.562 and 0.382 ns after the edge at the ``hclk`` pin. A port register's distance from the mean comes straight off its budget.

``make check-clock_report`` gives the spread of the trees on the same database. It times placement estimates of the wires with the slow and fast libraries both loaded. Its figures therefore belong to no single corner and serve for the spread only.

.. list-table::
   :header-rows: 1

   * - Clock (``make checks``, run 15 database)
     - Sinks
     - Insertion delay, min / mean / max
     - Skew
     - Port registers from the mean
   * - ``clk_core``
     - 6,439
     - 3.112 / 3.592 / 4.665 ns
     - 1.553 ns
     - +0.284 ns (limit 0.375 ns)
   * - ``hclk``
     - 94
     - 0.709 / 0.735 / 0.894 ns
     - 0.185 ns
     - +0.159 ns (limit 0.5 ns)

The ``clk_core`` spread includes one deliberate skew. The product registers of the output stage are clocked late, behind a clock gate delayed 1.39 ns at ss in run 15 (tree stage, placement estimates), because the restart and run bits reach their operand multiplexer from across the die.

Port budgets
------------

The budgets below hold in mode ``func`` and are set by ``flow/chador_dif/common.sdc``. The minimum input and output delay is zero at every port, so data may change right after the clock edge. Each maximum is counted from the mean arrival of its clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ADC
     - ``adc_data``
     - ``clk_core``
     - 5.0 ns
     -
   * - VGA
     - ``vga_gain``
     - ``clk_core``
     -
     - 5.0 ns
   * - Demodulator
     - ``bb_i``, ``bb_q``, ``bb_valid``
     - ``clk_core``
     -
     - 6.25 ns
   * - AHB-Lite
     - ``hresetn``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``
     - ``hclk``
     - 13.75 ns
     -
   * - AHB-Lite
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - ``hclk``
     -
     - 12.5 ns
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``
     - ``clk_core``
     - 5.0 ns
     -
   * - Scan
     - ``scan_out``
     - ``clk_core``
     -
     - 5.0 ns
   * - Core reset
     - ``rst_core_n``
     - none
     - 12.5 ns maximum delay to its synchronizer, no hold check
     -

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output is loaded with 10 fF. The sign-off configuration sets these, since the specification gives no driver, load or scan-port budget, and it gives the scan ports the ADC side's 5 ns. In ``func`` sign-off holds ``scan_mode`` and ``scan_en`` at 0. The ``shift`` mode reads the same budgets against its 50 ns periods.

``hresetn`` is released in step with ``hclk`` and clears the ``hclk`` logic directly, so it is timed as a synchronous input with the AHB budget and with recovery and removal checks at its registers. ``rst_core_n`` is asynchronous. It is bounded only by the 12.5 ns maximum delay, without clock latency, to the synchronizer on ``clk_core``.

The timing models are written with these constraints. They count the ``buf_4`` driver into the arcs of the data inputs and leave it off the clock ports, because the top times its own clock driver.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - asynchronous
     - through a two-stage synchronizer on ``clk_core``, bypassed while ``scan_mode`` is high
     - 100 ns (8 ``clk_core`` and 4 ``hclk`` cycles)
     - the core domain, while the memories keep their contents
   * - ``hresetn``
     - in step with ``hclk``
     - in step with ``hclk``, by the bus
     - 2 ``hclk`` cycles
     - the AHB slave and the ``hclk`` side of the host bridge

Both clocks must run while ``rst_core_n`` is low. The 100 ns covers the 3 ``hclk`` cycles that the ``hclk`` side needs to see the core reset through its synchronizer, the 3 ``clk_core`` cycles in which a second synchronizer clears the registers that drive the SRAM inputs, and the clearing of the bridge handshake. The two resets may be released in either order.

After ``rst_core_n`` rises, the first rising edge of ``clk_core`` at which it is sampled high is edge 1. The core leaves reset after edge 2, and sample *n* is the value of ``adc_data`` at edge *n* + 3. ``vga_gain`` reads 64, and the data path stays idle with ``bb_valid`` low until ``CTRL.enable`` is set. The host port answers every transfer with ERROR until the ``hclk`` side has seen the release. A master may start a transfer in the first cycle after ``hresetn`` rises.

A core reset during operation aborts a host transfer in flight, which is answered with ERROR and may still have taken effect. A fabric reset alone leaves the core running, and a request that the core has already taken completes there.

Scan
----

Full scan uses eight chains, chain *k* from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by placement after global placement, so their order follows the layout.

.. list-table::
   :header-rows: 1

   * - Item (run 15, commit ``54c2b83``)
     - Value
   * - chains
     - 8
   * - chain lengths
     - 815 flops on chains 0 to 6, 816 on chain 7, 6,521 in all
   * - lockup latch
     - one ``sky130_fd_sc_hd__dlxtn_4`` in chain 0 (inserted as ``dlxtn_1`` and upsized by repair), where the chain passes from the ``hclk`` flops to the ``clk_core`` flops
   * - clock gates
     - ``sky130_fd_sc_hd__sdlclkp`` with the test enable on ``scan_en``, except the SRAM port-0 gates, which take ``scan_mode``
   * - shift through every chain (``make check-scan_shift``)
     - a 418-bit pattern out intact on all eight chains, in 1,234 shift cycles

Run 03 stitched 6,519 flops into chains of 814 and 815. The lengths above are those of run 15's scan stage.

In shift, ``scan_mode`` and ``scan_en`` are high and ``rst_core_n`` is held high, so the reset bypass leaves every flop's clear inactive. ``hresetn`` must also be held high, because it clears the ``hclk`` flops directly and has no bypass. Both clocks come from the tester at 20 MHz with the same edges (50 ns period, rising at 0 ns), so every shift path between the two clocks is timed, the lockup latch included. The ``shift`` SDC cuts hold from registers to the functional D pins of the scan flops, because with ``scan_en`` high such a pin captures nothing. ``make check-scan_shift`` and ``make check-shift_d_pins`` pass on run 15's final database, the latter proving that all 6,521 registers with a D pin take their scan enable from ``scan_en``.

In scan mode both chip selects of every SRAM are held inactive and the macros perform no access. The port-0 clock gates take ``scan_mode`` as their test enable, so the macro clocks run on every edge in both test modes while the chip selects hold the macros idle. The SRAMs are therefore not tested through the chains, and the registers that load SRAM read data should be masked at capture.

Capture is not a mode of its own. Setup into the functional D pins is timed in ``shift`` at 20 MHz, and hold within each clock is timed in ``func``. Hold between ``hclk`` and ``clk_core`` is cut in both modes, so a capture cycle must pulse only one of the two clocks. The multicycle from the SRAMs to the host read capture registers applies in every mode, which is a further reason to mask those registers.

Keep-outs and routing
---------------------

Signals inside the block are routed on met1 to met4 only, and clock nets on met3 and met4. The grid alone uses met5. The routing check of run 15 (commit ``54c2b83``) found no signal net above met4 and no supply net above met5. Every SRAM obstructs met1 to met4 over its whole area. The flow keeps a 6 um halo around each SRAM for the tap cells and for the SRAM's power grid.

The hand-off's abstract ``chador_dif.lef``, written from run 15's database, covers nwell, pwell, li1 and met1 to met4 over the whole block, and the top cannot route through the block below met5. On met5 it obstructs only the straps. They form 29 bands of 4.8 um, each holding one ``VSS`` and one ``VDD`` strap, which span the full width of the block at a pitch of 53.81 um from y = 38.48 um to 1,549.96 um. The 49.01 um between bands is free, and the hand-off's LEF check counts 414 free met5 tracks across the block. The top can therefore cross the block from west to east on met5 between the bands, but not from north to south.

Power
-----

The grid has met1 rails under the cell rows, met4 straps running north and south, and met5 straps running east and west over the macros to both die edges. Each SRAM's ring (``vccd1`` and ``vssd1`` on met3 and met4) joins the met5 straps that cross it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Connects to
   * - met1
     - east-west, under the rows
     - 0.48 um
     - one row, 2.72 um
     - met4
   * - met4
     - north-south
     - 1.6 um
     - 108.8 um
     - met1, met5
   * - met5
     - east-west, ``VSS`` and ``VDD`` 1.6 um apart
     - 1.6 um
     - 53.81 um
     - met4, SRAM rings, block pins

The met5 pitch is stretched from the nominal 54.4 um so that one strap pair runs through the middle of each 60 um strip between a macro row and the core edge.

The chip's met5 straps must join the block's straps at the west and east die edges, so that each supply is fed at both ends of every strap. The block's supply pins are 1.6 by 1.6 um squares on met5 at the strap ends. The abstract names them ``VDD`` and ``VDD_feed`` (and ``VSS`` and ``VSS_feed``) with the same shapes, and both names belong to the one net. The drop analysis feeds each net at the points listed in ``signoff/chador_dif.power.toml``, which the grid stage writes.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Points on the west edge (x = 0.40 um)
     - Points on the east edge (x = 3,176.56 um)
     - y range, step 53.81 um
   * - ``VDD``
     - met5
     - 29
     - 29
     - 42.48 to 1,549.16 um
   * - ``VSS``
     - met5
     - 29
     - 29
     - 39.28 to 1,545.96 um

Static drop is limited to 3% of the 1.80 V supply per rail, 54 mV, at the typical corner. The block's share was measured in run 15 (commit ``54c2b83``) with ideal supplies at those 58 points a net. It is an estimate, because each SRAM is counted at its stated 5 mW.

.. list-table::
   :header-rows: 1

   * - Rail (run 15, ``54c2b83``)
     - Worst static drop
     - Where
   * - ``VSS``
     - 0.81% (14.5 mV)
     - an antenna diode at (1,591.60, 478.72) um
   * - ``VDD``
     - 0.79% (14.2 mV)
     - a clock buffer at (1,440.26, 601.12) um

About 2.2% of the supply, 39.5 mV, is left to the chip's grid and the package up to the feed points.

Power was measured in run 15 (commit ``54c2b83``) on the workload test in mode ``func`` at tt_025C_1v80, with both clocks at their functional periods, over 418.7 us. The activity comes from a simulation without cell delays, so glitch power is left out. The figures are estimates, with the SRAMs counted at their stated 5 mW each.

.. list-table::
   :header-rows: 1

   * - Kind (run 15, ``54c2b83``)
     - Power
   * - internal
     - 51.4 mW
   * - switching
     - 33.1 mW
   * - leakage
     - 0.09 mW
   * - SRAMs' stated power, 7 at 5 mW
     - 35.0 mW
   * - total
     - 119.6 mW

.. list-table::
   :header-rows: 1

   * - Group (run 15, ``54c2b83``)
     - Power
   * - macros
     - 48.3 mW
   * - combinational
     - 33.4 mW
   * - sequential
     - 19.4 mW
   * - clock
     - 18.4 mW

Status at sign-off
------------------

Run 15 (commit ``54c2b83``) ended SIGNOFF PASS. It passed all 28 check groups that apply, among them function, gate-level simulation, equivalence, crossings, routing, antenna, electrical, clocks, IR drop, DRC and LVS, and ``signoff/pending`` is empty. The lock group does not apply in a clone outside the project's folder, and it passed when run on its own in the working checkout, whose locked files are the clone's. DRC ran the kit's KLayout deck without the density rules, which must therefore be checked at the top.

.. list-table::
   :header-rows: 1

   * - Check (run 15, ``54c2b83``)
     - Mode
     - Corner
     - Slack
   * - setup
     - ``func``
     - ss
     - +0.250 ns
   * - setup
     - ``func``
     - tt
     - +3.312 ns
   * - setup
     - ``func``
     - ff
     - +4.082 ns
   * - hold
     - ``func``
     - ss
     - +0.162 ns
   * - hold
     - ``func``
     - ff
     - +0.042 ns
   * - output setup
     - ``func``
     - ss
     - +3.585 ns
   * - output hold
     - ``func``
     - ff
     - +0.252 ns
   * - recovery
     - ``func``
     - ss
     - +6.198 ns
   * - removal
     - ``func``
     - ff
     - +0.034 ns
   * - setup
     - ``shift``
     - ss
     - +20.152 ns
   * - hold
     - ``shift``
     - ff
     - +0.042 ns
   * - setup with met1 to met4 capacitance +12% (``make rcx-timing``)
     - ``func``
     - ss
     - -0.019 ns (``clk_core``), +0.396 ns (``hclk``)

The last row times the final database with the extraction rules of the planned kit update, which raise the capacitance per unit length of met1 to met4 by 12%. ``make rcx-timing`` reports the slack without judging it. With those rules ``clk_core`` misses setup by 19 ps on one endpoint, and hold stays at +0.138 ns on ``clk_core`` and +0.509 ns on ``hclk``. The signed database therefore has no setup margin left for the kit update. This margin is restored by the kit-update ECO, described under `Kit-update ECO build`_.

SRAM read timing
----------------

The SRAMs register their inputs on the rising edge and drive read data after the falling edge. Each port-0 clock passes through a clock gate in the SRAM wrapper (``u_port0_gate``), enabled by the port's select, so outside scan mode port 0 is clocked only at the edges that select it.

.. list-table::
   :header-rows: 1

   * - Read
     - Port
     - Time to the capture register
     - Constraint
   * - engine reads and notch seeding
     - port 1
     - half a period, 6.25 ns less the access time
     - single cycle
   * - host reads of the coefficient banks and the spur table
     - port 0
     - two cycles, 18.75 ns less the access time
     - multicycle setup 2 and hold 1 from the macro clock pins to ``host_read_data`` and ``spur_read_data``

The plan places the engine's capture registers within 60 um of routed length of the read pins, which was not measured on run 15. The history banks' port 0 is written with each new input sample and never read. Cell and net delays carry 5% on-chip variation (0.95 early, 1.05 late), and SRAM cell delays carry 10% (0.90 and 1.10) because their Liberty is typical only. In run 15 (commit ``54c2b83``) the worst ``func`` setup path at tt and ff is an engine read, from history bank 0 ``dout1[29]`` to ``sample_word[29]``, with +3.312 ns and +4.082 ns. The worst read-data load is 26.39 fF at ss, on history bank 1 ``dout1[2]``, against the pins' 27.56 fF limit.

The multicycle holds only while no second port-0 edge reaches the macro before the capture. ``make check-port0_read`` shows that every host read in the bench is captured two edges after its read edge, with 1,032, 1,032 and 1,033 reads on the coefficient banks and 518 on the spur table (run 15, commit ``54c2b83``). It runs on RTL only, because the sign-off bench does not allow probes inside the design.

The SRAMs' address and mask pins carry a 0.04 ns transition limit that no cell meets at the slow corner. The sign-off configuration lists these pins with that reason, and the SDC holds them to its design-wide 0.75 ns instead.

Kit-update ECO build
--------------------

The ECO build is the signed database moved onto the kit update, which bans the delay cells ``dlygate4sd1/2/3`` and ``dlymetal6s2s/4s/6s``, every drive-0 cell, ``buf_16`` and ``inv_16``, and raises the capacitance per unit length of met1 to met4 by 12%. ``make eco`` repairs the signed database on the update's Liberty and extraction and reroutes only the nets it changes. Its outline, pins, pin order, macros, grid, met5 and logic are those of the signed database, so every section above holds for it except the figures below. ``make handoff-eco`` writes its views under the names of the table in `Views`_, into ``build/flow/chador_dif_eco/handoff``, with SPEF extracted by the update's rules and timing models from the update's Liberty. The SRAM arcs of its models are estimates as before.

The figures come from run 18 (runs/18-eco-signoff.rst), the ECO script of commit ``1291388`` on run 15's database, and its whole sign-off run on the update's Liberty and extraction. That run passed every group except the record group, which lacked its first row. Run 19 rebuilt the same ECO database byte for byte from the rebuilt frozen database and signed it off with ``--release``, 31 groups passed.

.. list-table::
   :header-rows: 1

   * - Figure (run 18)
     - ``clk_core``
     - ``hclk``
   * - mean arrival, ss / tt / ff
     - 4.973 / 2.813 / 1.875 ns
     - 1.007 / 0.575 / 0.391 ns
   * - port registers from the mean, ss
     - 0.379 ns (limit 0.5 ns)
     - 0.226 ns (limit 0.75 ns)

The tree is unchanged, but the update's capacitance delays it by 0.18 ns at ss, so a top built on the ECO build must balance its clocks to these arrivals and read the ECO's views.

.. list-table::
   :header-rows: 1

   * - Check (run 18)
     - Mode
     - Corner
     - Slack or figure
   * - setup
     - ``func``
     - ss / tt / ff
     - +0.074 / +3.213 / +4.020 ns
   * - hold
     - ``func``
     - ss / tt / ff
     - +0.185 / +0.099 / +0.054 ns
   * - setup
     - ``shift``
     - ss
     - +19.992 ns
   * - worst SRAM read-data load
     - ``func``
     - ss
     - 24.89 fF (limit 27.56 fF)
   * - static IR drop, VSS and VDD (estimate)
     - ``func``
     - tt
     - 0.82% (14.8 mV) and 0.81% (14.5 mV)
   * - power on the workload (estimate)
     - ``func``
     - tt
     - 121.4 mW

The ECO changed 0.035% of the placed standard cells: six buffers on long nets, one buffer beside history bank 1 ``dout1[2]``, five hold buffers (``clkdlybuf4s50_1``, which the update allows), one buffer removed, and fifteen cells resized. Hold around the macros closes without the banned delay cells. The 39.2 mV left to the chip's grid on VSS follows from the drop above.
