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
     - Base caught by ``low_snr``. ``eco_ab``'s decoder recovers ``low_snr``, ``zero_tail``, ``start_advantage`` and the replay with it, and replays of ``start_advantage`` at cell scales down to 1,166 (shift 0) and of ``zero_tail`` at 4,100 to 5,000, which were tried and not kept, also decoded with it. Now caught in ``eco_a``, ``eco_ab`` and ``eco_abc`` by ``low_scale`` (Cases for 93 and 23). Also caught by ``demapper_tb``.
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
     - Caught in ``eco_ab`` (and in ``eco_a``) by the replay in ``low_snr``. Carrier 3's entry then takes carrier −3's gain, carrier 3 is never read, and carrier −3 counts twice in the sums. The base, where the replay's SDC still decodes, and ``eco_abc`` are now caught by the replay of ``carrier_three`` (Cases for 93 and 23). Also caught by ``equalizer_tb``.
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

Sign-off's release run of ``eco_abc`` (``build/signoff/release_eco_abc``) drew the same mutants as ``eco_ab``'s and caught 26 of 30 (86.7%) and 16 of 20 in control logic (80%). Its survivors are 16, 23, 27 and 24 (the last equivalent, as above) and 90, 93, 108 and 109. All but 93 survive in ``eco_ab`` as well, with the outcome the table gives.

93 survived in ``eco_abc`` although the replay in ``low_snr`` catches it in ``eco_ab``, because ECO C moves the replay's window. In mode D the backoff is 8 samples, which is 18.3 samples at the FFT's 1,024 points, so the replayed window lies 103.3 samples early and carriers −3 and 3 lie 218 degrees apart instead of 179. Carrier 3 still decides the replay's FAC, but with the mutant only one of its two strong soft values is inverted. The model's replay of ``start_advantage`` (window 85 samples early, fine symbols scaled by 0.7071) gives these soft values for cell 30, the FAC's cell on carrier 3, which was sent as 0 on I and 1 on Q:

.. list-table::
   :header-rows: 1

   * - Revision
     - Turn from carrier −3 to 3
     - Cell 30, correct RTL
     - Cell 30, with 93
     - FAC with 93
   * - ``eco_ab``
     - 179.3 degrees
     - 0 and 7
     - 7 and 0
     - Lost
   * - ``eco_abc``
     - 217.9 degrees
     - 0 and 7
     - 3 and 0
     - Recovered

In ``eco_ab`` both values are inverted, at FAC steps 56 (I, output b1) and 3 (Q, output b0), and the FAC fails its CRC. In ``eco_abc`` the I part falls close to zero and gives 3, so only the value at step 3 is wrong, and at 4 dB the FAC absorbs it. The SDC's cell on carrier 3 (cell 87) is wrong in both revisions, and the SDC decodes in both. The ``carrier_three`` case below catches 93 in ``eco_abc`` as well, because its other cells differ by a single soft step, so that one inverted strong value is enough to lose the FAC.

Cases for 93 and 23
~~~~~~~~~~~~~~~~~~~

Two cases were added to the model, and both are scanned in the ``low_snr`` run, so the bench keeps its 12 runs.

``carrier_three`` is a mode D case (occupancy 3, 30 dB on the fine symbols, zero tail) whose data cells lie 18 dB below the pilots as in ``weak_cells``, except the two cells on carrier 3 (cell 30 of the first data symbol, in the FAC, and cell 87, in the SDC), which stay at full level. The testbench replays it after ``start_advantage`` with the window 85 samples early and no scaling. The weak cells give soft values of 3 and 4 and the two cells on carrier 3 give 0 or 7, so carrier 3 decides the blocks. With 93, carrier 3 is equalized with carrier −3's gain, which the early window turns 179 degrees away (218 degrees in ``eco_abc``), and its strong values are inverted. The model equalizes the replay a second time with that estimate (``mirrored`` in ``equalize``), and ``python3 model/drm_model.py --check`` fails the case if both blocks then still decode, in any revision. With the mirrored estimate the base loses both blocks and ``eco_a`` to ``eco_abc`` lose the FAC. In ``eco_abc`` the mirrored estimate leaves cell 30 at 4 and 0 where the correct RTL gives 0 and 7, one strong value inverted as in the replay of ``start_advantage``, and the FAC is lost.

