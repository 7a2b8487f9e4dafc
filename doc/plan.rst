Chador-DIF specification
========================

Chador-DIF is the digital IF receiver of the radio SoC. It takes real 12-bit samples from the IF ADC at 80 MS/s and delivers complex 16+16-bit baseband samples to the demodulator. A numerically controlled oscillator mixes the samples to baseband and a fifth-order CIC filter decimates by 8. The 10 MS/s stream is then corrected for IQ imbalance, cleaned of up to eight narrowband spurs by a bank of tracking notches, and filtered and decimated further by a three-stage FIR engine on six multiply-accumulate lanes. Three AGC loops set the 7-bit VGA gain word for the analog front end and a digital gain on the output. A host reaches the registers, the spur table and the coefficient banks through a 32-bit AHB-Lite slave on its own clock.

The block is one level, ``chador_dif``, implemented flat in sky130hd with seven SRAM macros. This document defines the function exactly, so that the reference model in ``model/`` and the testbench can be written from it. The ports, registers and memory map are defined in :doc:`interface`.

.. contents::
   :local:
   :depth: 1

Sample timing
-------------

Every unit except the AHB slave runs on ``clk_core`` at 80 MHz, one ADC sample per cycle.

Samples are numbered from the release of the core reset. The first rising edge of ``clk_core`` at which ``rst_core_n`` is sampled high is edge 1. The reset synchronizer releases the core after edge 2, and sample *n* is the value of ``adc_data`` at edge *n* + 3. ``adc_data`` is a two's complement number.

The datapath runs while the ``enable`` bit of ``CTRL`` is set. A *restart* happens when ``enable`` changes from 0 to 1, and when the profile changes while ``enable`` stays 1. The first sample processed after a restart is sample *R*, which ``RUN_STAMP`` reports. Every unit counts from *R*: the mixer's phase, the CIC's decimation groups, the IQ windows, the notch rounds, the FIR schedule and the AGC windows. Relative sample indices *i* = *n* − *R* are used below.

A change of ``CTRL`` can be timed. A write to ``EVENT_CTRL`` stages a value that is applied as a write to ``CTRL`` with sample ``EVENT_TIME`` as the first sample under the new value. An untimed write to ``CTRL`` applies at a sample that depends on the clock-domain crossing, and ``RUN_STAMP`` then tells which one it was.

NCO mixer
---------

The phase φ is 0 at relative sample 0 and advances by ``NCO_FREQ`` with each sample, modulo 2\ :sup:`32`. Its top ten bits *a* = φ[31:22] address a quarter-wave table of 256 entries, ``Q[k] = round(8191 · sin(2π(k + 0.5)/1024))``. The half-step offset keeps the table symmetric, so no entry is zero and the largest is 8191.

.. list-table::
   :header-rows: 1

   * - a[9:8]
     - sin(a)
   * - 0
     - Q[a[7:0]]
   * - 1
     - Q[255 − a[7:0]]
   * - 2
     - −Q[a[7:0]]
   * - 3
     - −Q[255 − a[7:0]]

The cosine is cos(a) = sin((a + 256) mod 1024). With *x* the ADC sample, the mixer gives

| I = (x · cos(a) + 512) >> 10
| Q = (−x · sin(a) + 512) >> 10

where >> is an arithmetic shift (floor). The products are at most 26 bits, and both results lie within ±16383, so they fit 16 bits without saturation.

CIC decimator
-------------

The CIC filter has five stages, a decimation of 8 and a differential delay of 1, for I and Q alike. Its gain is 8\ :sup:`5` = 2\ :sup:`15`, so the normalization is an exact shift. Output *k* is defined by the filter's impulse response *h*, the 36 coefficients of (1 + z\ :sup:`−1` + … + z\ :sup:`−7`)\ :sup:`5`:

| acc[k] = Σ\ :sub:`j=0..35` h[j] · u[8k + 7 − j]
| out[k] = (acc[k] + 2\ :sup:`14`) >> 15

*u* is the mixer output, with u[i] = 0 for *i* < 0. Output *k* is formed when relative sample 8*k* + 7 arrives, so the decimation groups are aligned to the restart. The bit growth is 15 bits, so the integrators and combs are 31 bits wide and wrap modulo 2\ :sup:`31`, which gives the exact sum because |acc| < 2\ :sup:`29`. The output lies within ±16383.

IQ estimator and corrector
--------------------------

The corrector takes the CIC output *x* and forms

| z_I = x_I
| z_Q = sat16((g · x_Q + p · x_I + 2\ :sup:`13`) >> 14)

