Design review
=============

The plan was reviewed before design work by reading the requirements, the plan and the specification's limits against the kit's LEF and Liberty files, and later a second time against the specification. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. The last column says whether that test or run exists and what it showed.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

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
     - passes, commit 98db8aa
   * - R2
     - The throughput could not be measured at the ports. The nearest visible span, FAC cells in to event out, includes traceback and the best-state search.
     - high
     - The decoder latches the steps and forward cycles of each block in ``DEC_STEPS`` and ``DEC_CYCLES``, which the ring reads and ``BLOCK_DONE`` carries.
     - Workload run, ``FIGURE trellis_steps_per_kcycle``
     - 504 at 32 units, commit 98db8aa
   * - R3
     - ``ACS_UNITS`` between 33 and 63 adds cells and no speed, and 64 states no longer divide evenly.
     - medium
     - ``ACS_UNITS`` takes 64 or 32 only. A missed cell count corrects the planned size.
     - First synthesis record (``runs/first_synthesis.rst``)
     - done: 47,351 cells at 64 units and 44,344 at 32, so 32 units and a corrected planned size
   * - R4
     - A clock gate inferred by synthesis stays closed during shift unless its test pin is on ``scan_en``, so its chain drops or repeats bits.
     - high
     - Every inferred gate is ``sg13g2_slgcp_1`` with its test pin on ``scan_en``.
     - Scan shift simulation (``tests/scan/run.sh``) through every chain
     - passes on the signed-off base, 147 inferred gates (``runs/eco_timing.rst``)
   * - R5
     - A reset of one domain can pass a false transfer across a toggle handshake. With req = ack = 1, a core reset clears req, and the sample side sees a toggle and delivers zero words.
     - high
     - Replaced by row S2. Crossings use a four-phase handshake, in which only a rising request starts a transfer, so a reset that clears the request ends a transfer and never starts one.
     - Testbench runs ``reset_core``, ``reset_sample``, ``reset_ring`` and ``reset_min``
     - pass, commit 98db8aa
   * - R6
     - Unit gates driven from the core sequencer reached ``ring_clk`` and ``sample_clk`` logic, so a core reset alone stopped the register ring.
     - medium
     - The sequencer gates only ``core_clk`` units. ``ring_node`` and the sample side are never gated from the core.
     - Run ``reset_core`` with ring packets passing the node, and the ``crossings`` check
     - both pass on the routed base, flow of commit 75853a4
   * - R7
     - New flops of a later revision had no room on the frozen clock leaves, because IHP limits fanout to 8 on clocks too.
     - medium
     - Leaf buffers drive at most 6 sinks in the base.
     - Clock report (largest leaf fanout)
     - 6 on every tree of the signed-off base
   * - R8
     - Comparing the second ECO with the base adds up both ECOs' moved cells against the 1% bound.
     - medium
     - Each revision is frozen against the one before it.
     - ``cells_moved`` in each ECO's sign-off run
     - open
   * - R9
     - ``cells = 64000`` in the limits was read as a relaxed size.
     - high as reported
     - No change. The figure bounds the synthesized netlist, not the design's size, which the sizing rule of R3 and the README's count against 32,000 hold.
     - First synthesis record
     - done, see R3
   * - R10
     - The sample clock's setup uncertainty was 0.4 ps under 3% of the period.
     - low
     - 2.442 ns.
     - ``sdc`` check
     - passes in ``signoff run --early`` on the placed database
   * - R11
     - South-edge ports behind ``table_ram`` and ``core_clk`` on ``deint_ram`` had no path north, because the SRAMs block Metal1 to Metal4.
     - high
     - The south row starts about 160 um from the west corner, and that window holds the ring, event and scan ports. ``core_clk`` and ``core_rst_n`` use the gap between ``gain_ram`` and ``deint_ram``.
     - Floorplan target check of pin sides and windows, and global route with no overflow
     - both pass, global route of commit 75853a4
   * - R12
     - The stated outline gave 43% utilization, not 46%.
     - medium
     - One outline with a 25 um core inset and a keep-out of 0.35 by 0.29 of the die, derived in the specification from the measured area (2,560 x 1,600 um at the first synthesis).
     - Floorplan target check of utilization against 46%
     - 46.7% at global placement on 2,560 x 1,600 um at RTL freeze (``runs/rtl_freeze.rst``)
   * - R13
     - A 0.5 ns early SRAM clock does not close SRAM hold (0.87 to 1.04 ns at slow against a 0.32 ns clock-to-output).
     - medium
     - SRAM clock branches arrive about 1.0 ns early at slow, and hold buffers cover the rest.
     - Hold slack at slow and fast in sign-off, and the clock report of each SRAM branch's offset
     - ``slack`` passes on the signed-off base; leads of 0.91 to 1.14 ns at slow, ``deint_ram`` 0.75 ns behind its clock gate

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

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
     - passes on the synthesized netlist from three random starts and from all ones, commit 75853a4
   * - S2
     - A reset of one domain cleared, asynchronously, flops that the other domain samples. A core reset during a pending ring read could corrupt the ring node's state, and ``tready`` could fall anywhere in the ``sample_clk`` cycle and break its 37 ns budget.
     - high
     - The core's reset state enters the sample and ring domains through a two-stage synchronizer, which closes ``tready`` and clears the FIFO write pointer synchronously, or drops a pending ring request. Handshakes are four-phase, held words have no reset, and a request register is the only flop of a crossing that a reset clears.
     - Runs ``reset_core`` and ``reset_min``, and the ``crossings`` check
     - both pass on the routed base
   * - S3
     - ``tuser`` could not show which correction a symbol was made with, so a symbol made with an older mixer word was processed as corrected and spoiled the channel estimate.
     - high
     - Each correction carries a 4-bit tag (``fe_tag``) that the front end returns in ``tuser``. Only symbols whose 1,024 samples all carry the latest tag are used.
     - Run ``stale_tag``
     - passes, commit 98db8aa
   * - S4
     - The pilot search sees one symbol. In modes B and D two frequency pilots are a whole number of gain-reference spacings apart, so a wrong shift that puts two pilots on gain references scores 5 against 6 for the true one. The reference model picks the wrong shift in 2 of 8 flat channels at 20 dB in mode B. Over 100 random flat channels per step, at least 90 acquire from 15, 21, 17 and 21 dB in modes A to D.
     - medium
     - Not fixed in this revision. Averaging the pilot power over one pilot pattern, with ``gain_ram`` as the store, removes the ambiguity. Until then the specification states the margin and the test cases use 25 dB and mild echoes.
     - Reference model self-check (``python3 model/drm_model.py --check``) and the margin sweep (``python3 model/pilot_margin.py``)
     - open
   * - S5
     - A sample reset that arrives in the cycle after ``fe_valid`` rises cut the strobe short, while the acknowledge had already gone back, so the correction was lost and the next one came with the following tag.
     - medium
     - The sample side acknowledges only after the strobe has been out for a whole cycle, so a cut strobe leaves the request pending and the correction is delivered again after release.
     - Testbench run ``reset_min`` and the corrections unit bench
     - pass, commit 98db8aa