``low_scale`` is a mode D case (occupancy 3) with the fine symbols at 340 RMS and 3 dB on them, so the cell scale is 1,178 at shift 0 and T is 208 LSB. With 23, every non-negative component reads at least 512 LSB, about 2.5 T, so a positive component gives 0 or 1 whatever its size, and a negative cell component that noise has turned positive becomes a confident error. ECO A decodes both blocks with the correct soft values and loses the FAC with the raised ones. The model's soft value function applies the same change (``raised``), and ``--check`` holds the case to a cell scale of at most 1,500, to both blocks decoded in ``eco_a``, ``eco_ab`` and ``eco_abc``, and to a lost block with raised soft values in those revisions. The base decoder loses this case's FAC with correct soft values, and base mutant 24 is caught by ``low_snr`` already, so the scan was added to the testbench hunk of ``eco/eco_a.patch`` only, after ``start_advantage``. The testbench hunks of ``eco/eco_b.patch`` and ``eco/eco_c.patch`` were regenerated for the moved lines, and ``late_start`` now follows ``low_scale``. The RTL of every revision after ``sh eco/make_copy.sh`` is the same as before, file for file.

The first seed tried for ``low_scale`` (658) passed the model's check, but the ``eco_abc`` copy with 23 still decoded it. At shift 0 the FFT's rounding and the 16-bit gains move a component by some tens of LSB from the model's value, and the model cannot follow that. Seed 661 was chosen because both outcomes held in the model in 12 trials, one as written and 11 with Gaussian noise of 40 LSB RMS added to every component, where seed 658 held in 6 of 8 trials at 25 LSB. With seed 661 the RTL behaves as the model predicts in every revision.

``--check`` was seen to fail on two weakened copies of the cases, run through the model's own ``build`` and ``check``. Without the early window (``advance`` 0), ``carrier_three`` failed with ``both blocks recovered with mirrored soft values`` in the base and in ``eco_ab``. With the fine symbols at 6,000 RMS, ``low_scale`` failed with ``cell scale 366636 above 1500`` in both, and in ``eco_ab`` also with ``both blocks recovered with raised soft values``. With the cases as written, ``--check`` passes every case with ``--revision`` base, eco_a, eco_ab and eco_abc.

Each mutant was rebuilt as a hand-made copy of the revision's RTL, after the patches of ``eco/make_copy.sh``, with exactly the change that ``mutants.csv`` gives (``step <= 4'b1000`` in the carrier 0 branch of the update for 93, and ``17'(component) | 17'h00200`` in the non-negative arm of ``magnitude`` for 23). The bench was built from each copy with the Verilator options of sign-off's bench check and run with ``+test=low_snr``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Base
     - ``eco_a``
     - ``eco_ab``
     - ``eco_abc``
   * - Unchanged
     - Passes
     - Passes
     - Passes
     - Passes
   * - With 93
     - ``carrier_three`` loses the FAC and the SDC
     - ``carrier_three`` loses the FAC, and so does the replay of ``start_advantage``
     - ``carrier_three`` loses the FAC, and so does the replay of ``start_advantage``
     - ``carrier_three`` loses the FAC
   * - With 23 (24 in the base)
     - ``low_snr`` loses its FAC, as before (``low_scale`` is not scanned)
     - ``low_scale`` loses the FAC
     - ``low_scale`` loses the FAC
     - ``low_scale`` loses the FAC

The copies with 93 fail the replay of ``carrier_three`` as follows, in the base and in ``eco_abc``:

.. code-block:: text

   [10229451 ns] FAIL FAC BLOCK_DONE 0x12500000, expected 0x12500001
   [10229451 ns] FAIL SDC BLOCK_DONE 0x12500002, expected 0x12500003

   [19606300 ns] FAIL FAC BLOCK_DONE 0x12500000, expected 0x12500001

The copies with 23 fail ``low_scale`` in ``eco_a``, ``eco_ab`` and ``eco_abc`` with

.. code-block:: text

   [12659565 ns] FAIL FAC BLOCK_DONE 0x11e00000, expected 0x11e00001

and the scans after it then fail their ``SCAN_DONE`` entry field, because the lost FAC writes no table entry.

The ``low_snr`` run grows by one scan in the base and by two in the other revisions. The base run now ends at 10.25 ms, and the allowance for the replays goes from 3,000 to 5,500 us, for a watchdog of 12,000 us. In ``eco_a`` and ``eco_ab`` the run now ends at 17.57 ms, and in ``eco_abc`` at 19.63 ms instead of 14.75 ms, so ``eco/eco_a.patch`` raises the run's watchdog from 13,000 to 15,500 us, which gives 21,000 us with the allowance.

Before and after the replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bench time is sign-off's sum over the 12 runs on the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release run
     - Base, with the replay
     - ``eco_ab``, release run
     - ``eco_ab``, with the replay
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