with *g* and *p* in signed Q2.14 (16384 is 1.0). sat16 clamps to −32768..32767. At a restart *g* and *p* are loaded from ``IQ_INIT``.

The estimator sums over windows of W = 2\ :sup:`V` post-CIC samples, with V = 5 + ``IQ_CFG.window``. Window *j* holds the post-CIC samples *jW* to *jW* + W − 1, counted from the restart. With

| A = Σ z_I², B = Σ z_Q², C = Σ z_I · z_Q

over the window, and ``iq_track`` set, the end of window *j* updates

| g ← sat16(g + ((A − B) >> (V + 17 + μ)))
| p ← sat16(p − (C >> (V + 16 + μ)))

with μ = ``IQ_CFG.step``. The new values are used from post-CIC sample (*j* + 1)·W + 2 onward. The two samples before that are corrected with the old values and still count in window *j* + 1. With ``iq_track`` clear, *g* and *p* keep their values. ``IQ_STATE`` reads them.

Notch bank
----------

The bank has eight first-order complex notches in cascade. Notch *k* (0 to 7) takes the output of notch *k* − 1, notch 0 takes the corrector output, and notch 7 feeds the FIR engine. Each notch has the transfer function

| H(z) = (1 − c z\ :sup:`−1`) / (1 − r c z\ :sup:`−1`), c = e\ :sup:`jω`, r = 1 − 2\ :sup:`−K`

and is computed as y[n] = x[n] − c · (x[n−1] − r · y[n−1]), which needs one complex multiplication.

Notch state
~~~~~~~~~~~

Each notch holds its frequency word ω (16 bits, a fraction of the sample rate, so 65536 is a full turn), its pole shift *K* (4 bits), a valid bit, its last input x1 (16-bit complex) and its last state y1 (17-bit complex, with one guard bit).

Section arithmetic
~~~~~~~~~~~~~~~~~~

For input *x* (16-bit complex) the section computes, component by component where not stated:

#. C = cos(ω[15:6]) and S = sin(ω[15:6]) from the mixer's table, each within ±8191.
#. ry = y1 − (y1 >> K)
#. d = x1 − ry (18 bits)
#. v_r = (C · d_r − S · d_i + 2\ :sup:`12`) >> 13 and v_i = (C · d_i + S · d_r + 2\ :sup:`12`) >> 13 (19 bits)
#. y = x − v (20 bits)
#. out = sat16(y), and the state becomes x1 ← x, y1 ← sat17(y), with sat17 clamping to −65536..65535.

With ``notch_track`` set, the frequency follows a least-mean-squares step that reduces |y|²:

| e = y1'_r · v_i − y1'_i · v_r
| ω ← (ω − (e >> (16 + μ))) mod 2\ :sup:`16`

where y1' is the new state sat17(y) and μ = ``NOTCH_CFG.step``. A notch whose valid bit is clear, and every notch while ``notch_on`` is clear, passes its input unchanged (out = x) with the same latency and keeps its state. The capture range of tracking and the depth of a notch are not specified beyond this arithmetic.

Wavefront schedule
~~~~~~~~~~~~~~~~~~

One pipelined datapath serves all eight notches. In round *r*, eight cycles long, notch *k* processes post-CIC sample *r* − *k*, so the output of notch *k* in round *r* is the input of notch *k* + 1 in round *r* + 1, and the state of notch *k* is needed again exactly one round later. The datapath can therefore be pipelined to eight stages. The bank's latency is eight rounds plus the pipeline.

Seeding
~~~~~~~

The spur table holds 32 channel plans of eight words. Word 8·P + *k* seeds notch *k* of plan P:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 19:16
     - K
   * - 15:0
     - ω

At a restart every notch is seeded from the plan in ``CTRL.plan``, with x1 = y1 = 0, before it processes post-CIC sample 0. A change of ``CTRL.plan`` that applies at sample *S* while ``enable`` is set seeds the notches again in round *r*\ :sub:`0` = ⌊(*S* − *R*)/8⌋ + 3: notch *k* processes post-CIC sample *r*\ :sub:`0` − *k* with the new seed and cleared x1 and y1. Each change is seeded in its own round. Two changes that name the same round seed the later plan. A restart before a change's round cancels that seeding, because the restart seeds from ``CTRL.plan``. Where *r*\ :sub:`0` − *k* is below 0, notch *k* holds the new seed from post-CIC sample 0. The seed enters through a multiplexer ahead of the first pipeline stage, in the notch's own slot, so the write-back of the pipeline cannot overwrite it.

