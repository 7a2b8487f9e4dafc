Run 02: testbench, coverage and mutants
=======================================

The sign-off tool ran the twelve bench entries of ``design.json``, then coverage and mutants, on commit
``a523fb5`` (``signoff run signoff/chador_dif.toml --only lock,design,bench,coverage,mutants``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the added tests
     - After
     - Bar
   * - Lines covered
     - 99.84% (1264 of 1266)
     - 99.84%
     - 90%
   * - Branches covered
     - 99.57% (693 of 696)
     - 99.86% (695 of 696)
     - 90%
   * - Mutants caught, all modules
     - 27 of 30
     - 29 of 30
     - 26
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
     - 14
   * - Same, second draw (``--seed 2``)
     - 24 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26, 14
   * - ``products_per_sample``
     - 48
     - 48
     - at least 48
   * - ``latency_spread_cycles``
     - 0
     - 0
     - 0
   * - ``agc_latency_cycles``
     - 6
     - 6
     - at most 8

Before the bench passed, two RTL faults were found and fixed: ``IQ_STATE`` and ``NOTCH_FREQ`` kept random
words after a power-up reset, because their registers sat behind clock gates that stayed closed while the reset
was held from the start, and ``bb_i``/``bb_q`` loaded the data of a dropped output when the data path stopped
between beats.

The survivors below changed nothing that the bench can see. None is removed from the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no bench input shows it
   * - 24 (first draw)
     - in scan mode the registers that drive SRAM inputs take the synchronized reset
     - they stay in reset two edges longer while the core is idle and the chip selects are off
   * - 90 (first draw)
     - bit 7 of a hold counter's decrement stuck at 0
     - the counter is loaded with N + D, at most 128, so the decrement never sets bit 7; the proof did not finish
   * - 4 (second draw)
     - one bit of read data at addresses that no register decodes
     - those reads answer ERROR, and read data is undefined with ERROR
   * - 7 (second draw)
     - a history bank's write select not blocked in scan mode
     - no sample is written in scan mode
   * - 9 (second draw)
     - one bit of the AGC power logarithm for very small window powers
     - no case has a signal that weak
   * - 10 (second draw)
     - the slow AGC window mask wrong at window 15 only
     - that window is 32,768 outputs, too long for a bench run
   * - 95, 96 (second draw)
     - a notch stage ignores the flush, or its active flag is stuck at 1
     - flushed samples are dropped and inactive notches have cleared history, so ω does not move; a check of
       ``STATUS.notch_sat`` against the model's flags would need the generator to write them
   * - 101 (second draw)
     - a stop that also changes the plan counts as a plan change
     - the stop's flush clears the pending seeding one cycle later

Gate-level simulation was not part of this run.
