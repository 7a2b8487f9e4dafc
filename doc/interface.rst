Chador-DIF interface
====================

This document gives what is seen at the ports of ``chador_dif`` and through its host port: the pins, the register and memory map, and the outcome wherever two requests can meet. The data path itself is defined in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Side
     - Port
     - Dir
     - Width
     - Clock
     - Budget in mode ``func``
   * - West
     - ``clk_core``
     - in
     - 1
     -
     - 12.5 ns period
   * - West
     - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - at least 100 ns low
   * - West
     - ``adc_data``
     - in
     - 12
     - ``clk_core``
     - 5.0 ns input delay
   * - West
     - ``vga_gain``
     - out
     - 7
     - ``clk_core``
     - 5.0 ns output delay
   * - East
     - ``bb_i``, ``bb_q``
     - out
     - 16 each
     - ``clk_core``
     - 6.25 ns output delay
   * - East
     - ``bb_valid``
     - out
     - 1
     - ``clk_core``
     - 6.25 ns output delay
   * - North
     - ``hclk``
     - in
     - 1
     -
     - 25 ns period
   * - North
     - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 13.75 ns input delay
   * - North
     - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - 13.75 ns input delay
   * - North
     - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - 13.75 ns input delay
   * - North
     - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 13.75 ns input delay
   * - North
     - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 12.5 ns output delay
   * - North
     - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``hclk``
     - 12.5 ns output delay
   * - North
     - ``irq``
     - out
     - 1
     - ``hclk``
     - 12.5 ns output delay
   * - South
     - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static in ``func``
     - set in mode ``shift``
   * - South
     - ``scan_in``
     - in
     - 8
     - ``clk_core``, ``hclk``
     - set in mode ``shift``
   * - South
     - ``scan_out``
     - out
     - 8
     - ``clk_core``, ``hclk``
     - set in mode ``shift``

The minimum input delay is zero at every input, so data may change right after the clock edge. ``scan_mode`` and ``scan_en`` are low in functional operation. ``scan_out`` is low until scan is inserted.

Sample and output timing
------------------------

Sample *n* is the value of ``adc_data`` at the (*n* + 3)-th rising edge of ``clk_core`` at which ``rst_core_n`` is high, counted from its last release. ``bb_valid`` is high for exactly one cycle with each output sample, and ``bb_i`` and ``bb_q`` hold their value until the next one. Outputs leave at a fixed delay after their newest input sample, one constant for each profile. ``vga_gain`` changes only when an AGC step lands, and is 64 after a core reset.

Host port
---------

The host port is an AHB-Lite slave on ``hclk`` with a 16-bit byte address. Only word transfers (``ahb_hsize`` = 2, address bits 1:0 zero) are supported.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - ``ahb_hsel`` low, or ``ahb_htrans`` IDLE or BUSY
     - OKAY with no wait state
   * - Word transfer to a mapped address, accepted by the core
     - OKAY after wait states, with read data in the last cycle
   * - Word transfer refused by the core (see below)
     - ERROR after wait states, nothing changed
   * - Transfer to an unmapped address
     - ERROR after wait states
   * - Byte or halfword transfer, or unaligned address
     - ERROR, nothing changed
   * - Any transfer while the core is in reset
     - ERROR
   * - A transfer in flight when the core reset asserts
     - ERROR; the access may have taken effect

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low, as AHB requires. A valid transfer crosses into the core and back through the handshake. At the rated clocks a register transfer has 6 wait states, a coefficient or spur-table write 8 and a read 8 or 9, depending on the phase of the two clocks. Metastability in the two synchronizers can add up to two. Writes are not posted: the response tells whether the write took effect. ``ahb_hrdata`` is defined only in the cycle that completes an OKAY read. A master may start a transfer in the first cycle after ``hresetn`` rises. ``hclk`` may be stopped between transfers. ``irq`` then holds until ``hclk`` runs again.

Inside the core a transfer takes a fixed number of ``clk_core`` cycles, counted from the edge at which the synchronized request is taken to the edge at which the response is handed back to the crossing.

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``clk_core`` cycles
   * - Register read or write, refused or unmapped transfer
     - 3
   * - Coefficient or spur-table write
     - 7
   * - Coefficient or spur-table read
     - 8

A spur-table access can take longer while the notches are seeded (see below).