A plan with fewer than eight spurs clears the valid bit of its unused words. Those notches then pass samples unchanged, which keeps a notch with ω = 0 from cutting the wanted signal at DC.

FIR engine
----------

The engine runs three decimating FIR stages, one on each lane pair. Pair *p* runs stage *p* + 1, so samples pass from pair to pair from west to east. Each pair owns one coefficient bank and one history bank and has two lanes. A lane multiplies a complex sample by a real 16-bit coefficient and accumulates I and Q in 40 bits. The sizing parameter ``LANES`` is 6.

Stage function
~~~~~~~~~~~~~~

Stage *k* has a decimation D (1 to 8), a length N (1 to 128) and an output shift (0 to 31), from the active profile. Its input *x* is numbered from 0 at the first sample that the stage receives after a restart. The stage computes its outputs in pairs. Pair *j* reads the window of N + D samples that ends with input 2D(*j* + 1) − 1, oldest first, together with the words base to base + N + D − 1 of the pair's coefficient bank, where base = 128 · profile. For window sample *w* (0 to N + D − 1), the low half of word *w* is lane a's coefficient and the high half is lane b's:

| acc_a = Σ\ :sub:`w` word[w][15:0] · x[s + w]
| acc_b = Σ\ :sub:`w` word[w][31:16] · x[s + w]
| s = 2D(*j* + 1) − N − D

for I and Q alike, with the halves taken as signed. Lane a gives output 2*j* and lane b output 2*j* + 1:

| y = sat16((acc + 2\ :sup:`shift−1`) >> shift), or sat16(acc) when shift is 0

For a filter h[0..N−1], in which y[m] = Σ h[i] · x[D(m + 1) − 1 − i], the words are stored in read order, so the oldest sample meets h[N − 1]:

| word[w][15:0] = h[N − 1 − w] for w < N, else 0
| word[w][31:16] = h[N − 1 − w + D] for w ≥ D, else 0

Lane a's coefficients thus end with D zeros and lane b's begin with D zeros.

Start and output order
~~~~~~~~~~~~~~~~~~~~~~

A stage emits no output whose window reaches before its input 0. The first pair emitted is *j*\ :sub:`0` = max(0, ⌈(N − D)/(2D)⌉), and the emitted outputs, from 2\ *j*\ :sub:`0` on and in order, are the inputs 0, 1, 2 … of the next stage. The engine's output is the output of stage 3.

Lane b's result is held for one output period before it leaves the pair, so the outputs of a stage are evenly spaced, D·P cycles apart, and each leaves at the same delay after its newest input sample. The latency from ``adc_data`` to ``bb_i`` and ``bb_q`` is therefore one constant for each profile.

Profile rule
~~~~~~~~~~~~

Stage *k* receives an input every P\ :sub:`k` cycles, with P\ :sub:`1` = 8 and P\ :sub:`k+1` = D\ :sub:`k` · P\ :sub:`k`. An output pair is due every T\ :sub:`k` = 2 · D\ :sub:`k` · P\ :sub:`k` cycles, and the pair reads one window word a cycle. A profile is valid when every stage has

| 1 ≤ D ≤ 8, 1 ≤ N, N + D ≤ min(T, 128)

A write that would enable the engine with an invalid profile, or select one while it is enabled, is refused (see :doc:`interface`).

Throughput
~~~~~~~~~~

A pair whose window fills T\ :sub:`k` does 2 · T\ :sub:`k` lane products per output pair, which is 16 products per post-CIC sample. The profile D = 2, 2, 2 with N = 30, 62, 126 fills all three windows and gives 48 lane products per post-CIC sample, at one output every 64 cycles (1.25 MS/s).

History bank
~~~~~~~~~~~~

Each history bank is a circular buffer of 256 complex samples (I in bits 15:0, Q in bits 31:16). Port 0 writes each new input sample of the stage and port 1 reads the window. The schedule never reads the word that is written in the same cycle.

AGC
---

Three loops share one logarithm format. For a power sum S ≥ 1, with e = ⌊log2 S⌋,

| L(S) = 8e + ⌊8S / 2\ :sup:`e`⌋ − 8

and L(0) = 0. L is in eighths of an octave of power (0.376 dB). Each loop measures the power of a window of 2\ :sup:`W` samples, forms P = L(S) − 8W, compares it with its target and applies

| error = target − P
| step = (error · 64) >> G

where G is the loop's gain shift. The error is positive when the power is below the target, so a positive step raises the gain. Loop gains are powers of two, so the scaling is a shift.

