Design review
=============

Each finding below is a concrete case worked through the plan against the requirements. Rows R1 to R13 come from the first reading, S1 to S3 from a second one. Every finding was fixed in the specification before the RTL was written. The last column names the testbench run (``test=...``) or the flow step that shows the case.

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
     - Capture registers are placed within 60 um of routed length of the read pins, and the SDC limits the read-data nets to 22 fF.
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