Register map
------------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. A write to a read-only register is ignored and answered OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4344_0100
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``, 1 ``iq_track``, 2 ``notch_on``, 3 ``notch_track``, 4 ``fast_agc``, 5 ``slow_agc``, 6 ``dgain_loop``, 9:8 ``profile``, 20:16 ``plan``
   * - 0x008
     - ``EVENT_CTRL``
     - RW
     - 0
     - a value for ``CTRL``, applied at ``EVENT_TIME``; a write arms the event
   * - 0x00C
     - ``EVENT_TIME``
     - RW
     - 0
     - sample index at which ``EVENT_CTRL`` applies
   * - 0x010
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - index of the sample in the input register when the read is performed
   * - 0x014
     - ``RUN_STAMP``
     - RO
     - 0
     - index *R* of the first sample after the latest restart
   * - 0x018
     - ``STATUS``
     - RW1C
     - 0
     - 0 ``out_sat``, 1 ``fir_sat``, 2 ``notch_sat``, 3 ``vga_rail``, 4 ``refused``, 5 ``event_done``, 8 ``event_pending`` (RO)
   * - 0x01C
     - ``IRQ_MASK``
     - RW
     - 0
     - 5:0, one bit for each ``STATUS`` bit
   * - 0x020
     - ``NCO_FREQ``
     - RW
     - 0
     - phase step per sample, 2\ :sup:`32` is a full turn
   * - 0x024
     - ``IQ_INIT``
     - RW
     - 0x0000_4000
     - 15:0 gain *g*, 31:16 phase *p*, both Q2.14, loaded at a restart
   * - 0x028
     - ``IQ_CFG``
     - RW
     - 0
     - 2:0 ``window`` (V = 5 + window), 7:4 ``step`` μ
   * - 0x02C
     - ``IQ_STATE``
     - RO
     - 0x0000_4000
     - 15:0 *g*, 31:16 *p* in use
   * - 0x030
     - ``NOTCH_CFG``
     - RW
     - 0
     - 3:0 ``step`` μ
   * - 0x040
     - ``AGC_FAST``
     - RW
     - 0
     - 3:0 ``window`` W, 7:4 ``gain`` shift G, 25:16 ``target`` (signed, eighths of an octave)
   * - 0x044
     - ``AGC_SLOW``
     - RW
     - 0
     - as ``AGC_FAST``
   * - 0x048
     - ``AGC_DGAIN``
     - RW
     - 0
     - as ``AGC_FAST``
   * - 0x04C
     - ``AGC_CTRL``
     - RW
     - 0x0000_0040
     - 6:0 ``vga_init``, 8 ``order`` (0: fast step first)
   * - 0x050
     - ``AGC_STATE``
     - RO
     - 0x0000_1000
     - 12:0 VGA accumulator A, 27:16 digital-gain accumulator A\ :sub:`d`
   * - 0x080 + 16·P + 4·S
     - ``STAGE_CFG`` of profile P, stage S + 1
     - RW
     - 0x0000_0011
     - 3:0 D, 11:4 N, 20:16 ``shift``
   * - 0x08C + 16·P
     - ``PROFILE_GAIN`` of profile P
     - RW
     - 0x0000_0010
     - 5:0 ``dgain_init``, loaded at a restart
   * - 0x0C0 + 4·i
     - ``NOTCH_FREQ`` i (0 to 3)
     - RO
     - 0
     - 15:0 ω of notch 2i, 31:16 ω of notch 2i + 1

The ``STATUS`` bits are set as follows:

- ``out_sat``: the digital gain's sat16 clipped I or Q of an output.
- ``fir_sat``: a FIR stage's sat16 clipped an output that the stage emitted.
- ``notch_sat``: an active notch's sat16 clipped its output. Every clip of its 17-bit state does this too.
- ``vga_rail``: an AGC step left A at 0 or 8191. The load of A at a restart does not set it.

The IQ unit's clips set no bit. A bit is set no later than one ``clk_core`` cycle after the output or gain step that carries the clip reaches the pins. ``irq`` follows the OR of the masked bits through one ``clk_core`` register and a two-stage synchronizer on ``hclk``.

The window fields take every value from 0 to 15. ``AGC_FAST.window`` is meant to be 2 to 12 and the other two 0 to 8, but the arithmetic in :doc:`plan` holds for all values.

Memory map
----------

.. list-table::
   :header-rows: 1

   * - Address
     - Memory
     - Word
   * - 0x2000 + 4·w
     - spur table, w = 0 to 255
     - seed of notch w mod 8 in plan ⌊w/8⌋
   * - 0x4000 + 0x800·b + 4·w
     - coefficient bank b (0 to 2), w = 0 to 511
     - two coefficients, profile ⌊w/128⌋

The history banks have no host access. Every other address is unmapped.

Memory reads
------------

The host reaches the coefficient banks and the spur table through port 0 of their SRAM macros. The macro drives ``dout0`` after the falling edge that follows the read edge, and the capture registers of the host reads (``host_read_data`` in each FIR pair, ``spur_read_data`` in the notch seeder) are placed far from the macro pins. A host read is therefore given two cycles from the macro clock to its capture register. With E the edge at which the macro samples the read, the port and the capture clock gate (``u_host_gate``) see the following.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port-0 select
     - Address, write enable and write data
     - Capture gate ``enable``
   * - E
     - asserted
     - the access
     - low
   * - E + 1
     - deasserted
     - held
     - low
   * - E + 2
     - deasserted
     - held
     - high, capture register loads
   * - E + 3
     - deasserted
     - held
     - low, response handed back