Fast AGC and VGA word
~~~~~~~~~~~~~~~~~~~~~

The fast loop squares each raw ADC sample and sums windows of 2\ :sup:`W` samples (W = ``AGC_FAST.window``, 2 to 12), window *j* holding relative samples *j*·2\ :sup:`W` to (*j* + 1)·2\ :sup:`W` − 1. The VGA accumulator A has 7 integer and 6 fraction bits. Each step is applied as A ← clamp(A + step, 0, 8191), and ``vga_gain`` = A[12:6]. At a restart A is loaded with ``AGC_CTRL.vga_init`` · 64. While the datapath is stopped ``vga_gain`` holds.

The pipeline has six registers: input, square, window sum, logarithm, scaled error and the saturated accumulator, whose integer part drives ``vga_gain`` directly. When the last sample of a window is captured at edge *c*, the new gain word is on ``vga_gain`` after edge *c* + 5, which is 6 cycles from the cycle in which that sample stood on ``adc_data``. This leaves two cycles of the limit of 8.

Slow AGC
~~~~~~~~

The slow loop measures I² + Q² of the engine's output, before the digital gain, over windows of 2\ :sup:`W` outputs (W = ``AGC_SLOW.window``, 0 to 8) counted from the first output after a restart, and steps the same accumulator A. When a fast and a slow step land in the same cycle, ``AGC_CTRL.order`` sets which is applied first (0: fast first), each with its own clamp. A slow step reaches ``vga_gain`` 4 ``clk_core`` edges after the edge that raises ``bb_valid`` with the window's last output.

Digital gain
~~~~~~~~~~~~

The digital gain is held as an accumulator A\ :sub:`d` with 6 integer and 6 fraction bits. With G = A\ :sub:`d`\ [11:6], the gain is 2\ :sup:`(G − 16)/8`, from 0.25 to 58.7:

| out = sat16((y · M[G mod 8] · 2\ :sup:`⌊G/8⌋` + 2\ :sup:`13`) >> 14)
| M = 4096, 4467, 4871, 5312, 5793, 6317, 6889, 7512

At a restart A\ :sub:`d` is loaded with the profile's ``dgain_init`` · 64. The digital-gain loop measures I² + Q² of *out* over windows of 2\ :sup:`W` outputs (W = ``AGC_DGAIN.window``, 0 to 8) and applies A\ :sub:`d` ← clamp(A\ :sub:`d` + step, 0, 4095). The new gain applies from the second output after the window's last one.

Each loop runs only while its enable bit in ``CTRL`` is set, and uses valid samples only.

Output
~~~~~~

``bb_i`` and ``bb_q`` carry *out*, and ``bb_valid`` is high for one cycle with each new sample. Between samples the data hold.

Memories
--------

All seven SRAMs are 1RW+1R macros of the installed kit, clocked by ``clk_core`` on both ports, behind the wrappers ``sram_512x32`` and ``sram_256x32``. Port 0 is clocked through a clock gate of its own, enabled by the port's select.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Port 0 (RW)
     - Port 1 (R)
   * - Coefficient bank, one per pair
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 3
     - host writes and reads
     - engine reads
   * - History bank, one per pair
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 3
     - new input samples
     - engine reads
   * - Spur table
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - host writes and reads
     - notch seeding

The macros register their inputs on the rising edge and drive read data after the falling edge, so an engine read has half a cycle to its capture register. Host reads on port 0 get two cycles, because their capture registers stand far from the macros: port 0 is clocked through a clock gate of its own only at the edges that select it, and the capture register loads two edges after the read edge (see :doc:`interface`). Their Liberty is typical only, so read paths are timed with a 10% derate and figures that rest on it are estimates. In scan mode both chip selects are held inactive. The registers that drive macro inputs take the core reset synchronously, in both assertion and release, and so does every register that feeds their enables or data, such as the host request, the control word, the seeding state and the stage valids. An asynchronous reset arriving near a clock edge therefore cannot change an address or a write inside the macro's setup window, and a core reset decides only whether the access in flight takes place.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 12.5 ns
     - 375 ps
     - 50 ps
   * - ``hclk``
     - 25 ns, asynchronous to ``clk_core``
     - 750 ps
     - 50 ps

Timing is signed off at ss_100C_1v60 for setup and hold and at ff_n40C_1v95 for hold, with 5% OCV. The typical corner is used for power. The two modes are ``func`` and ``shift``. In ``shift`` both ``scan_mode`` and ``scan_en`` are high and both clocks run at 20 MHz from the tester.

Clock trees
~~~~~~~~~~~

