Design review
=============

Each finding below is a concrete case worked through the plan against the requirements. Rows R1 to R13 come from the first reading and S1 to S3 from a second one, and each of them was fixed in the specification before the RTL was written. Rows T1 to T10 take the two-cycle host read of SRAM port 0 through the RTL, the constraints and the port-0 read check, with E the edge at which a macro samples the read, as in :doc:`interface`. Their fix begins with Stands when nothing must change, and with Open when a change is still due. The last column names the testbench run (``test=...``), the check or the flow step that shows the case.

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
     - The registers that drive macro inputs take a reset that is synchronized in both assertion and release, so they change only on clock edges.
     - ``make check-macro_inputs`` on the synthesized netlist: no register that drives a macro input has an asynchronous set or clear.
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