The runs with the replay are ``signoff run signoff/drm_scanner.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/drm_scanner/mutants_work/base`` and the same for ``signoff/drm_scanner-eco_ab.toml`` with ``--out /var/cache/drm_scanner/mutants_work/eco_ab``, after ``sh eco/make_copy.sh eco_ab``. The release runs timed their bench while every other check of the release ran beside it (the bench check took 618 s in the base's release run and 79 s here), so their bench times are no baseline for the replay. On a local build of the ``eco_ab`` bench, run outside sign-off, the ``low_snr`` run took 6.1 s without the replay and 6.9 s with it. The mutants of ``eco_a`` were not rerun by sign-off with the replay, and its survivors 93 and 100 were checked only on hand-made copies.

Both bars are met in both revisions.

Before and after the new cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision was run with ``signoff run signoff/drm_scanner.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/drm_scanner/mut111/base``, and the same with ``signoff/drm_scanner-eco_a.toml``, ``-eco_ab.toml`` and ``-eco_abc.toml`` and ``--out /var/cache/drm_scanner/mut111/eco_a``, ``eco_ab`` and ``eco_abc``, each after ``sh eco/make_copy.sh`` of its revision. Every run drew the same mutants as the release run of its revision, and every bench run passed on the unchanged RTL. The earlier figures come from the runs with the replay above for the base and ``eco_ab``, and from the release runs for ``eco_a`` and ``eco_abc``.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Bench time
     - Coverage, lines
     - Coverage, branches
   * - Base, with the replay
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 22.6 s
     - 97.96%
     - 96.47%
   * - Base, new cases
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 23.2 s
     - 97.96%
     - 96.47%
   * - ``eco_a``, release run
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 25.1 s
     - 97.96%
     - 96.47%
   * - ``eco_a``, new cases
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 25.9 s
     - 97.96%
     - 96.47%
   * - ``eco_ab``, with the replay
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 26.6 s
     - 98.07%
     - 96.56%
   * - ``eco_ab``, new cases
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 26.9 s
     - 98.07%
     - 96.56%
   * - ``eco_abc``, release run
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 26.8 s
     - 98.08%
     - 96.57%
   * - ``eco_abc``, new cases
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 27.9 s
     - 98.08%
     - 96.64%

The survivors are now 17, 25 and 28 over all modules and 90, 108 and 109 in control logic in the base, 16, 24 and 27 and 108 and 110 in ``eco_a``, 16, 24 and 27 and 108, 109 and 110 in ``eco_ab``, and 16, 24 and 27 and 90, 108 and 109 in ``eco_abc``. Each has the verdict that the table of survivors gives. ``eco_a``'s run proved 90 and 109 equivalent, as its release run did, and it now also catches 100, which the replay caught on its hand-made copy.

The release runs timed their bench beside the other checks, so their bench times are no baseline. On local builds of the bench, run outside sign-off one at a time, the ``low_snr`` run took 4.8 s before the new cases and 5.4 s after them in the base, and 7.7 s and 10.7 s in ``eco_abc``.

Both bars are met in every revision.

Release 1.1.1 runs
~~~~~~~~~~~~~~~~~~

The release run of all five revisions (``make signoff SIGNOFF_FLAGS=--release`` at 6f201a2, folders ``build/signoff/drm_scanner`` and ``build/signoff/drm_scanner-<revision>``) drew the same mutants and gave the scores and survivors of the runs above. Bench time is sign-off's sum over the 12 runs, with the five sign-off runs side by side.

.. list-table::
   :header-rows: 1

   * - Revision
     - All modules
     - Control logic
     - Survivors
     - Bench time
   * - Base
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 17, 25, 28, 90, 108, 109
     - 25.4 s
   * - ``eco_a``
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 16, 24, 27, 108, 110
     - 27.9 s
   * - ``eco_ab``
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 16, 24, 27, 108, 109, 110
     - 28.7 s
   * - ``eco_ab_spare``
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 16, 24, 27, 108, 109, 110
     - 28.7 s
   * - ``eco_abc``
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 16, 24, 27, 90, 108, 109
     - 32.2 s

Every survivor has the verdict that the table of survivors gives.

Repaired RTL
------------

After the repairs of ``runs/rtl_repairs.rst``, ``signoff run signoff/drm_scanner.toml --only coverage,mutants`` at 174332f caught 27 of 30 mutants (90%) and 19 of 20 in control logic (95%) in the base, with 98.2% of lines and 96.7% of branches covered. The survivors are 17, 25 and 28 over all modules and 90 in control logic, each with the verdict that the table of survivors gives. 108 and 109 no longer survive. The sign-offs of the rebuilt revisions (``runs/rtl_repairs.rst``) drew the same mutants and caught 90% and 95% in every revision. Their survivors are 16, 24 and 27 over all modules and 110 in control logic in ``eco_a``, ``eco_ab``, ``eco_ab_spare`` and ``eco_abc``, and 16, 24 and 28 and 90 in ``low_power``, each the same change as a survivor of the table of survivors under another number.