``clk_core`` enters at the middle of the west edge, and its registers fill the band between the macro rows. The port drives a ``clkbuf_16`` beside its pin, and that buffer drives the trunk, one span of met3 and met4 to the middle of the registers (the centroid of their clock pins, 1,288 um from the pin in run 21's placement and 1,439 um in run 22's). Four branch drivers, all ``clkbuf_16``, stand together at the end of the trunk. The registers are cut at the median of x and each half at the median of y into four quarters, and each driver takes one quarter. It drives an arm to that quarter's two taps, which cut the quarter again at the median across its longer side, about 500 registers each. The tree builder builds each tap on its own: a ``clkbuf_16`` root at the middle of the tap's registers, H-tree levels, and ``clkbuf_8`` leaves over clusters of up to 16 registers within 75 um. Each leaf buffer then moves to the middle of its registers. The builder now and then leaves a register on a net that drives its leaf buffers, a level above its neighbours, and such a register joins the nearest leaf net below the same buffer.

The 95 clock gates of ``clk_core`` (59 in the RTL and 36 from synthesis, see Clock gating) are placed at the middle of the registers they clock. They hang on gate feeders, ``clkbuf_16`` each serving up to 6 gates within 800 um, and the feeders hang in bunches of up to five within 900 um on gate drivers, ``clkbuf_16`` that stand at the end of the trunk beside the branch drivers. A gated register thus passes a gate driver, a feeder, the gate and its leaf, where a free one passes a branch driver, the tap's root, an H-tree level and its leaf. A gate whose registers span more than 600 um (the host read capture registers) gets a subtree from the tree builder and hangs on a gate driver without a feeder. Every other gate drives a ``clkbuf_8`` among each group of at most 16 registers within 150 um, and a gate that leaves those buffers slower than 0.30 ns at ss gets a ``clkbuf_16`` after it. Port 0 of each SRAM has a gate of its own and is fed in the same way, and the SRAMs' port-1 clock pins join the nearest leaf net. After the tree, each leaf net whose registers still span more than 150 um or whose slowest sink passes 0.18 ns at ss is regrouped the same way, and each group of registers below a tap's root or a gate whose mean arrival lies more than 0.15 ns before the arrival that 85% of the registers reach gets ``clkbuf_4`` stages ahead of its root. Each leaf buffer whose registers all arrive before the arrival that half of the registers reach then steps down a size, to ``clkbuf_4`` at the least, while its registers stay before that arrival and its sinks within 0.18 ns at ss, which saves power and lifts the early part of the spread. A leaf whose earliest register still arrives more than 0.02 ns before the arrival that 1% of the registers reach gets up to two ``clkbuf_4`` ahead of its buffer. ``hclk`` has a root buffer at its pin and a tree from the builder over its 95 registers in the north-west zone.

The plan is derived from the stage delays of the two clock buffers at ss, with the 5% late derate, from their Liberty tables and the extraction's wire values for met3 (0.157 ohm and 0.215 fF per um). Each stage drives the span and the next stage's input (``scripts/clock_budget.py``, which prints the table).

.. list-table::
   :header-rows: 1

   * - Span
     - ``clkbuf_16`` delay, slew
     - ``clkbuf_8`` delay, slew
   * - 0 um
     - 0.22 ns, 0.05 ns
     - 0.21 ns, 0.05 ns
   * - 200 um
     - 0.31 ns, 0.10 ns
     - 0.34 ns, 0.13 ns
   * - 400 um
     - 0.38 ns, 0.15 ns
     - 0.46 ns, 0.22 ns
   * - 800 um
     - 0.52 ns, 0.25 ns
     - 0.69 ns, 0.40 ns
   * - 1,300 um
     - 0.70 ns, 0.38 ns
     - 0.99 ns, 0.62 ns

A stage costs 0.22 ns before any wire and 0.36 ns per millimetre of wire it drives, so over a given distance fewer and longer ``clkbuf_16`` stages are faster, up to the span where the slew leaves the 0.4 ns that the next stage's table was read at. The trunk is therefore one stage of about 1,300 um (0.7 ns with its slew of 0.38 ns). A repeater is added only beyond 1,500 um. On run 22's placement, with the trunk at 1,439 um, a repeater delayed the branch drivers' outputs by 0.21 ns, while without it the trunk's end slew was 0.64 ns at ss, under the 0.75 ns limit. From the end of the trunk the furthest tap lies about 1,100 um away along x and y, and a branch driver's arm to two taps is about 1,400 um of wire, 0.8 ns. Below a tap the builder needs a root, one or two H-tree levels and the leaf, about 0.6, 0.5 and 0.45 ns. A gated register passes the gate driver, the feeder, the gate (0.45 to 0.55 ns for ``sdlclkp_4`` with its leaf buffers) and its leaf, the same five stages as a free register. The insertion budget at ss is thus 0.6 ns for the port buffer and trunk, 0.8 ns for the branch, 1.55 to 2.05 ns for a tap, 3.0 to 3.5 ns in all, and the target for the mean register arrival on extracted wires is 3.5 ns. The gated path has the same budget, with the gate driver and the feeder in place of the branch and the tap's root.