Port 0 has a clock gate of its own in the SRAM wrapper (``u_port0_gate``), enabled by the port's select, so the macro's port 0 is clocked only at edges that select it. The macro's model lets ``dout0`` become unknown 1 ns after every ``clk0`` edge, selected or not, so ``dout0`` keeps the read data until the capture only because no ``clk0`` edge comes at E + 1 or E + 2. The timing constraints carry a multicycle setup of 2 and hold of 1 from the macro clock pins to the capture registers. The read data are multiplexed onto the response only after the capture registers. A write is sampled at E in the same way, captures nothing and is handed back at E + 2.

Port 0 of each history bank is written by the FIR engine with every new input sample of its stage and never read, so those banks have no port-0 read path.

Control changes
---------------

A write to ``CTRL`` applies at once, at a sample that the crossing decides. A write to ``EVENT_CTRL`` arms a staged change. When ``SAMPLE_COUNT`` equals ``EVENT_TIME`` as the register then holds it, so a write to ``EVENT_TIME`` moves an armed change, the staged value is applied exactly as a write to ``CTRL``, with sample ``EVENT_TIME`` the first sample under it, ``event_pending`` clears and ``event_done`` is set. A new write to ``EVENT_CTRL`` while armed replaces the staged value. A change armed after its sample has passed applies when ``SAMPLE_COUNT`` comes round to ``EVENT_TIME``, 2\ :sup:`32` samples later.

.. list-table::
   :header-rows: 1

   * - Change while ``enable`` is set
     - Effect
   * - ``enable`` from 0 to 1
     - restart at the applied sample
   * - ``profile``
     - restart at the applied sample
   * - ``plan``
     - the notches are seeded again, in round ⌊(S − R)/8⌋ + 3
   * - ``enable`` from 1 to 0
     - the data path stops at the edge that captures the applied sample. No output or AGC step reaches the pins after that edge. ``bb_valid`` stays low, ``vga_gain`` holds, and ``IQ_STATE``, ``NOTCH_FREQ`` and ``AGC_STATE`` hold from 8 cycles after that edge until the next restart
   * - ``iq_track``
     - read at the end of each window
   * - ``notch_on``, ``notch_track``
     - reach each notch at its next slot of the wavefront. Notch *k* switches at post-CIC sample *r* − *k*, where *r* is the round under way when the change applies, or the round before or after it
   * - loop enables
     - windows are counted from the restart whatever the loop enables are. A loop steps at the end of each window that ends while its bit is set

``NCO_FREQ`` written while ``enable`` is set changes the phase step from a sample that the crossing decides, and the phase goes on without a jump. ``IQ_CFG``, ``NOTCH_CFG``, ``AGC_FAST``, ``AGC_SLOW``, ``AGC_DGAIN`` and ``AGC_CTRL.order`` written while ``enable`` is set take effect at once. The loops' results are then not specified until the next restart.

The bench and the model change the bits of the last three rows only while ``enable`` is clear, or at a restart.

Refused writes
--------------

The core refuses the following writes with ERROR. A refused write changes nothing and sets ``STATUS.refused``. Only these writes set ``STATUS.refused``. An unmapped, byte, halfword or unaligned transfer does not.

.. list-table::
   :header-rows: 1

   * - Write
     - Refused when
   * - ``CTRL`` or ``EVENT_CTRL``
     - the value has ``enable`` set and selects a profile that breaks the profile rule in :doc:`plan`
   * - ``STAGE_CFG`` or ``PROFILE_GAIN`` of profile P
     - ``enable`` is set and ``CTRL.profile`` is P
   * - coefficient word w of any bank
     - ``enable`` is set and ⌊w/128⌋ is ``CTRL.profile``
   * - spur-table word w
     - ``enable`` and ``notch_on`` are set and ⌊w/8⌋ is ``CTRL.plan``

Reads are never refused.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host read or write of a coefficient bank while the engine reads it
     - both proceed; the host uses port 0 and the engine port 1, and the refusal above keeps the host off the words the engine reads
   * - Host access to the spur table while the notches are being seeded
     - the host access waits until the eight seed reads are done, then completes
   * - Host write to ``CTRL`` in the cycle in which a staged change applies
     - the staged change applies first, then the host write
   * - Host write to ``EVENT_CTRL`` or ``EVENT_TIME`` in the cycle in which the armed change applies
     - the armed change applies first, then the write
   * - Host clear of a ``STATUS`` bit in the cycle in which it is set again
     - the bit stays set
   * - Host write to ``IQ_INIT``, ``AGC_CTRL.vga_init`` or ``PROFILE_GAIN`` while a loop runs
     - the loop's own state is not touched; the value is loaded at the next restart
   * - Fast and slow AGC steps in the same cycle
     - applied in the order set by ``AGC_CTRL.order``, each clamped
   * - Transfers during a core reset
     - ERROR; one in flight when the reset asserts may have taken effect
   * - Transfer in the first cycle after a core reset ends
     - served normally, once the ``hclk`` side has seen the release through its synchronizer; until then it is answered ERROR
   * - Transfer in the first cycle after ``hresetn`` rises
     - served normally
   * - Profile change while outputs are in flight
     - restart; outputs of the old profile that have not left are dropped, and ``bb_valid`` stays low until the new histories have filled
