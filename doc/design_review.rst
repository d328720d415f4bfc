Design review
=============

The plan was reviewed before design work by reading the requirements, the plan and the specification's limits against the kit's LEF and Liberty files, and later a second time against the specification. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. The last column says whether that test or run exists and what it showed.

Statuses give the release 1.2 run wherever it shows the row's figure or verdict. That run is ``make signoff SIGNOFF_FLAGS=--release`` at commit ce60cca in a clean checkout, and it signed off all six revisions of the repaired RTL (``runs/rtl_repairs.rst``) with SIGNOFF PASS. Their layouts were built by the same command in that checkout from 8a1a67f on, and clock report and tree-stage figures come from the logs of that release 1.2 build (``runs/releases.rst``, Release 1.2). A status that names an earlier run was not rerun after it. Where a claim of a row changed since it was written, the row says what it was and why it moved.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 15 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``gain_ram`` cannot hold one estimate per carrier at 18 and 20 kHz. Mode A at occupancy 5 has 461 carrier positions and mode B 411, against 256 words.
     - high
     - One time-interpolated estimate per scattered-pilot position (at most 116, 206, 141 and 179 entries in modes A to D), interpolated in frequency on read.
     - Testbench run ``workload`` (mode A and mode B, occupancy 5, decoded to table entries)
     - Passes in every revision of the release 1.2 run at ce60cca, on the RTL and in gate simulation of the synthesized and final netlists from three random starts and from all ones.
   * - R2
     - The throughput could not be measured at the ports. The nearest visible span, FAC cells in to event out, includes traceback and the best-state search.
     - high
     - The decoder latches the steps and forward cycles of each block in ``DEC_STEPS`` and ``DEC_CYCLES``, which the ring reads and ``BLOCK_DONE`` carries.
     - Workload run, ``FIGURE trellis_steps_per_kcycle``
     - 500 at 32 units in the workload run of every revision in the release 1.2 run at ce60cca (``bench_trellis_steps_per_kcycle``, at least 495 in ``goals``). The figure was 504 at 98db8aa, because ``DEC_CYCLES`` missed the first cycle of each block (row C3). The count is right since d40826b.
   * - R3
     - ``ACS_UNITS`` between 33 and 63 adds cells and no speed, and 64 states no longer divide evenly.
     - medium
     - ``ACS_UNITS`` takes 64 or 32 only. A missed cell count corrects the planned size.
     - Run record *First synthesis and the ACS_UNITS setting*
     - Done at f59effa with 47,351 cells at 64 units and 44,344 at 32, so 32 units and a corrected planned size. The 64-unit synthesis was not rerun. At 32 units the repaired RTL gives 46,243 logic cells in the ``size`` check of the base in the release 1.2 run at ce60cca. It gave 45,885 before the RTL repairs (``make synth`` at d40826b).
   * - R4
     - A clock gate inferred by synthesis stays closed during shift unless its test pin is on ``scan_en``, so its chain drops or repeats bits.
     - high
     - Every inferred gate is ``sg13g2_slgcp_1`` with its test pin on ``scan_en``.
     - Scan shift simulation (``tests/scan/run.sh``) through every chain
     - Passes on the final database of every revision in the release 1.2 run at ce60cca. The 10 chains hold 7,038 registers in the base (7,032 before the RTL repairs), 7,016 in ``eco_a``, 7,027 in ``eco_ab``, ``eco_ab_spare`` and ``eco_abc``, and 7,033 in ``low_power``. ECO A removed the gate of the best-metric search together with the logic it swept.
   * - R5
     - A reset of one domain can pass a false transfer across a toggle handshake. With req = ack = 1, a core reset clears req, and the sample side sees a toggle and delivers zero words.
     - high
     - Replaced by row S2. Crossings use a four-phase handshake, in which only a rising request starts a transfer, so a reset that clears the request ends a transfer and never starts one.
     - Testbench runs ``reset_core``, ``reset_sample``, ``reset_ring`` and ``reset_min``
     - All four pass in every revision of the release 1.2 run at ce60cca, on the RTL and in gate simulation of both netlists.
   * - R6
     - Unit gates driven from the core sequencer reached ``ring_clk`` and ``sample_clk`` logic, so a core reset alone stopped the register ring.
     - medium
     - The sequencer gates only ``core_clk`` units. ``ring_node`` and the sample side are never gated from the core.
     - Run ``reset_core`` with ring packets passing the node, and the ``crossings`` check
     - Both pass in every revision of the release 1.2 run at ce60cca.
   * - R7
     - New flops of a later revision had no room on the frozen clock leaves, because IHP limits fanout to 8 on clocks too.
     - medium
     - The tree builder's leaf buffers drive at most 6 sinks. The port-register balancing of the tree stage and the timing ECO stage (``flow/lib/clock_tree.tcl``) can fill a leaf to 7, so the base has leaves of up to 7 sinks and not 6 as first planned.
     - Clock report (largest leaf fanout and largest clock-net fanout), and a count of the loads of every clock net in the final databases
     - The clock report of the release 1.2 build gives a largest ``core_clk`` leaf of 7 sinks in the base and ``eco_a``. In ``eco_ab``, ``eco_ab_spare`` and ``eco_abc`` it is 8, the kit's limit, because the 11 flops of ECO B joined existing ``core_clk`` leaves, which have no room left. ``sample_clk`` and ``ring_clk`` leaves stay at 5, the largest leaf of ``low_power`` has 6 sinks, and the largest clock-net fanout is 8 in every revision. The count of the loads of every clock net (an OpenROAD session at cb60200 that reads each ``final.odb``) was made on the layouts before the rebuild from the repaired RTL and was not repeated.
   * - R8
     - Comparing the second ECO with the base adds up both ECOs' moved cells against the 1% bound.
     - medium
     - Each revision is frozen against the one before it.
     - ``cells_moved`` in each ECO's sign-off run
     - Pass. In the release 1.2 run at ce60cca ``cells_moved`` is 0 (at most 623) for ``eco_a``, ``eco_ab`` and ``eco_ab_spare`` and 0 (at most 0) for ``eco_abc``, and their stages report 0 cells moved. ``eco_ab`` is frozen against the routed ``eco_a``, and ``frozen`` passes in all four.
   * - R9
     - ``cells = 64000`` in the limits was read as a relaxed size.
     - high as reported
     - No change. The figure bounds the synthesized netlist, not the design's size, which the sizing rule of R3 and the README's count against 32,000 hold.
     - Run record *First synthesis and the ACS_UNITS setting*
     - Done, see R3. The ``size`` check bounds the synthesized netlist at 1.5 times the figure (96,000 cells). In the release 1.2 run at ce60cca it reads 46,243 logic cells for the base, 45,503 for ``eco_a``, 45,697 for ``eco_ab`` and ``eco_ab_spare``, 49,476 for ``eco_abc`` on the spare cell types and 45,632 for ``low_power``.
   * - R10
     - The sample clock's setup uncertainty was 0.4 ps under 3% of the period.
     - low
     - 2.442 ns.
     - ``sdc`` check
     - Passes in every revision of the release 1.2 run at ce60cca on the final databases, with the uncertainty held at all three corners.
   * - R11
     - South-edge ports behind ``table_ram`` and ``core_clk`` on ``deint_ram`` had no path north, because the SRAMs block Metal1 to Metal4.
     - high
     - The south row starts about 160 um from the west corner, and that window holds the ring, event and scan ports. ``core_clk`` and ``core_rst_n`` use the gap between ``gain_ram`` and ``deint_ram``.
     - Floorplan target check of pin sides and windows, and global route with no overflow
     - Both pass on the 2,580 x 1,612 um outline. Pins pass on the final layout of every revision in the release 1.2 run at ce60cca (``flow/check/floorplan_targets.tcl``). The base's global route on this outline had no overflow in ``make gds finish views`` at bb93a44. The global route of 75853a4 was on the 2,560 x 1,600 um outline.
   * - R12
     - The stated outline gave 43% utilization, not 46%.
     - medium
     - One outline with a 25 um core inset and a keep-out of 0.35 by 0.29 of the die, derived in the specification from the measured area. It was 2,560 x 1,600 um after the first synthesis and became 2,580 x 1,612 um when the RTL freeze moved to d40826b (row C1).
     - Floorplan target check of utilization against 46%
     - 46.18% at global placement on 2,580 x 1,612 um, with the check at 46% within 0.2 points (the base in the release 1.2 run at ce60cca). ``low_power``'s own placement gives 45.95%. The figure rose from 46.06% with the RTL repairs (``runs/rtl_repairs.rst``), and it was 46.7% on 2,560 x 1,600 um at the first freeze (*RTL freeze* record).
   * - R13
     - A 0.5 ns early SRAM clock does not close SRAM hold (0.87 to 1.04 ns at slow against a 0.32 ns clock-to-output).
     - medium
     - SRAM clock branches arrive about 1.0 ns early at slow, and hold buffers cover the rest.
     - Hold slack at slow and fast in sign-off, and the clock report of each SRAM branch's offset
     - ``slack`` passes in every revision of the release 1.2 run at ce60cca, with hold at least +0.250 ns at slow (+0.196 ns in ``low_power``) and +0.043 ns at fast. The worst hold at slow from the base to ``eco_abc`` is the ``deint_ram`` input ``A_BM[10]``. In the clock report of the release 1.2 build, SRAM leads at slow are 0.696 to 1.114 ns on the base, 0.695 to 1.107 ns on the ECO revisions and 0.754 to 1.259 ns on ``low_power``. ``deint_ram`` has the least lead, behind its clock gate, and at 0.696 and 0.695 ns it misses the 0.700 ns bound of row C5 (0.72 ns before the rebuild from the repaired RTL). In ``low_power`` it meets the bound.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 15 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - ``table_ram`` powers up with random words. About 38% of random words decode as correct or correctable, so about 98 of 256 entries look like data and most of the rest report double errors. Zero-filled simulation memory hides it.
     - high
     - After every core reset the scorer writes an empty, encoded word to all 256 entries (about 260 cycles) and holds scans and table latches until it is done. ``STATUS.TABLE_READY`` shows it.
     - Run ``ring_regs`` reads an entry that no scan wrote and expects it empty with no error flag, under gate simulation, which fills the memories at random
     - Passes in gate simulation of the synthesized and final netlists from three random starts and from all ones, in every revision of the release 1.2 run at ce60cca.
   * - S2
     - A reset of one domain cleared, asynchronously, flops that the other domain samples. A core reset during a pending ring read could corrupt the ring node's state, and ``tready`` could fall anywhere in the ``sample_clk`` cycle and break its 37 ns budget.
     - high
     - The core's reset state enters the sample and ring domains through a two-stage synchronizer, which closes ``tready`` and clears the FIFO write pointer synchronously, or drops a pending ring request. Handshakes are four-phase, held words have no reset, and a request register is the only flop of a crossing that a reset clears.
     - Runs ``reset_core`` and ``reset_min``, and the ``crossings`` check
     - Both pass in every revision of the release 1.2 run at ce60cca.
   * - S3
     - ``tuser`` could not show which correction a symbol was made with, so a symbol made with an older mixer word was processed as corrected and spoiled the channel estimate.
     - high
     - Each correction carries a 4-bit tag (``fe_tag``) that the front end returns in ``tuser``. Only symbols whose 1,024 samples all carry the latest tag are used.
     - Run ``stale_tag``
     - Passes in every revision of the release 1.2 run at ce60cca, on the RTL and in gate simulation of both netlists.
   * - S4
     - The pilot search scored a plain sum of the power of the three frequency pilots, which a gain reference matches. In mode D at pattern position 1, shifts of 7 and −14 carriers put two pilots on gain references and the third on a frequency pilot, so they tied with the true shift without noise, and in modes B and D other shifts scored 5 against 6. The margin sweep placed the first fine symbol at pattern position 0 in every channel and never drew the tie. With the position drawn at random, mode D reached 90 of 100 channels only at 30 dB and mode B from 21 dB.
     - high
     - Each pilot scores four times its power less the bins a gain-reference spacing either side, so a cell on the comb of gain references scores 4 data-cell powers and a frequency pilot 6 (``spec.rst``, Pilot search). Without noise the true offset leads every other by at least 2 data-cell powers at every pattern position, occupancy and offset. With the pattern position drawn at random, at least 90 of 100 channels acquire from 14, 17, 17 and 21 dB in modes A to D in the base, and from 14, 15, 17 and 21 dB in ``eco_abc``.
     - Reference model self-check, which also checks the score of every offset, pattern position and occupancy without noise (``python3 model/drm_model.py --check``), the margin sweeps (``python3 model/pilot_margin.py``, also with ``--revision eco_ab`` and ``--revision eco_abc``), and the ``pilot_tie`` scan in the ``mode_d`` run, which fails on the plain sum
     - Fixed. The ``mode_d`` run with its ``pilot_tie`` scan passes in every revision of the release 1.2 run at ce60cca, on the RTL and in gate simulation of both netlists. The model's self-check, the margin sweeps and the failure on the plain sum are not part of that run (``runs/rtl_repairs.rst``).
   * - S5
     - A sample reset that arrives in the cycle after ``fe_valid`` rises cut the strobe short, while the acknowledge had already gone back, so the correction was lost and the next one came with the following tag.
     - medium
     - The sample side acknowledges only after the strobe has been out for a whole cycle, so a cut strobe leaves the request pending and the correction is delivered again after release.
     - Testbench run ``reset_min`` and the corrections unit bench
     - ``reset_min`` passes in every revision of the release 1.2 run at ce60cca. The corrections unit bench passed at 98db8aa and was not rerun, and ``rtl/corrections.sv`` has not changed since 2186b79.