Closure review
--------------

The signed-off base at 2,560 x 1,600 um was reviewed against the specification and the locked limits before the ECOs. The figures of the last column come from ``runs/base_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The outline held the frozen netlist at 46.7% over the core less the keep-out, against 46%, and the floorplan check accepted anything from 42 to 50%.
     - medium
     - The die is 2,580 x 1,612 um (46.06% at global placement), and the check holds 46% within 0.2 points. It fails on the old outline at 46.69%.
     - ``flow/check/floorplan_targets.tcl`` and the ``goals`` check on ``die_area_um2``
     - pass on the rebuilt base
   * - C2
     - The flow timed with the kit's cell Liberty (0.1.4) and sign-off with the platform's (0.1.3), and slack at slow differed by about 0.1 ns between them.
     - medium
     - Every stage and view reads the platform's copy, the one that sign-off reads.
     - Flow report against sign-off on the rebuilt base
     - setup +0.876 ns in both
   * - C3
     - ``DEC_CYCLES`` missed the first cycle of each block, so the workload run reported 504 steps per 1,000 cycles, above the bound of 500 for 32 ACS units.
     - medium
     - The count starts with the first forward step's first cycle (RTL freeze moved to d40826b). The event monitor checks every ``BLOCK_DONE`` for 64 / ``ACS_UNITS`` cycles a step.
     - Event monitor in every bench run; it fails on the old RTL
     - 500, pass
   * - C4
     - ``core_clk`` port registers passed the 0.5 ns bar by 37 ps, and the timing ECO stage counted 19 port registers where sign-off counts 54.
     - high
     - The tree stage finds port registers as sign-off does (timing paths to and from the ports under functional case analysis) and brings them within 0.15 ns of the mean of all registers. Leaves, a buffer up, or a short buffer chain do it.
     - ``clocks`` check, ``flow/drm_scanner/clock_report.tcl``
     - 0.291 ns at slow
   * - C5
     - ``core_clk`` had 4.2 ns of insertion with 24-buffer balance chains, and the tree had no stated targets. ``deint_ram``'s clock led its launch registers by 0.75 ns against 1.0 ns.
     - medium
     - The specification states insertion, skew, port-register and SRAM-lead targets with their derivation. Clock gates move to the middle of their registers before the tree is built, which cut insertion at the tree stage from 4.48 to 4.23 ns. The chains come from the ``viterbi`` gate's 788-register branch, which sets the latency that every other branch is balanced to. Buffers every 200 um in place of 100 cut insertion by a further 0.33 ns but raised clock slew at slow to 0.27 ns and skew to 1.06 ns, so 100 um stays. The SRAM lead has a derived lower bound of 0.70 ns, which ``deint_ram`` meets at 0.72 ns. Its aim of 1.0 ns is not reached, because its earliest tap lies behind the demapper's gate.
     - ``clock_report.tcl`` on every stage, each mode and corner
     - targets met; the 24-buffer chain remains (see ``runs/base_closure.rst``)
   * - C6
     - The TopMetal1 straps used the reference flow's pitch and offset, and the specification read as if Metal5 carried block-wide straps.
     - low
     - Width and pitch are derived from a 50 mA design current, the 3% budget and the technology LEF's current limits (2.2 um at 113.4 um). The specification says that Metal5 straps lie over the SRAMs only, and why.
     - ``ir`` and ``grid`` checks, ``flow/check/current_density.py``, which fails on a scaled or truncated file
     - pass
   * - C7
     - Sign-off leaves out the kit's extra DRC rules on this block, and the density rules were never run. The block has no metal fill.
     - medium
     - Both decks run once on the final base GDS with their own output folders. The integration notes state which layers and windows the SoC's fill must bring to density.
     - ``runs/decks.rst``
     - extra rules pass with no marker; density fails on the block alone and is stated for the SoC
   * - C8
     - The sign-off run's drop analysis fed the grid at points of the old straps after the re-floorplan, and an SRAM output read 65.3 fF against its 64 fF limit with sign-off's extraction.
     - high
     - The feed points are written again from the power grid, and the timing ECO stage buffers any output over its capacitance limit in its own extraction.
     - ``ir`` and ``electrical`` checks
     - pass on the rebuilt base

ECO review
----------

The two late changes were reviewed against the specification before their patches were written, and the layout stage against the frozen base.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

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
     - Assertion in ``rtl/viterbi_trellis.sv`` of ``eco_a`` at every step of every run; it fails with an advantage of 512
     - pass, largest spread in the model's cases 277
   * - E2
     - The spread assertion, read by synthesis, became about 9,000 gates and a cell that no Liberty holds, which stopped ``equiv``.
     - high
     - The assertion is left out of synthesis (``ifndef SYNTHESIS``), which ``read_slang`` defines.
     - ``make synth`` of ``eco_a`` (45,150 logic cells) and ``equiv``
     - pass
   * - E3
     - Comparing the two syntheses cone by cone marked half the registers as changed, because ABC remaps the whole block for a one-value change.
     - high
     - The ECO stage compares nets by simulation on seeded random patterns and copies only the logic whose values differ. ``equiv`` proves the result.
     - ``equiv`` and ``frozen`` on both revisions
     - pass
   * - E4
     - A tail that ends in a state other than 0 decodes differently once traceback starts from state 0.
     - low
     - The specification states it, and ``weak_cells`` has its own expected result for ``eco_a``.
     - Run ``low_snr`` on ``eco_a``
     - pass