The trunk and branch nets above the leaves (nets driven by the clock port or a clock buffer that load only clock buffers and gates, 315 nets in run 23) are routed at twice the default width and spacing on met3 and met4 (rule ``clock_double``), which halves their wire resistance and keeps neighbours' coupling off them. The tool sets three conditions, each found in a run and worked round in the scripts:

- The rule goes on at the end of the global-route stage, after every repair. A repair move that buffers a net copies the net's rule onto the new net, and when the resizer takes such a move back its journal cannot undo the copy, so the session stops with ODB-0445 (release 1.0 dropped the rule for that reason).
- Antenna repair runs with the rule taken off and put back right after it: with the rule on, its incremental global route stopped with GRT-0183, a heap underflow in maze routing (run 22).
- The detailed router reads drawn wires back at the layer's default width, whatever rule they were drawn to. A later routing session then routes neighbours at the default spacing beside a double-width wire (35 met3 spacing violations in run 23) and can rewrite such a net without its double-width segments (seven open clock nets in run 23's ECO). Every routing session after the first, the antenna rounds, the route repair and the ECO, therefore takes these nets' wires out and draws them again from their guides (``take_out_ndr_wires`` in ``flow/lib/clock_ndr.tcl``).

The targets follow from the limits and the period.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Reason
   * - Clock-pin slew
     - 150 ps at tt, 0.18 ns at ss on placed wires
     - The typical limit is about 0.22 ns at ss on this tree, and routed clock nets read up to a fifth slower than their placement estimates.
   * - Port registers from the mean arrival
     - 0.375 ns for ``clk_core``, 0.5 ns for ``hclk``
     - The port budgets count from the mean arrival, so a port register's offset comes straight off its budget. The target is 3% of the period, at most 0.5 ns. For ``clk_core`` that is 0.375 ns, the size of its setup uncertainty.
   * - ``clk_core`` mean register arrival at ss
     - 3.5 ns on extracted wires, given at every corner in :doc:`integration`
     - The top balances its ADC, demodulator and bridge clocks to this arrival, so its change between corners is what the chip has to absorb: clock buffers at ff take 0.45 to 0.49 of their delay at ss, so 3.5 ns at ss moves by about 1.9 ns to ff and 1.5 ns to tt. With 5% OCV on each side, each nanosecond of tree below the last common buffer also costs up to 0.1 ns of setup, and 0.1 ns of hold.
   * - ``clk_core`` spread of register arrivals at ss
     - 0.5 ns, the deliberately delayed group left out
     - The port budgets and the hold margin count from the mean arrival, and the ECO's extra capacitance moves every arrival.
   * - ``hclk`` insertion at ss
     - at most 0.985 ns, release 1.0's figure
     - The domain is small, and its crossings are bounded by one core period without clock latency, so the bound only keeps the tree from growing.

One deliberate skew is built in. The product registers of the output stage are clocked 1.2 ns late at ss, because the restart and run bits reach their operand multiplexer from the register block across the die, while paths out of those registers have over 3 ns to spare.

Core reset
~~~~~~~~~~

``rst_core_n`` is asserted asynchronously and released through a two-stage synchronizer on ``clk_core``, bypassed when ``scan_mode`` is high. A second two-stage synchronizer, with no asynchronous clear, gives the synchronous reset of the registers that drive SRAM inputs and of every register in their enable and data cones. A core reset alone clears the core domain: ``enable`` and every loop stop, ``bb_valid`` goes low, ``vga_gain`` returns to 64 and every register returns to its reset value. The memories keep their contents. The ``hclk`` side sees the core reset through a synchronizer, aborts a transfer in flight and answers every transfer with ERROR until the core is out of reset. A transfer answered ERROR during a core reset may still have taken effect.

