Releases
========

This record keeps what each release closed, with the commit of each figure. The README gives the figures of the latest release.

Revisions
---------

Six revisions are delivered. ``base`` is the frozen RTL, built by ``make`` from synthesis to GDS. ``eco_a`` is ECO A on the routed base (state 0 starts each FAC and SDC block ahead, traceback from state 0), and ``eco_ab`` is ECO B on the routed ``eco_a`` (sticky double-error flag and saturating corrected-error count on the ring). Each ECO is a scripted stage on the routed database of the revision before, with its RTL and test change as a patch under ``eco/`` (``runs/eco_a.rst``, ``runs/eco_ab.rst``). These three came with release 1.0.1. ``doc/integration.rst`` says what differs.

Two revisions for a metal-only change after tapeout follow release 1.0.1. ``eco_ab_spare`` is ``eco_ab`` with islands of tied-off spare cells in its base layers, placed by a scripted stage that moves no cell (``runs/eco_ab_spare.rst``, ``doc/spec.rst``, Spare cells). ``eco_abc`` adds ECO C, which reports the symbol start early in modes B to D (``doc/spec.rst``, ECO C), in metal only on those spares, with no cell added, removed or moved, and base layers that sign-off finds unchanged from ``eco_ab_spare`` (``runs/eco_abc.rst``). Take ``eco_abc`` for the SoC; ``eco_ab_spare`` has the same base layers without ECO C (``doc/integration.rst``).

``low_power`` has the function, pins and outline of ``eco_abc``, built again from synthesis with a clock tree of small cells and a short RTL change, so that the SoC can take it in place of ``eco_abc`` (``doc/low_power.rst``, ``runs/low_power.rst``). It is delivered from release 1.2 on.

Release 1.3
-----------

Release 1.3 puts an antenna diode beside every SRAM input and every gate that an SRAM output drives (``flow/lib/macro_diodes.tcl``) and adds the strict antenna check to each revision's own checks (``runs/decks.rst``, Strict antenna deck). The RTL, constraints and floorplan are those of release 1.2. ``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout at f4e97e6 from 06:28, with synthesis to the tree stage of ``base`` and ``low_power`` copied in from a build of the same inputs from an empty folder. ``base``, ``eco_a``, ``eco_ab`` and ``low_power`` gave SIGNOFF PASS. ``eco_ab_spare`` and ``eco_abc`` failed only ``parasitics``, because OpenRCX left the tie net ``spare_r2c02_tie_net_0`` in two parts although LVS passed. From c939752 the spare-cell and metal-only stages route such a net again, and ``make signoff REVISION=eco_ab_spare`` and ``REVISION=eco_abc`` with ``--release`` then passed with 32 checks. ``low_power``'s spare stage ran again at c939752 and wrote the same DEF byte for byte.

Every revision passed with record 17 of 17, every own check passed, and the strict antenna deck found no marker on any GDS. Setup at slow and hold: ``base`` +0.267/+0.051 ns, ``eco_a`` +0.270/+0.051, ``eco_ab`` +0.260/+0.051, ``eco_ab_spare`` +0.259/+0.053, ``eco_abc`` +0.257/+0.045 and ``low_power`` +0.805/+0.063 ns. Power on the workload run: 20.63, 20.63, 20.70, 20.71, 20.72 and 11.65 mW. The kit's extra DRC rules have not run on the release 1.3 GDS.

Since the route stage ran again, the stages after it ran on a new layout, and their logs in this build give new counts. The ``eco_a`` stage added 21 cells and removed 934, and the ``eco_ab`` stage added 100 (11 registers) and removed 38. The spare-cell stage placed 90 islands with 1,620 spares and 450 tie cells, 2,070 cells in all, where release 1.2 had 88 islands. ECO C took 41 spare gates and 1 spare buffer from 10 islands. ``doc/spec.rst`` (Spare cells), ``doc/integration.rst`` (Revisions) and the README give these layouts' figures, and ``runs/runs.csv`` has a row for each revision of this build.

Release 1.2
-----------

Release 1.2 was signed off at ce60cca, and the commits after it add its records only. It delivers the three RTL repairs of ``runs/rtl_repairs.rst`` in all six revisions, ``low_power`` among them for the first time. Its figures come from one build of all six in a clean checkout with an empty build folder, where ``make signoff SIGNOFF_FLAGS=--release`` began at 8a1a67f at 16:18 and had built every revision by 18:21. That run showed two faults of the sign-off loop, and both were mended while it ran:

- The build was not byte for byte the ``--record`` build of ``runs/rtl_repairs.rst``. From the base's tree stage on, the hold buffers were numbered in another order (``hold19611`` and ``hold19612`` changed places, and mirroring ended 0.9 um of HPWL apart), and the base's timing ECO stage added 18 cells in place of 22. The ECO stages of ``eco_a`` and ``eco_ab`` remove some of those buffers, so the committed except list of ``eco_ab`` named ``eco_hold_119698``, which this build does not have, and its ``frozen`` check would have failed. From bf8a1fc, which the checkout took while ``eco_a`` was being built, ``make signoff-checks`` fills both configurations with their own stage's list (``flow/lib/frozen_except.py``). ``low_power``'s DEF is the earlier build's byte for byte and its GDS equal by ``strmcmp``.

  The tree stage ran twice more on the same placed database in a scratch checkout at 8 threads, with its database written just before ``optimize_mirroring``. Both written databases were equal byte for byte, but the stage's results were not: one equalled the ``--record`` build's tree database and the other the release build's, and their logs differ only in the HPWL after mirroring (2,434,732.4 against 2,434,731.5 um). ``optimize_mirroring`` alone, in a session that read the written database, gave the release build's result in six runs out of six, three at 1 thread and three at 8. The order of the objects that the stage creates in memory therefore decides the mirroring, and a stage that mirrors in a session of its own should repeat exactly. That change needs a new build of every revision and has not been made.
- ``low_power`` was built ahead of ``eco_abc``, and its sign-off stopped on the ``frozen`` check, whose start is ``eco_abc``'s final layout (31 checks passed, ``frozen`` failed). From 9d45438 its sign-off waits for ``eco_abc``.

In that run ``base`` and ``eco_a`` gave SIGNOFF PASS with the release bars. Once ``eco_abc`` was built the run was stopped, the checkout moved to ce60cca, which adds the bench's ABORT sweeps (cf73070) and the regenerated ECO patches, and ``make signoff SIGNOFF_FLAGS=--release`` ran again. It built nothing: every stage reported nothing to be done, and the patched sources were copied again with the new bench and unchanged RTL. It signed off all six side by side, four at a time on three cores each, in 1 h 10 min (4,175 s). Every revision gave SIGNOFF PASS with the release bars and record 17 of 17, and every own check passed. The command printed a memory peak of 41.0 GB at 18:31, when two DRC deck runs of about 8 GB ran beside it. From 18:33 to 19:04 nothing else ran, and ``build/signoff/memory.log`` peaks at 35.4 GB there, with four sign-offs running.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``base``
     - ``eco_ab``
     - ``eco_abc``
     - ``low_power``
   * - Sign-off
     - SIGNOFF PASS
     - ``--release`` PASS, 31 checks, record 17 of 17
     - ``--release`` PASS, 32 checks, record 17 of 17
     - ``--release`` PASS, 32 checks, record 17 of 17
     - ``--release`` PASS, 32 checks, record 17 of 17
   * - Setup at slow, hold at fast
     - no negative slack
     - +0.328 ns, +0.045 ns
     - +0.328 ns, +0.047 ns
     - +0.328 ns, +0.046 ns
     - +0.713 ns, +0.051 ns
   * - Power on the workload run
     - 16.4 mW for ``low_power``
     - 20.62 mW
     - 20.69 mW
     - 20.71 mW
     - 11.64 mW (about 13.49 mW with SRAM reads counted, estimate)
   * - Port registers of ``core_clk`` from the mean arrival, at slow
     - 0.5 ns, with 0.1 ns to spare
     - 0.157 ns
     - 0.157 ns
     - 0.157 ns
     - 0.112 ns
   * - Own clock report at slow
     - ``doc/spec.rst``, Clock tree and scan
     - insertion 4.136 ns, skew 0.923 ns; ``deint_ram`` lead 0.696 ns misses 0.700 ns
     - ``deint_ram`` lead 0.695 ns misses 0.700 ns
     - the tree of ``eco_ab_spare``, lead 0.695 ns
     - insertion 3.659 ns; skew 1.092 ns misses 1.0 ns; least lead 0.754 ns
   * - Frozen layout
     - at most 1% of the placed cells moved; none added or moved in ``eco_abc``
     - not applicable
     - 0 moved, 99 added, 37 removed
     - 0 added, removed or moved, 95 nets rerouted
     - ports, pins and outline of ``eco_abc``
   * - Static IR drop, grid current density
     - 3% per rail, LEF limits
     - 0.13%, worst 0.27 of the limit
     - 0.13%, worst 0.27 of the limit
     - 0.13%, worst 0.27 of the limit
     - 0.08%, worst 0.11 of the limit
   * - Kit's extra DRC rules
     - clean
     - pass, 862 rules, no marker
     - pass, 862 rules, no marker
     - pass, 862 rules, no marker; density left to the SoC's fill
     - pass, 862 rules, no marker; density left to the SoC's fill
   * - Size
     - about 32,000 cells (corrected to about 44,000)
     - 46,243 logic cells
     - 45,697 logic cells
     - 49,476 logic cells mapped onto the spare types
     - 45,632 logic cells
   * - Coverage, mutants
     - 90% of lines and branches; 85% of 30, 70% of 20 in control logic
     - 98.20%, 96.81%; 90%, 95%
     - 98.31%, 96.89%; 90%, 95%
     - 98.32%, 96.97%; 90%, 95%
     - 98.35%, 97.08%; 90%, 95%

