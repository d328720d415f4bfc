Mutant runs
===========

The mutant check plants one change at a time in the RTL and needs every bench run to fail or hang on 26 of 30 mutants drawn over all modules and on 14 of 20 in control logic. The draw is fixed by the expressions' text, so both runs below used the same mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules
     - Control logic
     - Bench time (RTL)
   * - ``signoff run signoff/drm_scanner.toml --only lock,design,bench,coverage,mutants``, commit 98db8aa
     - 11 runs
     - 20 of 30 (66.7%)
     - 14 of 20 (70%)
     - 19.3 s
   * - ``signoff run signoff/drm_scanner.toml --only design,bench,mutants``, testbench and cases of the next commit
     - 12 runs
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 28.3 s

In the first run most survivors were errors that the decoder absorbs. Every case had 25 to 28 dB on the corrected symbols, so a wrong soft value, branch cost or path metric bit still decoded to the same bits, and every fine stream started at pilot pattern position 0, so a broken position detector went unseen. The testbench answered with a ``low_snr`` case (mode A, occupancy 1, 25 dB on the raw band and the coarse symbols and about 8 dB on the fine symbols, which start at pattern position 4 and carry an odd scaling shift) and a ``quiet`` band (weak noise that must not be found). The model's soft values were also brought to the specification's thresholds and its SNR to rounding, and the testbench now holds the SNR within 1 dB of the model's value. These checks caught mutants 2, 3, 18, 24, 29 and 100 and found no fault in the RTL.

What survives, with the reason no port check reaches it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 25
     - ``left_partial`` in the pilot search comparator loses its reset
     - It is read only while ``busy``, which only ``start`` sets, and ``start`` loads it in the same cycle.
   * - 109 (control)
     - ``cell_re`` reloads while the imaginary part is formed
     - The demapper samples ``cell_re`` only with ``cell_valid``, which is low in those cycles.
   * - 90 (control)
     - the table latch address reloads every cycle
     - ``latch_index`` changes only when ``latch_req`` pulses, so the reload gives the same value.
   * - 105 (control)
     - the ``ratio_zero`` arm of the acquisition divider is never taken
     - A zero divisor also meets the saturation test, whose arm leaves the remainder unchanged as well.
   * - 108 (control)
     - a decoder read is taken as absent in the FAC last-word test
     - The decoder never reads while the demapper clears its words.
   * - 8
     - bit 5 of the best state flips at the start of the search
     - Only the last tail bit of the traceback start differs, which shows only on a block that decodes almost wrongly.
   * - 17, 26, 28
     - the 3T soft threshold is 4 LSB low, bit 8 of one path metric is stuck at 0, bit 1 of the CORDIC's y flips
     - They move a soft value inside a 4 LSB window, a metric that never reaches 256 in a decodable block, or the angle by up to 2 LSB, which is below the accuracy that the specification states.
   * - 93 (control)
     - carrier 8 is taken as the unused carrier in one branch of the equalizer
     - Not yet reached. A mode D case at low SNR would be the test, and the model shows no change of the decoded bits in the channels tried.

The all-modules bar is missed by one mutant and stands in ``signoff/pending``.