``rst_core_n`` must stay low for at least 100 ns (8 ``clk_core`` and 4 ``hclk`` cycles). The ``hclk`` side needs 3 ``hclk`` cycles to see the reset through its synchronizer, the SRAM input registers need 3 ``clk_core`` cycles to be cleared through theirs, and the handshake needs the core side's acknowledge cleared while the ``hclk`` side watches.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is released in step with ``hclk`` by the bus, as AHB requires, so it clears the ``hclk`` logic directly and is timed as a synchronous input with recovery and removal checks. It must stay low for at least 2 ``hclk`` cycles. A fabric reset alone clears the AHB slave and the ``hclk`` side of the bridge. The core keeps running, and a request that the core has already taken completes there. A master may start a transfer in the first cycle after ``hresetn`` rises, and the slave answers it.

Host bridge
~~~~~~~~~~~

The bridge uses a four-phase request and acknowledge handshake. The request, address and write data are held by the ``hclk`` side until the acknowledge returns, and the read data and response are held by the core side until the request falls, so both cross as qualified data behind a synchronized control bit. The holding registers have no reset. The receiving synchronizers of request and acknowledge are not cleared by their own domain's reset, so after a reset each side sees the other's true level, and after its own reset each side waits to see the other's handshake bit low before it takes a new request. A transfer therefore cannot be repeated or lost by a reset of either side.

``irq`` is a level on ``hclk``, synchronized from the core's sticky, masked status bits.

Scan
~~~~

Full scan uses eight chains whose lengths lie within 10% of one another. Flip-flops are replaced by scan flip-flops after the floorplan and stitched by placement after global placement. The chain that holds the ``hclk`` flip-flops enters the ``clk_core`` part through a lockup latch (sky130_fd_sc_hd__dlxtn). Clock gates are sky130_fd_sc_hd__sdlclkp behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. The SRAMs' port-0 gates take ``scan_mode`` instead, so that the macro clocks run in both test modes as they did without the gate, while the chip selects hold the macros idle. No chain ends on the first stage of a synchronizer.

Clock gating
~~~~~~~~~~~~

The CIC combs, the IQ unit and the slow AGC registers advance once every 8 cycles behind clock gates enabled on that beat. The notch datapath and the FIR lanes work in every cycle, and their state registers are gated by their own write enables.

Beside the gates that the RTL places, synthesis gives each register enable of eight or more flip-flops on a unit's root clock a gate of the same cell (Yosys ``clockgate``, settings in ``flow/chador_dif/setup.tcl``): the configuration registers, the host and bridge data registers and the other registers that hold their value on most edges. On the workload such registers had clocked every cycle while their outputs changed on fewer than 2% of edges, about 3.7 mW at tt in run 20. Flip-flops whose synchronous reset overrides their enable keep the enable as a multiplexer, since a gate would hold the reset off, and so do flip-flops already behind an RTL gate. Synthesis ties these gates' test enable low; the scan stage wires it to ``scan_en``, so that every gate passes the clock in shift, as the RTL's gates do.

Floorplan
---------

Utilization is counted as the sign-off tool counts it, standard-cell area plus macro area over core area. The macros cover 1,616,464 um² (three coefficient banks of 683.10 by 416.54 um and four 256-word banks of 479.78 by 397.50 um). The plan assumed 0.47 mm² of scan-inserted cells. The synthesized netlist of 94,762 cells measures 0.621 mm², and its scan flops add 0.041 mm², so 46% utilization gives a core of 4.96 mm², 3,147.32 by 1,574.88 um at an aspect of 2:1, inside a die of 3,167.56 by 1,596.64 um. The flow computes the outline from the measured cell area, and it is fixed at RTL freeze. The standard cells then have 3.34 mm² outside the macros, a density near 20%, which leaves the channels that routing on met1 to met4 needs, since every macro blocks met1 to met4.

The macros stand in two rows. The coefficient banks form the north row, mirrored (MX) so that their read ports face south. The spur table and the history banks form the south row, unmirrored, so that their read ports face north. Coefficient bank P stands above history bank P, and lane pair P is placed in the band between them, where both read buses converge. The north row is 2,049 um of macros and two gaps, which leaves a west zone of about 840 um. The band between the rows is about 610 um high.

.. list-table::
   :header-rows: 1

   * - Zone
     - Contents
   * - West, middle
     - ADC input register, fast AGC, mixer, CIC, IQ unit
   * - South-west, above the spur table
     - notch bank
   * - North-west
     - AHB slave, host bridge, register root
   * - Band under coefficient bank P
     - lane pair P
   * - East end of the band
     - output stage, slow AGC, digital gain