``eco_a`` passed 32 checks at +0.330 ns and +0.043 ns, 20.62 mW, with 0 cells moved, 23 added and 931 removed, and ``eco_ab_spare`` 32 checks at +0.329 ns and +0.046 ns, 20.70 mW, with 0 moved and 1,890 added as sign-off counts them. Testbench, trellis throughput (500), equivalence, DRC and LVS passed in every revision.

Closed in release 1.2, with the commit of each figure:

- the pilot search's tie in mode D, the lost ABORT at a gated unit's end, and the reset assertion between edges, each with a test that fails on the RTL of release 1.1.1 (``runs/rtl_repairs.rst``, 5c36d33, eb659be, 9833c7c, 5a1ec64),
- the ABORT sweeps of the ``nosignal`` run land in chosen core cycles and cover the lost unit start at an FFT's end (cf73070),
- every revision rebuilt from the repaired RTL and signed off with ``--record`` (efcdb98), then built again from an empty folder and signed off with ``--release`` as above,
- the sign-off configurations of ``eco_a`` and ``eco_ab`` filled from their own build (bf8a1fc), and ``low_power``'s sign-off ordered after ``eco_abc`` (9d45438),
- the tree-stage clock power of ``low_power``'s rebuild and its power with SRAM reads counted (``runs/low_power.rst``, c221e96),
- the worst setup path of the rebuilt base, from ``m_axis_event_tready`` into the event output register (``runs/rtl_repairs.rst``, cf73070),
- the Registers section of ``doc/interface.rst``: the scan flags from START and the ABORT's wait on a table update (8a1a67f),
- the kit's extra DRC rules and its density deck on the release GDS of ``eco_abc`` and ``low_power``: no marker but the 14 density rules, 122 and 126 markers, and the integration notes' density figures from ``eco_abc`` (``runs/decks.rst``),
- the kit's extra DRC rules on the release GDS of ``base``, ``eco_a``, ``eco_ab`` and ``eco_ab_spare``: no marker (``runs/decks.rst``),
- CI in a clean clone with an empty HOME at ce60cca: 18 of 18 steps passed in 421 s.

The open items at release 1.2 are listed in the README.

Release 1.1.1
-------------

Release 1.1.1 is commit 0100638. It changes no layout. It adds the kit's extra DRC rules and density deck on the final GDS of ``eco_abc`` (``runs/decks.rst``), the ``carrier_three`` and ``low_scale`` cases, which catch mutants 93 and 23 in every revision (``runs/mutants.rst``), and a breakdown of ``eco_abc``'s power (``runs/power.rst``). Its figures come from one build of all five revisions in a clean checkout with an empty build folder. The checkout began at 6cd883f, where ``make gds finish views`` built the revisions in turn, each database, DEF and netlist byte for byte the delivered one and each GDS equal to it by ``strmcmp``. While they were built it moved to d72d7c3 and 60df557, and for the sign-off to 6f201a2. These commits change the testbench, the model's cases, the sign-off loop of the Makefile and documents, none of them an input of a stage. ``make signoff SIGNOFF_FLAGS=--release`` at 6f201a2 built nothing new (it streamed the GDS and wrote the views of each revision again, which dbc7f27 stops) and signed off all five side by side (``build/signoff/make_<revision>.log``). Every revision gave SIGNOFF PASS with the release bars and record 17 of 17, and every own check passed. The command took 1 h 50 min, 1 h 25 min of it in the sign-off phase at 3 cores a revision. The tables below give that run's figures. A second clean checkout, of 60df557, ran ``make signoff SIGNOFF_FLAGS=--release`` as one command from an empty build folder in 4 h 41 min: it built all five revisions byte for byte as delivered (GDS equal by ``strmcmp``) and signed them off with the same verdicts, checks and figures, with every own check passing.