Closure review
--------------

The signed-off base at 2,560 x 1,600 um was reviewed against the specification and the locked limits before the ECOs. The rows were first closed on the rebuilt base (run record *Base closure at 2,580 x 1,612 um*, commit 1d08cb7), and the last column now gives the release 1.2 run.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 15 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The outline held the frozen netlist at 46.7% over the core less the keep-out, against 46%, and the floorplan check accepted anything from 42 to 50%.
     - medium
     - The die is 2,580 x 1,612 um (46.18% at global placement), and the check holds 46% within 0.2 points. It fails on the old outline at 46.69%.
     - ``flow/check/floorplan_targets.tcl`` and the ``goals`` check on ``die_area_um2``
     - Pass. In the release 1.2 run at ce60cca the check gives 46.18% at global placement for the base (46.06% before the RTL repairs) and 45.95% for ``low_power``, the final layouts of all six revisions pass its outline, keep-out and pin items, and ``goals`` passes on ``die_area_um2`` in each. The failure on the old outline is shown in the *RTL freeze* record (commit bb93a44) and was not rerun.
   * - C2
     - The flow timed with the kit's cell Liberty (0.1.4) and sign-off with the platform's (0.1.3), and slack at slow differed by about 0.1 ns between them.
     - medium
     - Every stage and view reads the platform's copy, the one that sign-off reads.
     - Flow report against sign-off on each revision
     - In the release 1.2 run at ce60cca sign-off gives setup at slow of +0.328 ns for the base, +0.330 ns for ``eco_a`` and +0.328 ns for ``eco_ab``, and their last flow stages give +0.335, +0.335 and +0.333 ns. In all three the worst path now runs from the ``m_axis_event_tready`` input into the event output register (``runs/rtl_repairs.rst``), and the base's Viterbi path, which gave +0.877 ns in both before the RTL repairs, is no longer the worst. ``low_power`` has +0.713 ns in both.
   * - C3
     - ``DEC_CYCLES`` missed the first cycle of each block, so the workload run reported 504 steps per 1,000 cycles, above the bound of 500 for 32 ACS units.
     - medium
     - The count starts with the first forward step's first cycle (RTL freeze moved to d40826b). The event monitor checks every ``BLOCK_DONE`` for 64 / ``ACS_UNITS`` cycles a step.
     - Event monitor in every bench run, which fails on the old RTL
     - 500 in the workload run of every revision in the release 1.2 run at ce60cca, with the monitor passing in all 12 runs of each. The monitor's failure on the RTL of 98db8aa is shown in the *RTL freeze* record (commit bb93a44) and was not rerun.
   * - C4
     - ``core_clk`` port registers passed the 0.5 ns bar by 37 ps, and the timing ECO stage counted 19 port registers where sign-off counts 54.
     - high
     - The tree stage finds port registers as sign-off does (timing paths to and from the ports under functional case analysis) and brings them within 0.15 ns of the mean of all registers. Leaves, a buffer up, or a short buffer chain do it.
     - ``clocks`` check, ``flow/drm_scanner/clock_report.tcl``
     - 0.157 ns at slow for the base in the release 1.2 run at ce60cca, 0.157 to 0.159 ns for the ECO revisions and 0.112 ns for ``low_power``, with none of the 58 port registers over. The flow's clock report of the release 1.2 build gives 0.169 to 0.171 ns for the base and the ECO revisions and 0.126 ns for ``low_power``, against its 0.4 ns target. The base had 0.292 ns before the rebuild from the repaired RTL.
   * - C5
     - ``core_clk`` had 4.2 ns of insertion with 24-buffer balance chains, and the tree had no stated targets. ``deint_ram``'s clock led its launch registers by 0.75 ns against 1.0 ns.
     - medium
     - The specification states insertion, skew, port-register and SRAM-lead targets with their derivation. Clock gates move to the middle of their registers before the tree is built, which cut insertion at the tree stage from 4.48 to 4.23 ns. The chains come from the ``viterbi`` gate's 788-register branch, which sets the latency that every other branch is balanced to. Buffers every 200 um in place of 100 cut insertion by a further 0.33 ns but raised clock slew at slow to 0.27 ns and skew to 1.06 ns, so 100 um stays. The SRAM lead has a derived lower bound of 0.70 ns, which ``deint_ram`` misses at 0.695 to 0.696 ns. Its aim of 1.0 ns is not reached, because its earliest tap lies behind the demapper's gate.
     - ``clock_report.tcl`` on every stage, each mode and corner
     - In the clock report of the release 1.2 build the base and the ECO revisions meet every target in both modes at both corners except the ``deint_ram`` lead at slow. It is 0.696 ns on the base and 0.695 ns on the ECO revisions against the 0.700 ns bound, and it was 0.72 ns before the rebuild from the repaired RTL. Insertion and skew at slow are 4.136 and 0.923 ns on the base and 4.136 and 0.926 ns on ``eco_ab``. ``low_power`` meets its insertion (3.659 ns) and SRAM leads (0.754 ns at least), and its ``core_clk`` skew of 1.092 ns misses the 1.0 ns target. The chain of 24 delay buffers (``delaybuf_199_core_clk`` to ``delaybuf_222_core_clk``) was counted in the final databases before the rebuild, in an OpenROAD session at cb60200 that follows each delay buffer back through its input net, and was not counted again.
   * - C6
     - The TopMetal1 straps used the reference flow's pitch and offset, and the specification read as if Metal5 carried block-wide straps.
     - low
     - Width and pitch are derived from a 50 mA design current, the 3% budget and the technology LEF's current limits (2.2 um at 113.4 um). The specification says that Metal5 straps lie over the SRAMs only, and why.
     - ``ir`` and ``grid`` checks, ``flow/check/current_density.py``, which fails on a scaled or truncated file
     - ``ir`` and ``grid`` pass in every revision of the release 1.2 run at ce60cca, with 0.13% drop (0.08% in ``low_power``). The current density passes on each revision with that run's currents, worst segment 0.27 of its limit (0.11 in ``low_power``). Before the rebuild from the repaired RTL the drop was 0.11% and the worst segment 0.25 of its limit (release 1.1.1 run at 6f201a2).
   * - C7
     - Sign-off leaves out the kit's extra DRC rules on this block, and the density rules were never run. The block has no metal fill.
     - medium
     - Both decks run once on the final base GDS with their own output folders. The integration notes state which layers and windows the SoC's fill must bring to density.
     - Run record *DRC decks beyond the sign-off run*
     - The extra rules pass with no marker, and density fails on the block alone and is stated for the SoC. Both ran at 63439af (``build/decks2/extra`` and ``build/decks2/density``) on the rebuilt base's GDS as the flow first wrote it, which lacks the SRAM output buffer of row C8, again on the final GDS of ``eco_ab`` (``build/decks3``), and on the final GDS of ``eco_abc`` from a checkout of 6cd883f (``build/decks4``), with the same outcome. Neither deck has been run on the GDS of release 1.2, whose ``drc`` check runs the main rules only.
   * - C8
     - The sign-off run's drop analysis fed the grid at points of the old straps after the re-floorplan, and an SRAM output read 65.3 fF against its 64 fF limit with sign-off's extraction.
     - high
     - The feed points are written again from the power grid, and the timing ECO stage buffers any output over its capacitance limit in its own extraction.
     - ``ir`` and ``electrical`` checks
     - Both pass in every revision of the release 1.2 run at ce60cca. The largest SRAM output load at slow is ``deint_ram`` ``A_DOUT[5]`` at 58.94 fF from the base to ``eco_abc`` and ``table_ram`` ``A_DOUT[7]`` at 56.5 fF in ``low_power``, against 64 fF.