Each macro row stands 60 um from its core edge. The north strip carries the host's port-0 bus to the coefficient banks, and the south strip carries the spur table's port-0 bus and each stage's new samples to the history banks. The width comes from the track demand where a bank's bus runs along the strip to the channel at the macro's end. A coefficient bank and the spur table each have 70 port-0 pins on their outer edge (data in and out, mask, select and write enable, on met4), and in the worst cross-section all of them run the same way. The horizontal layers give the strip 2.8 tracks per um after the global router's adjustments, as the table shows. Holding the bus to half of that, to leave room for repeaters, detours and the escapes from the pins, needs 50 um, so the strips are 60 um wide and 42% used. At 40 um they were 63% used, and global routing detoured port-0 nets through the band by up to 4 mm. A history bank connects only 38 port-0 nets, since its read data on that port is unused. The strips are soft placement blockages, which keep logic out and let repair place the bus repeaters there.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Adjustment
     - Tracks per um
   * - met1
     - 0.34 um
     - 0.45
     - 1.62
   * - met3
     - 0.68 um
     - 0.20
     - 1.18

The gaps between macros are at least 60 um wide, because each gap carries the read address of the macro to its west, whose pins sit on its east side and far edge, and the write controls of the macro to its east.

The pins follow the data flow: the ADC bus, the gain word, ``clk_core`` and ``rst_core_n`` at the middle of the west edge, the AHB port, ``hclk``, ``hresetn`` and ``irq`` on the north edge above the north-west zone, the baseband outputs on the east edge, and the scan and test controls along the south edge.

Power grid
----------

The grid has met1 rails, met4 straps running north and south and met5 straps running east and west. Macro grids join each SRAM's ring to met5. Signals use met1 to met4 only. The chip's straps join the met5 straps at the west and east die edges, so each supply is fed at both ends of every met5 strap.

Static drop must stay within 3% of the supply per rail, judged at the typical corner (1.80 V), so 54 mV, with each SRAM counted at 5 mW. The macros draw 35 mW, and the logic is estimated at about 25 mW at 80 MHz, so each rail carries about 33 mA. A met5 strap of length L fed at both ends with its current spread evenly drops I·R/8 at its middle. With twelve straps a net, each carries about 2.8 mA. At 0.0285 ohm a square, a strap 1.6 um wide and 3,012 um long has 54 ohm, which gives a drop of 19 mV, 1.1% of the supply, and leaves the rest of the budget for met4, the vias and the rails. The grid's figures are taken from the sign-off run, not from this estimate.

Timing plan
-----------

Multipliers of 16 by 16 bits are pipelined over two stages, and each accumulator and every SRAM address and capture register has its own stage. The fast AGC's 12 by 12 squarer is one stage because its latency is bounded. Placed timing at the slow corner, with scan flip-flops, clock gates, OCV and uncertainty in, must be within 5% of the period before the RTL is frozen. The clock tree builds from the west edge. SRAM clock pins are balanced with their capture registers, and a small early skew at the SRAM may be used for the half-cycle read. Port registers stay within 500 ps of the mean clock arrival. Hold buffers must stay under 8% of cell area.

An SRAM read leaves the macro after the falling edge, so an engine or seed read has half a period, 6.25 ns, less the access time to its capture register. A host read on port 0 is captured two edges after its read edge and has 18.75 ns less the access time, under a multicycle setup of 2 and hold of 1. Engine capture registers sit within 60 um of routed length of the read pins, the host capture registers may stand anywhere, and the SDC limits the read-data nets to 22 fF, so the pins' 27.6 fF limit holds with the 12% of added wire capacitance that the kit update brings. The address, mask and chip-select pins carry a 40 ps transition limit that no cell meets at the slow corner. They are listed with the reason in the sign-off configuration and held to an SDC limit.

Kit update
----------

After the first sign-off the kit bans the delay cells dlygate4sd1, 2 and 3 and dlymetal6s2s, 4s and 6s, every drive-0 cell, buf_16 and inv_16, and raises the capacitance per unit length of met1 to met4 by 12%. A build-time script derives the updated Liberty and extraction rules from the installed kit. The ECO on the signed database keeps the outline, pins, macros and grid, leaves no banned cell and changes under 5% of the standard-cell instances.

Drive-0 cells alone can be 4% of a mapped sky130hd netlist, so the frozen build keeps every cell that the update bans out of synthesis, repair and the clock tree from its first run, and every run reports their count, which must be zero. Hold is repaired with buffers. Each routed run of the frozen build is also timed with the update's extraction rules, so the margin that the long macro and lane nets need is built in before the ECO.