The figures of that run for ``eco_a`` and ``eco_ab_spare``, whose layouts are not taken by the SoC:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``eco_a``
     - ``eco_ab_spare``
   * - Sign-off
     - SIGNOFF PASS
     - ``--release`` PASS, 32 checks, record 17 of 17
     - ``--release`` PASS, 32 checks, record 17 of 17
   * - Setup at slow, hold at fast
     - no negative slack
     - +0.999 ns, +0.050 ns
     - +0.997 ns, +0.053 ns
   * - Cells added, moved
     - moved at most 1% of 61,861
     - 19 added, 922 removed, 0 moved
     - 1,848 added as sign-off counts them (2,025 by the stage), 0 moved
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 90%, 90%
     - 90%, 85%
   * - Own checks
     - four-state, scan shift, views, current density, floorplan targets
     - pass
     - pass


Release 1.1 is commit 4b31e98 and release 1.0.1 is commit db68c60; the section below lists what each closed.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``base``
     - ``eco_ab``
     - ``eco_abc``
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - ``--release`` PASS, 31 checks, record 17 of 17
     - ``--release`` PASS, 32 checks, record 17 of 17
     - ``--release`` PASS, 32 checks, record 17 of 17
     - the release 1.1.1 run above
   * - Core clock, setup at slow (1.08 V, 125 C) with 5% OCV
     - 106 MHz, no negative slack
     - +0.877 ns
     - +0.999 ns
     - +0.693 ns
     - same runs
   * - Hold, worst mode and corner
     - no negative slack
     - +0.050 ns at fast
     - +0.054 ns at fast
     - +0.053 ns at fast
     - same runs
   * - Sample and ring clocks, scan shift at 25 MHz
     - met in both modes
     - met at every corner
     - met at every corner
     - met at every corner
     - same runs
   * - Port registers near their clock's mean arrival
     - 0.5 ns on ``core_clk``, with 0.1 ns to spare
     - 0.292 ns
     - 0.295 ns
     - 0.295 ns
     - same runs
   * - Clock tree targets (insertion, skew, SRAM lead)
     - ``doc/spec.rst``, Clock tree and scan
     - met; ``deint_ram`` lead 0.72 ns meets the 0.70 ns bound and misses the 1.0 ns aim
     - met in both modes at both corners, same tree
     - the tree of ``eco_ab``, unchanged (``frozen`` keeps it)
     - ``flow/drm_scanner/clock_report.tcl`` on each final layout
   * - Outline
     - 1.6:1, 46% at placement start
     - 2,580 x 1,612 um, 46.06%
     - same outline
     - same outline
     - ``flow/check/floorplan_targets.tcl``, ``goals`` on ``die_area_um2``
   * - PLL keep-out, pin edges, macro orientation, supply layers
     - specification
     - pass
     - pass
     - pass
     - ``flow/check/floorplan_targets.tcl`` on each final layout
   * - Static IR drop
     - 3% per rail
     - 0.11%
     - 0.11%
     - 0.11%
     - sign-off runs, fed only at the SoC's TopMetal2 crossings
   * - Grid current density
     - technology LEF limits
     - pass, worst 0.25 of the limit
     - pass, worst 0.25 of the limit
     - pass, worst 0.25 of the limit
     - ``flow/check/current_density.py`` on each run's segment currents
   * - DRC and LVS
     - clean
     - pass (main rules)
     - pass (main rules)
     - pass (main rules)
     - sign-off runs
   * - Kit's extra DRC rules and density
     - clean, or stated for the SoC
     - extra rules pass (862 rules, no marker); density left to the SoC's fill
     - extra rules pass (862 rules, no marker, 12,329 s on one core); density left to the SoC's fill
     - extra rules pass (862 rules, no marker, 9,085 s on two cores); density left to the SoC's fill
     - ``runs/decks.rst``
   * - Equivalence
     - routed netlist equal to synthesis and RTL
     - ``equiv``, ``rtl`` pass
     - ``equiv`` against the patched RTL's synthesis, ``rtl`` against the patched RTL, pass
     - ``equiv`` against the patched RTL's synthesis onto the spare types, ``rtl`` against the patched RTL, pass
     - sign-off runs
   * - Frozen layout of the ECOs
     - at most 1% of 61,861 placed cells moved; none added or moved in ``eco_abc``
     - not applicable
     - ``frozen`` passes; 0 cells moved in each ECO, 19 and 105 added, 922 and 44 removed
     - ``frozen`` keeps the base layers of ``eco_ab_spare``; 0 cells added, removed or moved, 98 nets rerouted
     - ``frozen``, ``goals``
   * - Size
     - about 32,000 cells
     - 45,885 logic cells at ``ACS_UNITS`` = 32, planned size corrected
     - 45,160 logic cells
     - 45,114 logic cells; 48,917 mapped onto the spare types, the netlist that ``equiv`` compares
     - ``make synth``; the ``eco_abc`` synthesis of ``flow/eco.mk``
   * - Trellis throughput
     - at least 495 steps per 1,000 cycles
     - 500
     - 500
     - 500
     - testbench ``workload`` run, ``goals``
   * - Testbench
     - every run passes
     - 12 of 12, also on both netlists from random starts
     - 12 of 12 with the ECO checks, also on both netlists
     - 12 of 12 with the ECO checks and the ``late_start`` scan, also on both netlists
     - sign-off runs
   * - Coverage
     - 90% of lines and branches
     - 97.96%, 96.47%
     - 98.07%, 96.56%
     - 98.08%, 96.64%
     - sign-off runs
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 90%, 85%
     - 90%, 85%
     - 90%, 85%
     - sign-off runs; each survivor's outcome in ``runs/mutants.rst``
   * - Power
     - 
     - 20.4 mW on the workload run
     - 20.5 mW
     - 20.5 mW
     - sign-off runs


