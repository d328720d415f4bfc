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

Survivors of the release runs
-----------------------------

The release runs left seven survivors in the base (``build/signoff/release_base``) and nine in ``eco_ab`` (``build/signoff/release_eco_ab``). ``eco_ab`` draws from the same expressions, so most of its survivors are base changes under other numbers, and 23, 100 and 110 of ``eco_ab`` are base changes that the base caught or did not draw. Each survivor was rebuilt as a hand-made copy of the RTL with the change that ``mutants.csv`` gives, and every new check below was seen to fail on that copy and to pass on the unchanged RTL of the base, ``eco_a`` and ``eco_ab``.

The ``low_snr`` run now ends with a replay of ``start_advantage``. The front end places its window 85 samples early in the guard interval, which rotates each fine symbol, and scales the fine symbols by 0.7071. The early window turns carrier k by 2 pi 85 k / 1,024, so carriers −3 and 3, on either side of the unused carrier 0 of mode D, lie 179 degrees apart, and only their own gain references equalize them (Specification, Channel estimate and equalization). The lower level moves the cell scaling from shift 6 to shift 5. The correct RTL decodes the replay exactly as the original scan, with the same SNR of 8 dB. In ``eco_a`` and ``eco_ab`` the replay catches 93 and 100, whose FAC then fails its CRC:

.. code-block:: text

   [12729027 ns] FAIL FAC BLOCK_DONE 0x12e00000, expected 0x12e00001
   [12729027 ns] FAIL SCAN_DONE 0x22e0f005, expected 0x22e0f02f

In the base the FAC of ``start_advantage`` is lost anyway and its SDC still decodes with 93, so the replay catches nothing there. The base bench needs the checks of a scan whose FAC fails its CRC for the replay (entry and service fields of ``SCAN_DONE`` at 0, ``SERVICE`` holding the last FAC that passed), which the Interface (Events, Registers) gives for every revision. They moved from ECO A's patch into the base testbench, and ``eco/eco_a.patch`` was regenerated without them, so the ECO A testbench is the same file as before. The replay adds 3,000 us to the watchdog of the ``low_snr`` run.

Some survivors can be told apart at a unit's ports but not at the block's. The unit benches now have a check for each of these, and each check failed on its mutant:

.. list-table::
   :header-rows: 1

   * - Unit bench
     - New check
     - Result on the mutant
   * - ``demapper_tb`` (``run_equalizer_demapper.sh``)
     - Case ``demapper_edges``, with components 1 LSB below each rounded threshold and at or above each exact one on 16 cell scales, and the first cell offered during the clear while the decoder reads in every other cycle
     - 17: 25 word mismatches. 23: 15, 18 and 40 mismatches in the three cases. 108: one cell lost, block still open after 127 cells.
   * - ``acquisition_cordic_tb`` (``run_front.sh``)
     - 4,104 inputs as the acquisition normalizes them (largest part 2^15 to 2^17), each within 2 LSB of atan2. The correct CORDIC stays within 1.41 LSB, RMS 0.40 LSB.
     - 28: 63 inputs beyond 2 LSB, worst 3.56 LSB
   * - ``scorer_tb`` (``run_control.sh``)
     - ``latch_index`` moves to another entry after the request of a latch that waits for an update
     - 90: the latch serves the entry that ``latch_index`` moved to
   * - ``capture_tb`` (``run_front.sh``)
     - Core reset after 48 samples with the stream stopped, then a raw capture from the first cycle after release
     - 110: 76 raw writes for 64 samples

The existing ``equalizer_tb`` compares every cell and both sums with a bit-exact model and already fails on 93 (17 cells and both sums differ) and on 100 (all 127 cells of the mode A case, at shift 7). The mutant check of sign-off runs only the top-level bench, so a mutant caught by a unit bench alone still counts as a survivor there.