ECO review
----------

The two late changes were reviewed against the specification before their patches were written, and the layout stage against the frozen base.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 15 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The plan gave 424 as the metric spread with the start advantage. The spread itself peaks at 396 after the fifth step, and 424 is the largest difference between the two sums that an ACS unit compares.
     - low
     - The specification derives both figures, and the limit of 484 for the spread that keeps the compared sums under 512 apart.
     - Assertion in ``rtl/viterbi_trellis.sv`` of ``eco_a`` at every step of every run, which fails with an advantage of 512
     - Pass. The assertion did not fire in any bench run of ``eco_a`` and the revisions after it in the release 1.2 run at ce60cca. Its failure with an advantage of 512 (``build/ecoA/so_bench_spread_fault``) and the largest spread of 277 in the model's cases (``build/ecoA/check_eco_a.txt``) were shown while the patch was written, before 63439af, and were not rerun.
   * - E2
     - The spread assertion, read by synthesis, became about 9,000 gates and a cell that no Liberty holds, which stopped ``equiv``.
     - high
     - The assertion is left out of synthesis (``ifndef SYNTHESIS``), which ``read_slang`` defines.
     - ``make synth`` of ``eco_a`` and ``eco_ab``, and ``equiv``
     - Pass. Synthesis gives 45,503 logic cells for ``eco_a`` and 45,697 for ``eco_ab`` in the release 1.2 build (45,150 and 45,160 before the rebuild from the repaired RTL), and ``equiv`` passes in both in the release 1.2 run at ce60cca.
   * - E3
     - Comparing the two syntheses cone by cone marked half the registers as changed, because ABC remaps the whole block for a one-value change.
     - high
     - The ECO stage compares nets by simulation on seeded random patterns and copies only the logic whose values differ. ``equiv`` proves the result.
     - ``equiv`` and ``frozen`` on both revisions
     - Both pass for ``eco_a`` and ``eco_ab`` in the release 1.2 run at ce60cca.
   * - E4
     - A tail that ends in a state other than 0 decodes differently once traceback starts from state 0.
     - low
     - The specification states it, and ``weak_cells`` has its own expected result for ``eco_a``.
     - Run ``low_snr`` on ``eco_a``
     - Passes in ``eco_a`` and every revision after it in the release 1.2 run at ce60cca, where ``low_snr`` decodes ``weak_cells`` against its ``eco_a`` result.