Closed work by release
----------------------

Closed: the full RTL at its planned function, frozen at commit d40826b; the testbench and reference model for every revision; the base rebuilt at 46% with one cell Liberty, tree targets and a derived power grid (``runs/base_closure.rst``); both ECOs as scripted stages with their patches, configurations and run records; the hand-off views of ``base`` and ``eco_ab``.

Closed in release 1.0.1, with the commit of each figure:

- the worst paths of ``base`` and ``eco_ab`` and what bounds them, from the release 1.0 runs (``runs/worst_paths.rst``, dc7da16),
- every row of ``doc/design_review.rst`` brought to the run and commit that last showed it (dc7da16),
- each surviving mutant answered by a test or an argument (``runs/mutants.rst``, 2005813), which raised ``eco_ab``'s control-logic score from 75% to 85% in its release run at 2005813,
- the kit's extra DRC rules on the final GDS of ``eco_ab``, and its density figures in ``doc/integration.rst`` (``runs/decks.rst``),
- no expected ERROR line in any flow log, and every OpenROAD session of the Makefile fails on one (``flow/check/log_errors.sh``, ``tests/flow_log/run.sh`` in CI, 5d23a5f),
- the ECO stages' measuring procedures in ``flow/lib/eco_measure.tcl``, and stage digests that name only the library files each stage reads (5d23a5f, cb60200),
- thread counts pinned in the Makefile and shown not to change a database (5d23a5f),
- CI in a clean clone with an empty HOME at 2005813: 12 of 12 steps passed.

Closed in release 1.1, with the commit of each figure:

- ECO C sized in the reference model, with its patch, directed scan, fault and specification (75efea4); its RTL change moved from the start load to the store of the peak position, where a whole cycle is free, with the same value at every output (31d04d5),
- the spare-cell stage and ``eco_ab_spare``, recorded and signed off as the table above gives (4d5392c, a6fa0b5, c98b7df),
- the metal-only stage and ``eco_abc``: 39 spare gates and 4 spare buffers chosen by a timing-driven assignment, every net held to the fanout limit, no cell added, removed or moved, signed off with the base layers of ``eco_ab_spare`` (``runs/eco_abc.rst``, picture ``runs/drm_scanner_eco_abc_spares.png``; stage of c3931ae, records of 9401f6c),
- ``make signoff`` loops over all five revisions. In a clean checkout at c98b7df, with the build of the release 1.0.1 run, it signed off ``base``, ``eco_a`` and ``eco_ab`` again (without the release bars) and built ``eco_ab_spare`` through ``make``, byte for byte the delivered database, which then signed off (32 checks). Moved to c3931ae, ``make signoff REVISION=eco_abc`` there rebuilt ``eco_a`` and ``eco_ab`` byte for byte (a stage script had changed), kept ``eco_ab_spare``, and built ``eco_abc`` byte for byte the database signed off above; its sign-off passed 31 checks and failed only ``record``, since that commit comes before the revision's rows of ``runs/signoff.csv`` (9401f6c). Moved to 4b31e98, the same command rebuilt nothing, and sign-off gave SIGNOFF PASS with 32 checks, record 17 of 17, and the project's own checks passed,
- CI in a clean clone with an empty HOME at 9401f6c: 15 of 15 steps passed.

