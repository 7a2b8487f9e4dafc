Design review
=============

Each finding below is a concrete case worked through the plan against the requirements. Rows R1 to R13 come from the first reading and S1 to S3 from a second one, and each of them was fixed in the specification before the RTL was written. Rows T1 to T10 take the two-cycle host read of SRAM port 0 through the RTL, the constraints and the port-0 read check, with E the edge at which a macro samples the read, as in :doc:`interface`. Rows U1 to U20 come from a reading of the release 1.1 clock tree plan before it was built, against corners, scan shift, the SRAM half-cycle read, the gates' enables and the deliberate skew, rows V1 to V6 take the findings of the release 1.0 review and V7 to V13 those of later layout runs, row W1 takes two changes of plan that wait for their seeding rounds at the same time, and row X1 a one-line RTL fault that no bench entry saw. Their fix begins with Stands when nothing must change, and with Open when a change is still due. The last column names the testbench run (``test=...``), the check or the flow step that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two-stage multipliers for the squarer and the loop gain and a separate output register, the fast AGC had nine registers, so ``vga_gain`` changed 9 cycles after the last window sample, over the limit of 8.
     - serious
     - Loop gains are powers of two and applied as shifts, the 12 by 12 squarer is one stage, and the saturated accumulator drives ``vga_gain`` directly. Six registers remain.
     - ``test=agc`` prints ``agc_latency_cycles``, held to 8 by the sign-off goal; slow-corner timing of the squarer stage in the placed run (runs/03-placement.rst).
   * - R2
     - After both resets the engine ran on profile 0 and the notches on plan 0, so the host's first coefficient and spur writes were refused as writes to the active profile and plan, while unwritten SRAM words reached the filters and, through the slow loop, ``vga_gain``.
     - serious
     - After a core reset the data path and every loop stay idle, with ``bb_valid`` low, until ``CTRL.enable`` is set. Refusal applies only while enabled, and the loops use valid samples only.
     - ``test=host`` loads the memories after each reset and then enables; the four-state reset simulation (``make check-reset_x``) checks that no control output is unknown.
   * - R3
     - The bus releases ``hresetn`` on an ``hclk`` edge and starts a transfer in the next cycle. A two-stage reset synchronizer kept the slave in reset two more edges, and the transfer completed OKAY without effect.
     - serious
     - ``hresetn`` clears the ``hclk`` logic directly and is timed as a synchronous input with recovery and removal checks.
     - ``test=resets`` writes and reads in the first cycle after ``hresetn`` rises; recovery and removal slack at sign-off.
   * - R4
     - A seed written outside its notch's pipeline slot was overwritten by the write-back of the old ω plus its LMS step. With the old x[n−1] kept, a full-scale spur and a new ω of ω + π gave twice full scale at the first output, which wrapped.
     - serious
     - Seeds enter through a multiplexer ahead of the first stage in the notch's own slot and clear x[n−1] and y[n−1]. Each section has a guard bit and saturates.
     - ``test=plan_change`` changes the plan under a full-scale spur and compares every output with the model.
   * - R5
     - A short core reset right after the core performed write W1 and raised its acknowledge cleared the core's request synchronizer. The core then saw W1's request still high and performed it again, and the late acknowledge closed the next read R2 with stale data.
     - serious
     - The receiving synchronizers of request and acknowledge have no reset, the held request and read data have no reset, each side waits for the other's bit low after its own reset, and the core reset lasts at least 100 ns so the ``hclk`` side always sees it and aborts.
     - ``test=resets`` asserts each reset at its minimum length in every cycle of a transfer and checks that no access is repeated or lost.
   * - R6
     - Drive-0 cells are as small as their drive-1 versions, and mapped sky130hd netlists hold about 4% of o21ai_0 alone. Replacing them in the ECO would take most of its 5% budget before any repair for the added capacitance.
     - serious
     - The frozen flow keeps every cell that the kit update bans out of synthesis, repair and the clock tree, and every run reports their count, which must be zero.
     - ``make check-banned_cells`` on the netlist and the placed database, the count in every stage report, and the CI floorplan check.
   * - R7
     - With coefficients stored in index order, D = 2, N = 3 and h = (1, 0, 0) gave x[2m − 2] instead of x[2m + 1].
     - minor
     - Coefficient words are stored in read order, so the oldest sample meets h[N − 1]. The order is stated in :doc:`plan`.
     - ``test=host`` runs the asymmetric case and compares with the model.
   * - R8
     - Gated once every 8 cycles, the notch bank would have served one notch a sample and the FIR six products instead of 48.
     - minor
     - Only the CIC combs, the IQ unit and the slow AGC registers are gated on the beat. Notch and FIR state is gated by its own write enables.
     - ``test=workload`` prints ``products_per_sample``, held to 48 by the sign-off goal.
   * - R9
     - With ``LANES`` = 7, D = 1, 1, 1, 2 and N4 = 30 passed the profile rule but needed 64 reads in 32 cycles on the single-lane pair.
     - minor
     - A single-lane pair needs N + D ≤ min(D·P, 128). ``LANES`` is 6, so the case does not arise.
     - Profile rule in :doc:`plan`; ``test=host`` checks that an invalid profile is refused.
   * - R10
     - 100 um of met3 at maximum RC with 12% more capacitance, plus the register pin, loaded an SRAM read pin beyond its 27.6 fF limit.
     - minor
     - Engine capture registers are placed within 60 um of routed length of the read pins, and the SDC limits the read-data nets to 22 fF. Host reads on port 0 have two cycles, so repair buffers their read data at the pins instead (row T9).
     - Sign-off's electrical check in the frozen and ECO runs.
   * - R11
     - No cell meets the SRAM address pins' 40 ps transition limit at the slow corner, and most read-address pins sit up the macro's side or on its far edge.
     - minor
     - The pins are listed with the reason in the sign-off configuration and held to an SDC limit, and the far address bits get a repeater in the gap.
     - Sign-off's electrical check.
   * - R12
     - With four pairs, nine macros at 46% and 2:1 overran the core width when each history bank was centred under its coefficient bank.
     - minor
     - With four pairs each history bank lines up with the east end of its coefficient bank. ``LANES`` is 6, so the three-pair arrangement is used.
     - Floorplan script and the CI floorplan check. The four-pair arrangement applies only with ``LANES`` of 7 or 8, which the block does not use (runs/01-synthesis.rst).
   * - R13
     - Standard-cell density outside the macros was stated as 20%, where 0.47 mm² over 2.92 mm² is 16%.
     - minor
     - Figure corrected.
     - Utilization reported by the floorplan run and held by ``make check-floorplan_targets`` (46.0%).
   * - S1
     - The AGC error was the measured power minus the target, so a strong signal raised the VGA gain further and the word ran to 127, and a weak one to 0.
     - serious
     - The error is the target minus the measured power in all three loops.
     - ``test=agc`` closes the loop through a VGA model from a too strong and a too weak start.
   * - S2
     - An asynchronous core reset falling just before a ``clk_core`` edge could clear the address registers of a macro partly while it latched a write, writing a wrong word of another profile.
     - serious
     - The registers that drive macro inputs take a reset that is synchronized in both assertion and release, and so does every register in their enable and data cones (the host requests and handshakes, the control word, restart and plan change, the seeding state, and the stage phases, fill counts and valids). Their inputs then change only on clock edges.
     - ``make check-macro_inputs`` on the synthesized netlist: no register that drives a macro input has an asynchronous set or clear, and none lies in the enable or data cone of one. The cone walk includes the clock gates on the registers' clocks and on the macro clocks. Each part fails on its own bad netlist (``make check-macro_inputs-bad``).
   * - S3
     - A channel plan with fewer than eight spurs had to load ω = 0 into its unused notches, which then cut DC, inside the wanted channel, and could track onto wanted energy.
     - serious
     - Each spur word has a valid bit. A notch whose bit is clear passes its input unchanged with the same latency and does not track.
     - ``test=valid_bits`` runs plans with 0, 3 and 8 valid spurs against the model.
   * - T1
     - A second port-0 edge on the same macro at E + 1, from back-to-back host transfers, a write after a read, or an engine or seeding access, would replace ``dout0`` before the capture at E + 2 and void the multicycle.
     - serious
     - Stands. The host is the only user of port 0 on the coefficient banks and the spur table, because the engine and the seeding read port 1. ``fir_engine`` starts no access while ``host_latch``, ``host_wait``, ``host_capture`` or ``coef_done`` is high, and ``notch_seeder`` launches only from phase 0. The next select of a macro is therefore sampled at E + 5 at the earliest after a read and at E + 4 after a write, whatever the bridge does. The handshake spaces transfers further, and the shortest gap between port-0 accesses of one bank in the bench is 21 cycles.
     - ``make check-port0_read`` passes in all 12 runs, with 1032, 1032, 1033 and 518 host reads in ``test=host`` and as many read edges and captures. The check also flags a second access at E + 1 on patched copies of both controllers.
   * - T2
     - A core reset between the read edge and the capture could leave a capture enabled or start a new access at E + 1.
     - minor
     - Fixed in the testbench. The RTL handles the case: ``rst_n`` clears the capture sequence together with ``coef_request`` and ``spur_request``, so no capture fires and no select rises before the SRAM input registers are cleared. ``test=resets`` now asserts a core reset of minimum length in each of the last 14 cycles of a coefficient read and of a spur read, and checks the answer, the data of the next read and the swept word.
     - ``make check-port0_read``: each ``test=resets`` run cuts reads at E + 1, E + 2 and E + 3 on both paths, and the check requires cuts at E + 1 and E + 2.
   * - T3
     - The SDC object lists could reach beyond the host read paths, to the engine's port-1 captures or the history banks, or miss one of the four banks.
     - serious
     - Stands. ``port0_macros`` matches the three coefficient banks and the spur table, and ``port0_capture`` matches the 128 capture flops (``host_read_data`` in each pair and ``spur_read_data``). In the synthesized netlist ``dout0`` of each listed macro reaches its 32 listed flops and nothing else, ``dout1`` reaches none of them, and ``dout0`` of the history banks is unconnected. Engine and seed reads keep their half-cycle check at 12.5 ns, while host reads are checked for setup at 25.0 ns and for hold at 0 ns.
     - OpenSTA in ``func`` on the synthesized netlist with ideal clocks gives 17.70 ns setup and 6.61 ns hold slack on a host read and 5.20 ns on an engine read. At the tree stage at ss the host captures keep 13.64 ns and the engine captures 2.62 ns.
   * - T4
     - With ``clk0`` behind ``u_port0_gate`` and ``clk1`` not, the port-0 pins of all seven macros are clocked one gate delay after the registers that launch ``addr0``, ``din0``, ``csb0`` and ``web0``. Hold can fail there, most of all on the history banks, whose write registers stand next to the macro.
     - serious
     - Stands at the tree stage. Each port-0 gate joins the tree near the mean register arrival, and after hold repair all port-0 inputs have positive hold slack at ff, the worst 0.067 ns on history bank 1 against 0.136 ns for the worst port-1 input. The enable of each port-0 gate meets its gating hold by 0.32 ns or more. Routed timing must confirm these figures before sign-off.
     - Tree stage (``4_2_cts``) with placement parasitics gives port-0 hold slack of 0.067 to 0.482 ns at ff and setup slack of 8.77 ns or more at ss. Routing and extraction have not been run with the gates.
   * - T5
     - The history banks are written with each new input sample through the new port-0 gate, so a gate that dropped an edge would lose samples.
     - serious
     - Stands. The gate's enable is the ``rw_select`` that also drives ``csb0`` outside scan, so each edge at which the macro acts is passed and only idle edges are removed. The enable registers take the synchronous SRAM reset like the chip selects.
     - The FIR output is compared with the model through the history banks in ``test=workload``, ``test=latency`` and ``test=profile_change``, and all 12 bench runs pass. ``make check-reset_x`` passes.
   * - T6
     - ``u_port0_gate`` takes its test enable from ``scan_mode``, while the other clock gates and the rule in :doc:`plan` use ``scan_en``. The SDC also applies the multicycle in ``shift``, where the gates pass all edges.
     - minor
     - Fixed in :doc:`plan`. The choice is sound. In scan mode ``csb0`` holds port 0 idle, so a free-running ``clk0`` performs no access, and in ``shift`` the capture flops load their scan input, so the relaxed check covers no captured path. The Scan section now names the port-0 gates as the exception, with the test enable on ``scan_mode``.
     - ``rtl/sram_512x32.sv`` and ``rtl/sram_256x32.sv`` against :doc:`plan`. ``make check-shift_d_pins`` covers the D pins in shift. The ``shift`` mode has not been timed with the gates.
   * - T7
     - The port-0 read check counts only selected ``clk0`` edges as accesses. An unselected edge at E + 1 also launches ``dout0`` in the Liberty view, and the kit model drives ``dout0`` unknown 1 ns after it, yet the check stays silent.
     - minor
     - Fixed in ``tb/port0_read_check.sv``, which now flags any rising ``clk0`` edge at E + 1 after a read edge, selected or not.
     - ``make check-port0_read-bad``: the copy with the port-0 gates held open fails with the message that ``clk0`` rose one edge after the read edge.
   * - T8
     - ``make check-port0_read-bad`` plants only an early capture on a coefficient bank. A late capture, a second access at E + 1 and faults on the spur table are not among its cases, although the functional bench alone passes an early capture and a second read at E + 1.
     - minor
     - Fixed. The bad cases of ``make check-port0_read-bad`` are now seven patches: early capture, late capture and a second access at E + 1 on both controllers, and the port-0 gates held open. The target fails if any of them passes.
     - ``make check-port0_read-bad``: every patch fails 4 of 4 runs (``test=host`` and ``test=resets``) with its own message.
   * - T9
     - :doc:`plan` still says that both SRAM ports are clocked by ``clk_core`` and that the capture registers sit within 60 um of routed length of the read pins with half a period, 6.25 ns, less the access time. Row R10 and the SDC comment on the read-data limit say the same, but the host capture registers now stand far from the pins.
     - minor
     - Fixed in :doc:`plan`, row R10 and the SDC comment. The Memories and Timing plan sections, row R10 and the SDC comment must confine the 60 um rule and the half period to port 1 and give the host read a budget of its own. Launched at the falling edge after E and captured at E + 2, it has 18.75 ns less the access time, and its ``dout0`` nets meet the 22 fF limit only with a buffer beside each pin.
     - OpenSTA launches the host read at 6.25 ns and captures it at 25.0 ns. The latency table in :doc:`interface` (3, 7 and 8 cycles) matches the RTL, counted from the take to the response in all 12 bench runs.
   * - T10
     - The comment on the multicycle in the SDC gives no reason for leaving the history banks out.
     - minor
     - Fixed in the SDC comment. The reason is in :doc:`interface`. Port 0 of a history bank is written with each new sample and never read, and its ``dout0`` is unconnected.
     - OpenSTA finds no timing endpoint on ``dout0`` of the three history banks.
   * - U1
     - The plan gives the ``clk_core`` mean arrival's change between corners as about 1.5 ns from ss to ff at 3.5 ns. That is the change from ss to tt. Release 1.0 gave 4.794, 2.709 and 1.810 ns, and at those ratios 3.5 ns at ss becomes about 1.98 ns at tt and 1.32 ns at ff, so the top must absorb about 2.2 ns. The Liberty delays of ``clkbuf_8`` and ``clkbuf_16`` at ff are 0.45 to 0.49 of those at ss, which still gives about 1.8 ns.
     - moderate
     - Fixed in :doc:`plan`, whose target row now gives about 1.9 ns from ss to ff and 1.5 ns from ss to tt. Run 20 measured 3.035, 1.701 and 1.111 ns, and :doc:`integration` gives them.
     - The mean arrival at each corner in the sign-off timing run. No check compares it with the plan's figure.
   * - U2
     - The port budgets count from one reference register chosen by ``at_mean_arrival``, and sign-off holds the port registers to the mean at every corner. A register's offset moves between corners only as far as its clock path differs in kind from the average path. On the trunk the wire's own RC is about 40 ps at ss (1,288 um at 0.157 ohm and 0.215 fF per um), and the 0.36 ns per mm of the plan is driver delay, which scales like a cell. The Liberty ratios from ss to ff are 0.45 to 0.49 for ``clkbuf_8`` and ``clkbuf_16``, 0.44 to 0.46 for ``clkbuf_4`` and 0.39 to 0.44 for ``sdlclkp_4``.
     - minor
     - Stands. An offset within 0.375 ns at ss shrinks to about 0.18 ns at ff and 0.24 ns at tt. The gate's faster scaling moves a gated register by about 0.03 ns against a free one at ff.
     - Sign-off's clocks group at ss, tt and ff. ``make check-clock_report`` reads placement estimates with both libraries loaded, so it shows no single corner.
   * - U3
     - The tree builder builds each tap on its own, and nothing brings the eight taps to a common arrival afterwards. By the plan's own figures a tap costs 1.55 ns with one H-tree level and 2.05 ns with two, so the free registers alone can spread 0.5 ns between taps, the whole target, before the skew inside a tap, the regrouped leaves (U7) and the gated registers (U4). The arms are even (0.66 to 0.72 ns at ss by the stage model of ``scripts/clock_budget.py`` on release 1.0's placement), so the taps decide the spread. Without dummy loads the builder also has less to balance a tap with.
     - serious
     - Open after three attempts, listed in ``signoff/pending``. The flow pads each group below a tap's root or a gate whose mean arrival lies more than 0.15 ns before the 85% arrival with ``clkbuf_4`` stages (``balance_clock_groups``, 0.25 ns and 60% in run 21). Groups that arrive late are not moved: a tap whose builder tree has one H-tree level more, and the host read gates' subtrees (U6). Run 22's trials are in runs/22-clock-gating.rst.
     - ``make check-clock_targets`` fails when the register arrivals at ss on extracted wires, the delayed group left out, spread over 0.5 ns. It failed at 1.218 ns in run 20.
   * - U4
     - The gated registers are not balanced against the free ones. The gates are never detached, so the branch of ``attach_clock_sinks`` that joined each gate where its arrival plus its own delay met the mean never runs. The plan counts stages instead, which the comment in ``clock_attach.tcl`` records as having put gated registers 1.7 ns early. In release 1.0, 2,364 of the 6,427 ``clk_core`` registers sat behind gates. With the plan's cuts and feeder grouping applied to release 1.0's placement, the stage model puts the gate clock pins between about 2.0 ns (north-west driver, 2 feeders) and 2.7 ns (south-west driver, 11 feeders) at ss. The gated registers then land between about 2.9 and 3.6 ns, a spread of 0.7 ns set by how many feeders share a driver. Gated port registers take their offset straight off their budgets: ``bb_i`` and ``bb_q`` behind ``u_output.u_output_gate``, and in release 1.0 four of the 15 ``clk_core`` scan-port registers (``cross_sum[23]`` and ``cross_sum[24]`` of the IQ unit, ``slow_power[19]`` and ``gain_power[19]`` of the output stage).
     - serious
     - Partly fixed. Run 21 puts the feeders in bunches on gate drivers at the end of the trunk, so that a gated register passes as many stages as a free one, and pads early groups. On the tree stage's estimates the gated and free means differ by 0.05 ns.
     - ``make check-clock_report`` for ``bb_i`` and ``bb_q`` (limit 0.375 ns) and sign-off's clocks group for every port register. No check covers the gated registers as a group.
   * - U5
     - A gate driver serves every feeder of its quarter, with no limit on its wire. With the plan's grouping on release 1.0's placement the south-west driver feeds 11 feeders over about 2.7 mm of wire (spanning tree) and the north-east driver 5 feeders over 2.7 mm. The stage model gives 1.1 to 1.2 ns and a far-end slew of 0.83 to 0.90 ns at ss, over the design's 0.75 ns transition limit and far from the 0.4 ns at which the plan's table was read. ``step_up_clock_buffers`` cannot size a ``clkbuf_16`` up, and ``repair_design`` leaves clock nets alone.
     - serious
     - Partly fixed. Each gate driver serves at most five feeders within 900 um (eleven drivers in run 21), and a gate whose leaf buffers are slower than 0.30 ns gets a ``clkbuf_16`` after it. The port buffer then drives fifteen inputs at the end of the trunk, 0.63 ns of slew on the tree stage's estimates.
     - Sign-off's electrical check against the SDC's 0.75 ns. No check of the tree stages looks at slew on a net that drives no register.
   * - U6
     - The four gates whose registers span more than 600 um (``u_host_gate`` in each lane pair and in the notch seeder, 128 registers over 1,442 to 2,721 um in release 1.0) hang on feeders like every other gate, and a builder subtree with a root, one or two levels and a leaf follows each of them. That is two or three stages more than other gated registers, and the comment in ``cts_trunk.tcl`` records such subtrees putting gated registers 1.1 ns late. These registers fall outside the 0.5 ns spread, which leaves out only the product registers, and each scan-input path into them needs about 1 ns of hold buffers at ss.
     - moderate
     - Partly fixed. The four spread gates hang on a gate driver without a feeder, one stage earlier than the others, and their subtree still adds a level. Their registers set the latest arrivals of the gated netlist's tree (up to 3.97 ns on the tree stage's estimates in the release run, against a mean of 3.41 ns).
     - None for the spread. Hold repair at the tree stage and ``make check-hold_share`` cover the hold buffers.
   * - U7
     - The builder's leaves take up to 30 registers within 80 um. Thirty clock pins (50 fF) and their wire, about 0.1 pF in all, give a ``clkbuf_8`` about 0.29 ns of slew at ss and a ``clkbuf_16`` about 0.19 ns (Liberty), both over 0.18 ns. ``cts.tcl`` therefore steps up and then regroups the full leaves only. Their registers gain a ``clkbuf_8`` level of about 0.44 ns at ss, less about 0.07 ns that the lighter buffer above gains, while partly filled leaves keep one level. This happens after the build and is not in the plan's 0.45 ns for the leaf. An SRAM pin on a regrouped net stays one level above its neighbours.
     - moderate
     - Partly fixed. The builder now clusters 16 registers within 75 um. The tree stage still regrouped 48 leaf nets after the build in run 21.
     - None yet. The stage log lists the regrouped nets.
   * - U8
     - ``make check-clock_report`` takes the ``clk_core`` port registers from ``adc_data``, ``vga_gain`` and ``bb_*`` only. Sign-off also counts the registers on the scan ports (79 ``clk_core`` port registers in release 1.0, 15 of them on ``scan_in`` and ``scan_out``), and four of those 15 were gated registers. A gated chain end off the mean therefore shows only at sign-off.
     - minor
     - Open. ``scripts/check_clock_report.tcl`` should add ``scan_in*`` and ``scan_out*`` to the ``clk_core`` group.
     - Sign-off's clocks group only.
   * - U9
     - In ``shift`` both clocks run at 20 MHz with the same edges, and ``hclk`` reaches its registers about 2.5 ns before ``clk_core`` at ss. A direct scan path from the last ``hclk`` flop of chain 0 into the first ``clk_core`` flop would miss hold by about that much.
     - minor
     - Stands. ``insert_lockup`` clocks the ``dlxtn`` latch from the last ``hclk`` flop's own clock net, so the latch holds the bit while ``hclk`` is high and passes it after the falling edge, half a period (25 ns) before the ``clk_core`` flop could lose it. Only chain 0 crosses, and only from ``hclk`` to ``clk_core``.
     - Sign-off timing in ``shift``, which times hold between the two clocks at ss and ff. Flow hold repair does not see this path, because ``func.sdc`` cuts hold between the clocks.
   * - U10
     - In shift every gate passes its clock (``scan_en`` on the register gates, ``scan_mode`` on the port-0 gates), and the serpentine chains put gated and free registers next to each other. A scan-input path into a register clocked later than its neighbour fails hold once the skew passes the neighbour's clock-to-output. ``sdfxtp_1`` gives 0.27 ns at ff at a light load (Liberty), the 0.5 ns spread at ss is about 0.23 ns at ff, and the late groups (U6 and the product registers) go far beyond it.
     - minor
     - Stands. The spread bound does not cover these paths, but hold repair does. The flow reads ``common.sdc`` with ``scan_mode`` and ``scan_en`` free, so the scan-input paths are timed and repaired on the same tree, and hold within one clock does not depend on the 20 MHz period. The buffers count towards the hold-buffer share.
     - Hold repair in the tree stage, ``make check-hold_share`` (under 8% of cell area) and sign-off hold in ``shift`` at ss and ff. The gates that synthesis infers get ``scan_en`` in the scan stage, and ``make check-scan_shift-bad`` fails on a netlist where one of them keeps its test enable tied low.
   * - U11
     - ``attach_clock_sinks`` hangs each port-1 clock pin on the free leaf whose buffer is nearest and never looks at the registers that capture the read, so the rule that SRAM clock pins are balanced with their capture registers is not carried out. With the plan's cuts on release 1.0's placement, the registers nearest history bank 0's pin lie in the south-west quarter, while 28 of its 32 capture registers (``sample_word``) lie in a south-east tap. The capture registers of coefficient bank 1 fall in four taps of two quarters. The spur table's captures (``seed_valid``, ``seed_pole_shift``, ``seed_omega``) sit behind ``u_seed_gate`` on a feeder. Every nanosecond that a macro clock arrives after its capture registers comes off the half period, and the plan gives no bound.
     - moderate
     - Open. Each port-1 pin should join the leaf net that clocks most of its capture registers, for the spur table a leaf of ``u_seed_gate``. The plan should require each macro clock at ss to arrive no later than the earliest of its capture registers and no more than 0.5 ns before them. The early side costs only the full-cycle setup of ``addr1`` and ``csb1``.
     - Setup slack of the port-1 read paths at the tree stage and at sign-off, which shows the loss only once the margin (2.62 ns at ss in release 1.0's tree stage) is used up. No check holds the bound.
   * - U12
     - The plan places the engine and seed capture registers within 60 um of routed length of the read pins. In release 1.0's placement they stood 11 to 941 um from the pins, with medians of 173 to 699 um for the six banks of the lane pairs and 283 um for the spur table. The clock plan's nearest-leaf rule for the SRAM pins assumes they stand close.
     - moderate
     - Open. Either the flow places each bank's capture registers at its read pins (a region or a placement step ahead of the tree), or :doc:`plan` states the distance that is built and the half-cycle budget that follows from it.
     - None yet. No check measures the distance, and the electrical check sees only the pins' capacitance.
   * - U13
     - Each port-0 pin is clocked by its own gate on a feeder with no buffer below it, so ``clk0`` arrives a leaf stage (about 0.45 ns at ss) plus the feeder's offset of U4 before the registers that launch ``addr0``, ``din0``, ``csb0`` and ``web0``. Row T4's figures were taken with the gates joined near the mean and no longer apply.
     - minor
     - Stands. An early ``clk0`` raises the hold slack of the port-0 inputs, the concern of row T4, and costs up to about 1 ns of their full-cycle setup. The host read keeps its multicycle, with setup checked at 25.0 ns and hold at 0 ns, and a late host capture register (U6) only adds to its setup slack.
     - Port-0 input setup and hold at the tree stage and at sign-off. ``make check-port0_read`` covers the order of edges, not the timing.
   * - U14
     - A gate's enable is launched by registers near the mean arrival and captured by the gate's latch at the gate's clock pin. Under the plan a gate's clock pin stands ahead of its registers by the gate and its leaf, about 0.95 ns at ss, so every gate except the delayed one (U15) is clocked before its enable's launch registers.
     - minor
     - Stands. The gating hold check has that lead as margin, and the gating setup pays it out of the 12.5 ns period, together with 5% OCV on the roughly 2.8 ns of the two clock paths below the trunk. ``repair_design`` in ``cts_trunk.tcl`` buffers the enable nets, which run up to a millimetre once the gates stand at their registers.
     - Gating setup and hold slack at the tree stage and at sign-off, at ss and ff.
   * - U15
     - ``delay_clock_pin`` puts the 1.2 ns of ``clkbuf_4`` stages ahead of the clock pin of ``u_output.u_product_gate``. The gate's clock then arrives about 0.25 ns after the usual arrival of gated registers, at or after the ``beat_delay`` registers of the same unit that launch its enable. The enable's hold margin shrinks to their clock-to-output and one OR gate, less the OCV on the unshared clock paths, which can be negative at ss. Buffers that hold repair adds at ``GATE`` would also slow ``beat[0]``, which carries the ``run`` and ``restart`` bits from across the die.
     - moderate
     - Open. The skew buffers should go on the gate's output, ahead of its leaf buffers, so that the gate keeps its usual lead over its enable and the 48 product registers still move by 1.2 ns.
     - Gating hold slack of ``u_output.u_product_gate`` at the tree stage and at sign-off. It has not been timed with the new tree.
   * - U16
     - The product registers' skew is measured from the arrival at their gate's clock pin before the buffers go in. Under the feeders that arrival is no longer tied to the mean (U4), so the registers end up 1.2 ns plus their feeder's offset from the mean, which the stage model puts between about −0.3 and +0.45 ns. Release 1.0's 1.39 ns came from a gate joined near the mean.
     - minor
     - Open. The feeder structure keeps the skew, because the buffers stand between the feeder and this gate only and leave the other gates on that feeder alone. The flow should report the product registers' mean arrival against the ``clk_core`` mean after the tree and hold it between 1.2 and 1.5 ns at ss.
     - The line that ``delay_clock_pin`` prints in the tree stage log. None against the mean.
   * - U17
     - Paths into the 48 product registers need 1.2 ns more delay than usual for hold at ss, and about 0.55 ns at ff, where ``clkbuf_4`` runs at 0.44 to 0.46 of its ss delay. The shortest are single gates (bit 0 of ``product_low`` is one AND of ``operand_a[0]`` and ``operand_b[0]``) and the 48 scan-input paths. The kit update bans the delay cells, so only buffers can repair them.
     - minor
     - Stands. Hold repair with buffers in the tree stage covers the functional and scan-input paths, as it did in release 1.0 with 1.39 ns. The buffers count towards the hold-buffer share.
     - Hold slack at the tree stage and at sign-off, and ``make check-hold_share``.
   * - U18
     - The taps are cut at medians of register position, blind to the macros. On release 1.0's placement each south-east tap holds registers in the gaps beside a history bank and in the band above it (95% of them within x 1,094 to 1,828 um and y 139 to 658 um round bank 1, and x 1,862 to 2,895 um and y 87 to 658 um round bank 2), and the north-west tap reaches across the west end of coefficient bank 0. The builder and the placement estimates take straight wires and buffer sites over the macro, while every macro blocks met1 to met4, so these taps' far leaves route round the bank and arrive later than the tree stage shows.
     - moderate
     - Open. Taps should be cut by zone (the band of each pair, the gaps, the west zone and the east end) so that no tap's box covers a macro, or the flow should check each tap's box against the macros and split a tap that covers one.
     - Routed timing at global route and sign-off extraction. No check at the tree stage.
   * - U19
     - Two registers in different taps, or a gated and a free register, share only the port buffer and the trunk, about 0.7 ns of a 3.5 ns tree at ss. The 5% early and late derates on the other 2.8 ns cost about 0.28 ns of hold at ss and 0.13 ns at ff on every path between them, scan-input paths at each tap boundary included. The plan counts this cost for setup only.
     - minor
     - Open. The plan should state the hold cost beside the setup cost, so that the hold-buffer share is judged with it.
     - Hold repair at the tree stage and ``make check-hold_share``.
   * - U20
     - The ``hclk`` target of under 1.0 ns at ss leaves 15 ps on release 1.0 (0.985 ns), and the ECO build of release 1.0 already gives 1.007 ns with the update's capacitance. The new tree stage also builds ``hclk`` with the leaf clusters of 30 registers within 80 um. The reason given does not need the bound, because the crossings are bounded with ``-ignore_clock_latency`` and do not see the insertion.
     - minor
     - Open. The target should be set from what the top can absorb, or be given for the frozen build only, with the ECO's figure beside it.
     - The mean arrival in the sign-off timing run. No check holds 1.0 ns.
   * - V1
     - The specification's risk is that hold around the macros must close without delay cells once the update lands, and the plan repairs hold with buffers. Release 1.0's final database held 260 delay cells: 149 ``clkdlybuf4s50_1`` from hold repair, and 111 ``clkdlybuf4s25_1`` that port buffering and electrical repair chose as plain buffers. The ECO kept them and added five.
     - serious
     - Fixed. The delay cells (``clkdlybuf4s*``, ``dlygate*``, ``dlymetal*``) are kept out of synthesis, port buffering, repair and the tree in both builds, every stage fails on one, and the ports are buffered with ``buf_2``.
     - ``make check-banned_cells`` counts banned and delay cells apart on the netlist and the placed and routed databases (0 and 0 in run 20), and ``check-banned_cells-bad`` fails on a netlist with one ``clkdlybuf4s50_1``.
   * - V2
     - The SDC's 22 fF limit on the SRAM outputs did not take effect (26.39 fF on history bank 1 ``dout1[2]`` in the frozen build), and the ECO had to buffer every output over 25 fF afterwards.
     - moderate
     - Fixed in the global-route stage. OpenSTA reads a capacitance limit from the design, the cell and the Liberty port, never from an instance pin (``set_max_capacitance`` on a pin is stored but read only by ``write_sdc``), so ``repair_design`` held the pins to the view's 27.56 fF. ``limit_sram_outputs`` sets 20 fF on the macros' cells, whose only outputs are the read-data pins, because routed read-data nets read up to 1.36 times their global-route estimates.
     - On release 1.0's tree database the stage, routing and extraction left every read-data pin at 15.85 fF or less at ss (runs/21-tree-balance.rst). Not yet measured on the new tree.
   * - V3
     - The ECO's antenna rounds had never run, because the ECO has no global routes.
     - moderate
     - Stands. ``repair_antennas`` reads the detailed wires where a net has them, so the rounds need no global routing. They moved to ``eco/antenna.tcl`` unchanged in their steps.
     - ``make eco-antenna-bad``: a read-data net rerouted 300 um from its macro breaks the rule at 882 against 400 on met2, and one round leaves no violation; with ``ECO_ANTENNA_ROUNDS=0`` the target fails.
   * - V4
     - The ``route_repair`` stage was not part of the flow to GDS and lost hold and slew when it last ran (run 13).
     - minor
     - Fixed. That stage left the flow. The route repair between detailed routing and the final database is part of the flow to GDS: it extracts the routed database with the kit's rules, and only when a pin is over its slew or capacitance limit, an endpoint fails or a net breaks the antenna ratio does it run the ECO's round (``eco/eco.tcl``) with the kit as installed, which repairs hold as well as setup and reroutes only the nets it changes.
     - ``make -n gds`` lists the ``5_3_route_repair`` stage ahead of ``final``; its log names what it found and what the round changed (runs/26-plan-slots-and-reset-cones.rst).
   * - V5
     - The README gave the synthesized-cell ceiling as 76,000 and the plan as 38,000, where the limits bound the synthesized netlist at 114,000 (1.5 times 76,000) and the plan was corrected to about 75,000 cells at ``LANES`` = 6 after the first synthesis.
     - minor
     - Fixed in the README, which states 94,807 cells against both.
     - The size group of sign-off (1.5 times the limits' 76,000 cells).
   * - V6
     - The release 1.0 run built the flow at one commit and ran ``make signoff`` at another.
     - moderate
     - Open. The release 1.1 run must be one ``make signoff`` from a clean checkout, with nothing run before it. Runs 23 (``dffbbc2``) and 25 (``f1f2cf2``) were such runs, but their frozen builds failed sign-off, so neither is a release.
     - runs/23-release-run.rst, runs/25-release-run.rst.
   * - V7
     - The clock nets' double-width rule was taken off ahead of the antenna rounds (GRT-0183 with it on), and run 23 then had 35 met3 spacing violations beside those nets, which the router did not report, and its ECO left seven clock nets open. The router reads every drawn wire back at the layer's default width, so any later routing session misjudges a double-width wire.
     - serious
     - Fixed. Antenna repair runs with the rule off and puts it back; every later routing session (the antenna rounds and the ECO) takes the ruled nets' wires out and draws them again with the rule on (``take_out_ndr_wires``, :doc:`plan`).
     - Sign-off's routing check and the kit's deck: 0 and 0 on run 25's frozen build and on its ECO build (runs/25-release-run.rst).
   * - V8
     - Run 26's layout had four nets over the antenna ratio in both builds and 29 slow pins in the ECO build. The repair's incremental global route left overflow, the full route that cleared it got no antenna repair, and the detailed-route stage's rounds met 635 nets; ``repair_antennas`` then passed over nets that already had diodes and crashed (SIGSEGV in ``dbInst::getBBox``) after the route-repair round, and the flow passed the unrepaired database on.
     - serious
     - Fixed in the flow. The global-route stage repairs the antennas on a full route of the repaired placement in a session of its own, and repairs slew and capacitance for the diodes in a third session (in the same session as a full route, ``repair_design`` stopped with EST-0104). The crash came from diode names: ``repair_antennas`` names a new diode ``ANTENNA_<count+1>``, which was taken once the route repair had removed diodes, so ``renumber_diodes`` keeps the names dense. The route repair and the ECO run their antenna rounds again, and a failed round fails the stage. ``mend_slow_wires`` also swaps gate drivers for a stronger drive.
     - Sign-off's antenna and electrical checks on both builds of run 28, one ``make signoff`` from a clean clone (runs/28-clean-clone-signoff.rst); ``make eco-antenna-bad``.
   * - V9
     - The tree builder leaves a register now and then on a net that drives its own leaf buffers, a level above its neighbours. On run 28's tree 24 registers sat on such nets, and the earliest seven of them were ``clk_core``'s earliest registers, 2.99 to 3.07 ns at ss against 3.196 ns for 1% of the registers (estimates).
     - minor
     - Open until a layout with it reaches sign-off. In the tree stage, ``lower_stray_registers`` moves each such register onto the nearest leaf net below the same buffer, and ``pad_early_leaves`` puts a ``clkbuf_4`` ahead of each leaf that still arrives more than 0.02 ns before the arrival of 1% of the registers.
     - ``check-clock_targets`` on both databases of run 33 (runs/33-clean-clone-signoff.rst).
   * - V10
     - The ECO's split of a slow clock net (``split_slow_clock_nets``) puts a ``clkbuf_8`` ahead of the farthest load. On run 28's ECO build that load was a leaf buffer of FIR pair 2's host read capture registers, whose register then arrived at 4.301 ns at ss against 3.782 ns for the next, and the ECO build's spread rose to 1.468 ns (run 26: 1.083 ns).
     - moderate
     - Open until a layout with it reaches sign-off. In the ECO, a slow clock net whose driver is a buffer is split at the same depth: a copy of the driver beside it, fed from the same net, takes the half of the loads on the side of the farthest load with the diodes beside them, so no register gets a level more. Each half's slew is predicted from the net's extracted slew scaled by its share of the estimated load and held to 90% of the limit, and the extraction after the round judges it (row V13). The old procedure is kept in ``eco/retired/``.
     - ``check-clock_targets`` and sign-off on the ECO database of run 33 (runs/33-clean-clone-signoff.rst).
   * - V11
     - The tree stage's steps for V9 raised the frozen build's power to 112.51 mW on run 29's final database, against 112.29 mW on run 28's, all of it in clock buffers, because the leaf nets that the lowered registers joined were regrouped with more buffers.
     - moderate
     - Open until a layout with it reaches sign-off. In the tree stage, a leaf buffer whose registers all arrive before the median arrival steps down a size while they stay before it and its sinks within 0.18 ns at ss.
     - Sign-off's power goal on both builds of run 33 (runs/33-clean-clone-signoff.rst).
   * - V12
     - The ECO round's ``repair_timing`` crashed (SIGSEGV in ``grt::GlobalRouter::addDirtyNet``) at its first setup move on run 31's route-repair database, where every net had wires because ``repair_design`` had changed none. On such a database ``repair_timing`` takes detailed-routing parasitics and rebuilds the nets it changes from the global router's routes, which the round's session does not hold. Run 28's rounds met no setup move on such a database.
     - serious
     - Open until a layout with it reaches sign-off. In the round, ``design_is_routed`` answers no while the round's ``repair_timing`` runs, so it repairs on the extracted wires with placement estimates on the nets it changes, as it does whenever ``repair_design`` has changed a net.
     - The route repair and ECO rounds of run 33 (runs/33-clean-clone-signoff.rst).
   * - V13
     - The route repair runs one round and does not extract again after it. On run 31 the round's estimates read +0.061 ns where sign-off's extraction gave -0.041 ns on the same FIR lane path, and the ECO round's +0.063 ns read -0.256 ns.
     - serious
     - Open until a layout with it reaches sign-off. In the route repair and the ECO, ``eco/rounds.sh`` extracts each round's result with the round's rules, counts slew and capacitance pins, failing setup and hold endpoints and antenna nets on it (``eco/misses.tcl``), and runs another round while one remains, up to three; the cells changed over all rounds are held to the 5% limit against the first start. A round repairs setup to a margin of 0.25 ns, and the nets on the paths under that margin whose extraction reads over 1.5 times their placement estimate stay as extracted, with their cells, during its timing repair: run 33's rounds, which changed cells on two such nets, read +0.061, +0.103 and +0.212 ns on their estimates and -0.041, -0.046 and -0.040 ns extracted; with three such nets held, run 33's route repair read +0.264 ns on its estimates and +0.237 ns extracted after one round.
     - The rounds of run 33's route repair and ECO and sign-off on both builds (runs/33-clean-clone-signoff.rst).
   * - W1
     - A change of plan that applied while an earlier change still waited for its seeding round, up to three rounds, replaced the earlier change, which was then never seeded. The notches ran on the old plan's seeds and state until the later change's round.
     - serious
     - Fixed. The seeder keeps a slot for each of the next eight rounds, and a change marks the slot of its own round, so every change is seeded in its round and a later change for the same round replaces the plan in that slot. The model follows the same rule.
     - ``test=plan_change,plan_pairs`` runs five pairs of changes, one, two and three rounds apart and two pairs in the same round, each pair with one staged and one untimed change, and compares every output with the model.
   * - X1
     - The notch's 16-bit saturation returning ``16'h8001`` at the negative rail passed every bench entry. Of the case files, only ``saturation`` drove the notch into a rail, and its later stages clip those samples again (its FIR amplifies about 14.6 times), so no output changed; the reference model with the same fault gives the same 996 outputs.
     - moderate
     - Fixed in the bench. Case ``notch_rails`` runs the notch into both rails with every later stage at unity, so that its clipped outputs reach ``bb_i`` and ``bb_q`` unchanged; it joins the ``saturation`` entry. No RTL changed.
     - ``test=saturation,notch_rails`` compares all 374 outputs of ``notch_rails`` with the model and reads ``STATUS``; ``make check-bench_faults`` plants the fault in a copy of the RTL and sees 209 mismatches, and ``make check-bench_faults-bad`` fails on a comment-only patch.