Low-power review
----------------

The plan of revision ``low_power`` (``doc/low_power.rst``) was reviewed against the specification before the revision was built. The cases were worked with the platform's Liberty at slow and fast and with OpenSTA on small netlists of the tree structures in question.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 15 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - Moving a balance chain behind its clock gate makes the gate's clock pin arrive earlier by the chain's delay, and the gate's enable loses that time. A 20-cell ``buf_2`` chain (2.14 ns at slow) took an enable check from +0.74 to −1.20 ns on a test netlist.
     - high
     - Chains stay in front of their gates. Only their cells are shrunk, which keeps the gate's clock arrival within a few picoseconds.
     - Setup of every clock-gating check at the tree stage and in sign-off's ``timing``
     - Chains stay in front of their gates in ``flow/low_power/cts.tcl``. OpenSTA times each gate's enable as a setup check, and the worst on ``core_clk`` had +1.86 ns at slow on the final layout of ``low_power``'s first build with its SPEF. Sign-off's ``slack`` passes in the release 1.2 run at ce60cca, with setup +0.713 ns at slow and hold +0.051 ns at fast.
   * - L2
     - The RTL rule allowed any enable that is true whenever the next value differs, such as the OR of ``d ^ q``. That enable arrives about 0.7 ns after the data and is checked at the gate's earlier clock, so it misses by 0.12 ns even with the chain in front of the gate.
     - medium
     - Each new enable comes from control signals that exist before the data (a state, a start or a read strobe), never from the register's own next value.
     - Review of ``eco/low_power.patch`` and the clock-gating checks
     - Every enable of ``eco/low_power.patch`` is a state, a start, a count step, a write strobe or the last cycle's SRAM select. The new gates' enable checks pass with the rest (row L1).
   * - L3
     - With chains behind gates, the point of a tree that gives an SRAM its 1.0 ns lead can lie behind a gate. An SRAM clocked behind a unit gate would finish an access only when the gate opens again.
     - high
     - Chains stay in front of their gates (row L1), and each SRAM is hung only on buffers of its own net's tree, which no gate separates from it.
     - The list of gates on each SRAM clock path in ``eco_abc`` and ``low_power``
     - Pass. Each SRAM clock pin of ``low_power``'s tree-stage and final databases sits behind the same gates as in ``eco_abc`` (``runs/low_power.rst``).
   * - L4
     - The load-enable row counted only the leaves and gate of a new bank gate. With its root buffer, a closed gate's clock pin and any balance cells, an 8-flop bank breaks even at an open share of 0.4 to 0.6, not 0.78.
     - medium
     - Each new gate is costed with its whole tree in the tree-stage estimate, and banks that are open in most cycles get no enable.
     - Tree-stage estimate, tree behind each gate
     - The ten new bank gates measured open shares of 0.14 and 0.15 (``ring_rdata``) and below 0.06 for the rest in sign-off's workload run, and the register clock pins fell from 3.70 to 2.78 mW (``runs/low_power.rst``).
   * - L5
     - A gate that did not exist in ``eco_abc`` has no open share in ``eco_abc``'s workload run, and its registers were clocked in every cycle there.
     - medium
     - The estimate gives such a gate its parent's share, an upper bound, and says which gates took it. Sign-off's power check on the workload run of ``low_power`` is the measurement.
     - ``flow/low_power/tree_power.tcl`` report, sign-off ``power``
     - The tree-stage report named the new gates that took their parent's share. Sign-off measures 11.64 mW in the release 1.2 run at ce60cca, against the limit of 16.4 mW.
   * - L6
     - A leaf sized to its present load leaves no room for a flop that a metal-only change joins to it. A ``buf_2`` leaf at 47 fF moves its registers by 0.06 to 0.10 ns when a flop 300 um away is added.
     - medium
     - Each leaf is sized for its load plus one flop 300 um away (46 fF).
     - Leaf sizes at the tree stage
     - Leaves sized with a 46 fF reserve: 1,105 ``buf_2``, 654 ``buf_4`` and 1 ``buf_8`` leaves in ``low_power``'s tree stage of the release 1.2 build.
   * - L7
     - A register without reset that ``eco_abc`` loads in every cycle holds a known value from the first cycle, but stays unknown with an enable that is low after reset. An assertion written with ``!=`` passes on unknown values.
     - medium
     - Enables are added only where the register's value is equal in every cycle from reset in both revisions, which the comparison checks with case equality on four-state values.
     - Register comparison of ``eco_abc`` and ``low_power``, four-state run
     - Pass. In the release 1.2 run at ce60cca ``eco/low_power/prove.sh`` proves every register and output of the twelve changed modules equal to ``eco_abc``'s from equal arbitrary states by k-induction, ``eco/low_power/trace.sh`` finds 52 traced signals equal at every ``core_clk`` edge of the ``workload`` and ``low_snr`` runs, and the four-state run passes. The proof and the traces fail on ``eco/low_power/planted_wrong_enable.patch``.
   * - L8
     - The budget took ``buf_4`` leaves, while the rule picks ``buf_2``. ``buf_2`` leaf delay spreads from 0.175 to 0.268 ns over 20 to 60 fF, against 0.012 ns for ``buf_16``, and the balance step aligns only branch means.
     - low
     - The budget and the skew figures are measured on the built tree.
     - ``clock_report.tcl`` skew at the tree stage
     - Skew at slow 1.092 ns by ``clock_report.tcl`` on the final layout of the release 1.2 build, which misses the 1.0 ns target (1.057 ns by sign-off's ``clock_skew_ns`` in the release 1.2 run at ce60cca, which has no limit). The first build gave 0.994 ns. The balance step stopped after six rounds with 5 branches still changing.
   * - L9
     - The balance step could not change the ungated registers' branch, which has no gate. A 24-cell ``buf_2`` chain is about 0.26 ns slower at slow than the ``buf_16`` chain that it replaces.
     - low
     - The balance step adds or takes off cells in front of the top buffer of the ungated tree as well.
     - Balance step log at the tree stage
     - The balance step took 4 cells off the ungated branch in ``low_power``'s tree stage of the release 1.2 build.
   * - L10
     - The delay figures per cell were slow-corner figures given as typical, the saving of the chain row applied the cell ratio to the nets' switching too (2.8 mW, not 2.9), and 16.4 mW is 19.9% below 20.477 mW.
     - low
     - The plan gives the corrected figures, and 16.4 mW is the limit.
     - ``doc/low_power.rst``
     - Done in ``doc/low_power.rst``.
   * - L11
     - The estimate was calibrated on ``eco_abc``, whose leaves are mostly ``buf_16``. In a ``buf_2`` leaf the wire carries 42% of the energy instead of 16%, so an error in the placement wire capacitance weighs more.
     - low
     - The estimate is calibrated again on the first routed sign-off of ``low_power``.
     - Sign-off ``power`` of ``low_power`` against the tree-stage estimate
     - On ``low_power``'s final database with its own workload activity the estimate reads 3.5% high on the clock-network cells (3.964 against 3.829 mW) and 2.1% high in total, against 1.2% and 1.1% on ``eco_abc`` (``runs/low_power.rst``). At the tree stage, with ``eco_abc``'s activity and the new gates at their parent's share, it gave 7.98 mW for the clock network with the register clock pins, where sign-off measured 6.61 mW.