Closed in release 1.1.1, with the commit of each figure:

- the kit's extra DRC rules on the final GDS of ``eco_abc``: 862 rules, no marker, 9,085 s on two cores, so no metal fix was needed; its density deck fails the same 14 rules with the same 122 markers as ``eco_ab``, every figure within 0.15 points, and ``doc/integration.rst`` gives ``eco_abc``'s figures (``runs/decks.rst``, runs from a checkout of 6cd883f, 6f201a2),
- mutants 93 and 23 caught in every revision by the ``carrier_three`` and ``low_scale`` cases of the model, scanned in the ``low_snr`` run; why ECO C's backoff let 93 through the ``start_advantage`` replay (carriers −3 and 3 turned 218 degrees apart, so only one strong soft value inverts); each check seen to fail on the mutant's copy and to pass on the RTL of every revision (``runs/mutants.rst``, 60df557),
- the power of ``eco_abc`` broken down by group, clock, clock gate, leaf, balance chain and holding bank on the workload activity of its release run, equal to sign-off's 20.477 mW; the clock takes 65.3% with the register clock pins, and the balance chains 3.34 mW; savings are estimated for the next change, none built (``runs/power.rst``, ``make power-breakdown``, d573c9d); ``make power-breakdown REVISION=eco_abc`` on the release 1.1.1 run gave the same figures,
- ``make signoff`` builds the revisions in turn and then signs them off side by side, with a log for each (d72d7c3), and keeps a GDS and views digest for each revision (dbc7f27),
- CI in a clean clone with an empty HOME at ebfa09b: 15 of 15 steps passed in 813 s.

Open:

- the kit's extra DRC rules and its density deck were not run on ``eco_ab_spare``, which has the base layers of ``eco_abc`` without ECO C's wires (``runs/decks.rst``),
- the ``low_snr`` bench run ends at 19.63 ms of its 21 ms watchdog in ``eco_abc``, since it scans ``carrier_three`` and ``low_scale`` as well (``runs/mutants.rst``),
- power: 20.5 mW on the workload run, 65% of it in the clock with the register clock pins; ``runs/power.rst`` estimates what each change would save, and none is built,
- the spare flip-flop path of the metal-only stage ran once, on a trial change in a scratch folder (``runs/eco_abc.rst``), and no delivered revision uses it,
- the pilot search's margin in modes B and D (``doc/design_review.rst``, row S4), measured in ``doc/spec.rst`` (Acquisition margin),
- the block has no metal fill, and the kit's density rules fail on the block alone; ``doc/integration.rst`` states what the SoC's fill must bring (``runs/decks.rst``),
- the ``deint_ram`` clock lead (0.72 ns) misses its 1.0 ns aim, because its earliest tap lies behind the demapper's clock gate,
- surviving mutants: 17 and 28 of the base (16 and 27 in the ECO revisions) are caught only by unit benches, which sign-off's ``mutants`` check does not run, and 25, 90, 108, 109 and 110 of the base (24, 90, 108, 109 and 110 in the ECO revisions) are equivalent at the block's ports (``runs/mutants.rst``),
- in each revision the checks of its ECO run inside an existing bench run (``low_snr``, ``ecc``), since the bench allows 12 runs and the base uses 12.

Sign-off's release run leaves out the kit's extra DRC rules on a block of over 10,000 cells, and the density rules are not part of sign-off, so both were run on their own (``runs/decks.rst``). The SDC sets no slew limit on clock paths, so no own clock-slew measurement is needed. Nothing of the block lies on TopMetal2, which sign-off's ``routing`` and ``grid`` checks and ``flow/check/floorplan_targets.tcl`` hold.

The planned size of 32,000 logic cells was corrected to about 44,000 at the first synthesis, because neither setting of ``ACS_UNITS`` came within 15% of it. The outline follows from the measured area.