.. list-table::
   :header-rows: 1

   * - Mutant (base, ``eco_ab``)
     - Change
     - Verdict now
   * - 17, 16
     - The 3T soft threshold is 4 LSB low when bit 2 of T is set
     - Survives at the ports. T lies between 724 and 1,447 LSB at every case's level, so the window is under 0.6% of T, and a cell component carries several LSB of rounding from the FFT and the gain estimate that the model does not reproduce. One soft step changes the decoded bits only at an exact metric tie. Caught by ``demapper_tb``.
   * - 24, 23
     - A non-negative cell component reads with bit 9 set
     - Base caught by ``low_snr``. Survives in ``eco_ab``, whose decoder recovers ``low_snr``, ``zero_tail``, ``start_advantage`` and the replay with it. Replays of ``start_advantage`` at cell scales down to 1,166 (shift 0) and of ``zero_tail`` at 4,100 to 5,000, which were tried and not kept, also decoded with it. Caught by ``demapper_tb``.
   * - 25, 24
     - ``left_partial`` in the pilot search comparator loses its reset
     - Equivalent at the ports and at the comparator's own ports. It is read only while ``busy``, which only ``start`` sets, and ``start`` loads it in the same cycle.
   * - 28, 27
     - Bit 1 of the CORDIC's y flips in every rotation
     - Survives at the ports. The angle moves by 1 to 4 LSB, and the bench accepts the span of angles of the windows that a fixed-point correlator may pick at the reported start, which is hundreds of LSB wide, because the specification leaves the CORDIC's accuracy open. Caught by ``acquisition_cordic_tb``.
   * - 90, 90
     - ``latch_address`` reloads ``latch_index`` in every cycle
     - Equivalent at the ports. The register file changes ``latch_index`` only in the cycle in which it raises ``latch_req``, and both registers take the same core reset, so the reload always gives the value the request loaded. The ``eco_ab`` run proved it equivalent and drew 110 instead. Told apart at the scorer's ports when ``latch_index`` moves without a request, and caught by ``scorer_tb``.
   * - 93, 93
     - In mode D the update skips carrier 0 by jumping to step 8 instead of step 0
     - Caught in ``eco_ab`` (and in ``eco_a``) by the replay in ``low_snr``. Carrier 3's entry then takes carrier −3's gain, carrier 3 is never read, and carrier −3 counts twice in the sums. Survives in the base, where the replay's SDC still decodes (Cases still needed). Caught by ``equalizer_tb``.
   * - 100, 100
     - Bit 3 of the shift count's decrement flips, so an odd cell scaling shift S takes S + 8 steps
     - Base caught by ``low_snr``. In ``eco_ab`` caught by the replay in ``low_snr``, whose cells at shift 5 then carry only their sign. Also caught by ``equalizer_tb``.
   * - 108, 108
     - ``cell_ready`` rises on the last word of the clear while the decoder reads
     - Equivalent at the ports. The demapper clears its words when the scan enters the channel estimate, and the decoder reads only during a block that starts in the decoding state, which an ABORT lets finish before the scan returns to idle. A new scan takes 4,096 raw samples before its clear. Told apart at the demapper's ports with a decoder read on the last word, and caught by ``demapper_tb``.
   * - 109, 109
     - ``cell_re`` loads the clipped accumulator in every state in which the shift count is 0 and the real part is pending, not only while shifting
     - Equivalent at the ports. The demapper takes ``cell_re`` only with ``cell_valid``, which rises after the last load of the real part. At the equalizer's ports ``cell_re`` moves in cycles in which ``cell_valid`` is low, which the interface between the units leaves undefined, so no unit check was added.
   * - not drawn, 110
     - ``read_binary`` of the sample FIFO loses its reset
     - Equivalent at the ports. The read pointer's Gray copy takes the reset and then reloads from ``read_binary`` in every cycle, so after a core reset the reader pops stale entries, one a cycle, until it meets the writer's cleared pointer, at most 31 pops. The capture discards them, because it stays in its reset mode through the table clear of 260 cycles and no scan can start before. Told apart at the capture's ports by a raw capture that starts at reset release, and caught by ``capture_tb``.

``eco_abc``
~~~~~~~~~~~

Sign-off's release run of ``eco_abc`` (``build/signoff/release_eco_abc``) drew the same mutants as ``eco_ab``'s and caught 26 of 30 (86.7%) and 16 of 20 in control logic (80%). Its survivors are 16, 23, 27 and 24 (the last equivalent, as above) and 90, 93, 108 and 109. All but 93 survive in ``eco_ab`` as well, with the outcome the table gives. 93 survives in ``eco_abc`` although the replay in ``low_snr`` catches it in ``eco_ab``; the backoff moves the windows of that replay, and which carrier then decides its blocks was not examined. No case was written for it.

Cases still needed
~~~~~~~~~~~~~~~~~~

Two survivors need a new case of the model, which was not written in this round.

For 93 in the base, a mode D case must let carrier 3 decide a block that the base decodes. Its data cells would be 18 dB below the pilots as in ``weak_cells``, except the two cells on carrier 3 (cell 30 in the first data symbol, which belongs to the FAC, and cell 87, which belongs to the SDC), which stay at full level. The tail must be zero so that ECO A also decodes it, with 30 dB on the fine symbols. Replayed with the early window, the mutant equalizes the full-level cells with a gain 179 degrees off, which turns soft values 0 and 7 into 7 and 0 against weak cells of 3 and 4. The model's check should confirm that equalizing carrier 3 with carrier −3's estimate, at a phase step of 2 pi 85 / 1,024 a carrier, loses a block in every revision.

For 23 in ``eco_ab``, a case must decode in ECO A with the correct soft values and lose a block when every non-negative component is raised by 512 LSB after the cell scaling, at a cell scale of at most about 1,500 (shift 0). The replays above decoded at 3.5 and 4 dB on the fine symbols, so the case needs less. The model's soft value function can apply both mappings, so ``--check`` can hold the case to both properties.

Before and after
~~~~~~~~~~~~~~~~

Bench time is sign-off's sum over the 12 runs on the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release run
     - Base, this round
     - ``eco_ab``, release run
     - ``eco_ab``, this round
   * - All modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)
     - 15 of 20 (75%)
     - 17 of 20 (85%)
   * - Bench time
     - 27.7 s
     - 22.6 s
     - 37.0 s
     - 26.6 s
   * - Coverage, lines
     - 97.96%
     - 97.96%
     - 98.07%
     - 98.07%
   * - Coverage, branches
     - 96.33%
     - 96.47%
     - 96.56%
     - 96.56%

The runs of this round are ``signoff run signoff/drm_scanner.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/drm_scanner/mutants_work/base`` and the same for ``signoff/drm_scanner-eco_ab.toml`` with ``--out /var/cache/drm_scanner/mutants_work/eco_ab``, after ``sh eco/make_copy.sh eco_ab``. The release runs timed their bench while every other check of the release ran beside it (the bench check took 618 s in the base's release run and 79 s here), so their bench times are no baseline for the replay. On a local build of the ``eco_ab`` bench, run outside sign-off, the ``low_snr`` run took 6.1 s without the replay and 6.9 s with it. The mutants of ``eco_a`` were not rerun by sign-off in this round, and its survivors 93 and 100 were checked only on hand-made copies.

Both bars are met in both revisions.
