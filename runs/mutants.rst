Mutant runs
===========

The mutant check plants one change at a time in the RTL and needs some bench run to fail or hang on 26 of 30 mutants drawn over all modules and on 14 of 20 in control logic. The draw is fixed by the expressions' text, so every run below used the same mutants.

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
   * - ``signoff run signoff/drm_scanner.toml --only design,bench,coverage,mutants --out build/signoff_mutants2``, commit f604424 with the testbench, model and cases of the next commit
     - 12 runs
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 20.2 s

In the first run most survivors were errors that the decoder absorbs. Every case had 25 to 28 dB on the corrected symbols, so a wrong soft value, branch cost or path metric bit still decoded to the same bits, and every fine stream started at pilot pattern position 0, so a broken position detector went unseen. The testbench answered with a ``low_snr`` case (mode A, occupancy 1, 25 dB on the raw band and the coarse symbols and about 8 dB on the fine symbols, which start at pattern position 4 and carry an odd scaling shift) and a ``quiet`` band (weak noise that must not be found). The model's soft values were also brought to the specification's thresholds and its SNR to rounding, and the testbench now holds the SNR within 1 dB of the model's value. These checks caught mutants 2, 3, 18, 24, 29 and 100 and found no fault in the RTL.

In the second run mutants 8 and 26 needed a block that decodes with large path metrics and a traceback start that matters, and no noise level gives one. Where the metrics would pass 256 the FAC no longer decodes, and the ``low_snr`` blocks end at 135 and 143. Mutant 26 clears bit 8 of state 21's metric. Mutant 8 leaves bit 5 of the start state wrong only when the best state is odd, because the inverted bit toggles in every search cycle after the last update, and a block with a zero tail that decodes ends best in state 0. The ``weak_cells`` case, scanned after ``low_snr`` in the same run, therefore sends the data cells 18 dB below the pilots (mode D, occupancy 3, 30 dB on the fine symbols). Nearly every soft value is then 3 or 4, so the blocks still decode, as with hard decisions, but every path metric ends above 360. The first tail bit of each block is sent as 1, so the traceback starts from state 1. The cells of each block's last trellis step stay at full level, so state 1 and state 33 trace back to different last CRC bits. ``python3 model/drm_model.py --check`` fails the case if it loses either property. The same case also caught 105, whose divider then lets mode A win on this band, because the pilots dominate and mode A's ratio at its peak is within 8% of mode D's (1.0009 against 1.084 for magnitude over phi, read by a probe on the acquisition that is not part of the testbench).

The testbench now also checks both mixer words exactly against the reported angle and integer offset, as the Specification (Processing, Acquisition) states, instead of within 2 LSB. The new checks found no fault in the RTL. Coverage in the same run is 97.96% of lines and 96.33% of branches.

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
   * - 108 (control)
     - a decoder read is taken as absent in the FAC last-word test
     - The decoder never reads while the demapper clears its words.
   * - 17
     - the 3T soft threshold is 4 LSB low
     - ``cell_scale`` lies between 4,096 and 8,191 at every case's level, so T is 724 to 1,447 LSB and the window is under 0.6% of T. A cell component also carries several LSB of rounding from the FFT and the gain estimate, which the model does not reproduce, so no case can place a component inside the window. One soft step of one bit changes the decoded bits only at an exact metric tie.
   * - 28
     - bit 1 of the CORDIC's y flips
     - A bit-level emulation of the CORDIC over 20,000 random normalized inputs, which is not part of the repository, moved the angle by 1 LSB on 40% of them and by 2 to 4 LSB on 7%. The correct CORDIC itself differs from the angle of its input by up to 1.9 LSB. The specification fixes neither the iterations nor the input scaling, and the mixer words follow the reported angle exactly, so no check from the specification separates the two.
   * - 93 (control)
     - in mode D the update skips the reference at carrier 0 by jumping to step 8 instead of step 0
     - The skip then writes carrier −3's gain into carrier 3's entry and never reads carrier 3. Only the two cells on carrier 3 use that entry, and with the cases' mild echoes the gain changes by less than a soft step over six carriers. Model runs of ``weak_cells`` with an echo deep enough to matter (0.9 at 8, 12 and 24.5 samples), which are not kept as cases, no longer decoded at 8 samples and moved the symbol start by more than the 8 samples that the testbench accepts from 12 samples on. A mode D case at the normal data level with such a fade was not tried.

Both bars are met.
