Low-power revision
==================

Revision ``low_power`` is ``eco_abc``'s function built again from synthesis, with a clock tree of small cells and a short RTL change (``doc/low_power.rst``). This record gives the runs that decided the tree and the revision's figures beside those of ``eco_abc`` from ``runs/power.rst``.

Tree trials on the base placement
---------------------------------

The tree was first tried on the base's placed database (``build/drm_scanner/placed.odb`` of the release 1.1.1 build), whose netlist differs from ``eco_abc``'s by the ECOs only. Each trial built the trees and, where the table says so, ran the whole tree stage with the SRAM taps, port-register moves and repair. Arrivals are at slow on placement parasitics, over the register clock pins of ``core_clk``. Power is the tree-stage estimate of ``flow/low_power/tree_power.tcl`` with ``eco_abc``'s workload activity, before calibration. On the base's own tree-stage database the estimate reads 20.59 mW.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree builder and stage
     - Insertion (ns)
     - Skew (ns)
     - Estimate (mW)
     - What it showed
   * - 1
     - Base settings: ``buf_2`` to ``buf_8`` with a ``buf_16`` root, a buffer every 100 um, latency balancing
     - 4.18
     - 0.79
     -
     - 235 ``buf_16`` balance cells and 881 ``buf_16`` leaves, as in the base.
   * - 2
     - As 1 without latency balancing
     - 3.57
     - 3.27
     -
     - The branches spread from 1.83 (ungated) to 5.10 ns (``u_cg_viterbi``), so balance delay is needed.
   * - 3
     - ``buf_2`` and ``buf_4`` below a ``buf_8`` root, every 100 um, no dummy loads
     - 4.94
     - 1.11
     -
     - Small cells every 100 um make the tree deep.
   * - 4
     - As 3 with a buffer every 300 um
     - 3.70
     - 0.94
     -
     - 403 tree buffers in place of 949, 193 balance cells.
   * - 5
     - 4 with chains shrunk to ``buf_2`` and moved behind their gates, every clock buffer sized to ``buf_2``, branch balance; whole stage
     - 5.13
     - 1.44
     - 13.87
     - Small tree buffers add their delay to every register below them.
   * - 6
     - As 5 with only the leaves sized
     - 4.19
     - 1.80
     - 14.37
     - Moved chains left the root bank gates up to 1.2 ns late.
   * - 7
     - As 6 with the chains left in front of the gates, leaves sized with a reserve of 46 fF
     - 4.15
     - 1.76
     - 14.62
     - A chain's last cell, shrunk to ``buf_2``, drives the wire to its gates slowly.
   * - 8
     - As 7 with each chain's last cell kept at its size, and late gate branches trimmed from the chain in front
     - 3.95
     - 1.08
     - 14.80
     - Nested gates spread the registers of one unit by up to 0.72 ns.
   * - 9
     - As 8 with every gate's own registers balanced, within 0.10 ns, in six rounds
     - 4.16
     - 0.76
     - 14.82
     - Meets the tree targets. Setup +0.182 ns and hold +0.091 ns after repair, against +0.139 and +0.092 ns in the base's tree stage.

Trial 9 is the tree of ``flow/low_power/cts.tcl``. Trial 5 moved the chains behind the gates before the design review found that this takes the chain's delay out of each gate's enable time (``doc/design_review.rst``, row L1), and trial 7 and later keep them in front.

First build of low_power
------------------------

``make gds finish views REVISION=low_power`` at 24795a3 built the revision from synthesis in 1 h 33 min at 4 threads (detailed routing at 8), beside the extra-rules deck on ``eco_ab_spare`` and the register proofs. The RTL patch adds ten bank gates (156 against 146 in ``eco_abc``) and six flops, and the ungated ``core_clk`` registers fell from 362 to 175.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Synthesis
     -
     -
     - 45,126 logic cells, 7,027 flops, 156 clock gates
   * - Tree stage, placement parasitics
     - +0.103
     - +0.086
     - 59,811 instances (61,721 in the base's tree stage); before repair +0.068 and −0.414
   * - Global route
     - +0.137
     - +0.057
     - No overflow on any layer, Metal2 38% and Metal3 37% used
   * - Detailed route, extracted
     - +0.602
     - −0.017
     - Hold at fast only
   * - Timing ECO stage
     - +0.602
     - +0.046
     - 40 hold cells
   * - Spare islands
     - +0.597
     - +0.045
     - 91 islands, 1,638 spares and 455 tie cells, 24,106 um2 (2.59% of this revision's cell area, 88 islands and 2.34% in ``eco_ab_spare``), no cell moved

The tree of the final layout, from ``flow/drm_scanner/clock_report.tcl`` with its SPEF, meets every target in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Target
     - ``eco_abc``
     - ``low_power``
   * - ``core_clk`` insertion at slow, mean
     - 4.086 ns
     - 3.970 ns
   * - ``core_clk`` skew at slow
     - 0.874 ns
     - 0.994 ns
   * - ``core_clk`` port registers from the mean, at most 0.4 ns
     - 0.317 ns
     - 0.396 ns
   * - Least SRAM clock lead at slow, at least 0.70 ns
     - 0.721 ns (``deint_ram``)
     - 0.912 ns (``ring_hi``); ``deint_ram`` 1.138 ns
   * - Largest leaf and clock-net fanout
     - 8 and 8
     - 7 and 8
   * - ``core_clk`` insertion and skew at fast
     - 1.803 ns, 0.420 ns
     - 1.698 ns, 0.377 ns

Each SRAM clock pin sits behind the same gates as in ``eco_abc`` (none for ``ring_lo``, ``ring_hi`` and ``table_ram``, the unit gate of its unit for the others), read from both final databases.

At the tree stage the estimate of ``flow/low_power/tree_power.tcl`` (with ``ANNOTATE=sequential``, since the logic is named afresh) gave 7.98 mW for the clock network with the register clock pins, against 13.36 mW measured in ``eco_abc``, within the target of 9.0 mW. Its balance cells on the ungated part of the ``core_clk`` tree, 125 cells including the ones in front of the 70 root bank gates and each chain's last cell kept at its size, came to 0.67 mW, which misses the target of 0.1 mW: the plan had counted one chain in front of the ungated registers. The new bank gates took a share of 1 in the estimate, an upper bound (review row L5).

Sign-off and power
------------------

``make signoff REVISION=low_power SIGNOFF_CORES=10`` in a clean checkout of 24795a3, with the build above, gave SIGNOFF FAIL on ``record`` alone (31 checks passed), because ``runs/signoff.csv`` held no rows for the revision. ``power`` measured 11.686 mW on the workload run, against the limit of 16.4 mW. ``make power-breakdown REVISION=low_power`` reproduced it to the last digit and gave the tables below. The ``eco_abc`` column is ``runs/power.rst``.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - ``eco_abc``
     - ``low_power``
   * - Tree buffers, internal (``low_power``: with 157 balance cells of the stage)
     - 1.429
     - 0.512
   * - Leaf buffers, internal
     - 2.195
     - 0.693
   * - Balance chains, internal
     - 2.675
     - 0.514
   * - Clock gates, internal
     - 0.150
     - 0.164
   * - Dummy loads, internal
     - 0.241
     - 0.004
   * - Clock wires
     - 2.967
     - 1.941
   * - Register clock pins, internal
     - 3.701
     - 2.782
   * - **Clock network with register clock pins**
     - **13.362**
     - **6.611**
   * - Registers, the rest
     - 1.406
     - 1.436
   * - SRAM macros
     - 3.898
     - 1.874
   * - Combinational logic
     - 1.811
     - 1.765
   * - Total
     - 20.477
     - 11.686

The SRAM row overstates the saving. The timer weights each state of an SRAM clock pin's Liberty power by the product of its pins' duties, as if they were independent. ``A_REN`` now sits on the net of ``A_MEN``, so the timer counts a read in 0.148 x 0.148 of the cycles of ``ring_lo`` where the macro reads in 0.148. Counted with ``A_REN`` equal to ``A_MEN``, the six single-port macros take 3.656 mW on their clock pins in place of the 1.782 mW that sign-off counts, and the total is about 13.56 mW (estimate, from the summary's own state model, which reproduces the timer's clock-pin figures in ``eco_abc``). Both figures lie under 16.4 mW.

.. list-table:: What each change saved (mW)
   :header-rows: 1

   * - Change
     - Estimate in ``doc/low_power.rst``
     - Measured
   * - Balance chains shrunk, last cell kept at its size
     - 2.8
     - 2.47 (3.344 to 0.875 with their nets)
   * - Leaves sized to their load with a reserve
     - 1.2
     - 1.67 (3.328 to 1.656 with their nets)
   * - Tree buffers every 300 um
     - 0.5
     - 1.45 (2.573 to 1.125 with their nets, 949 to 623 cells)
   * - No dummy loads
     - 0.24
     - 0.24
   * - Load enables on holding banks (ten new gates)
     - 0.3 to 0.6
     - 0.92 on the register clock pins
   * - SRAM read enable on the select
     - 0.16
     - about 0.15 with the reads counted with the selects (2.02 as the timer counts them)

The leaves and tree buffers saved more than estimated, because the tree-stage balance step needs few cells once the tree is shallow, and the leaf and tree wires shrank from 2.97 to 1.94 mW with fewer, closer buffers. The holding banks saved more because the ``ring_rdata`` banks of ``u_capture`` (64 registers), which the wrapper change gates along with ``mem_rdata`` and ``gain_rdata``, are open in 14 to 15% of the cycles.

Balance chains on the full-rate tree still take 0.67 mW at the tree stage (125 cells), against the tree target of 0.1 mW: 70 root bank gates each have their own chain in front, and each chain's last cell keeps the builder's ``buf_8``. The target stays missed in this build.

The worst paths of sign-off's run: setup +0.597 ns at slow and hold +0.045 ns at fast. Port registers lie 0.426 ns from the mean clock arrival of ``core_clk`` at slow in sign-off's measure (``u_capture.ring_rdata[52]``, behind a new bank gate), which meets the specification's 0.5 ns but leaves 0.074 ns, not the 0.1 ns to spare that the targets ask. ``clock_report.tcl`` reads 0.396 ns at the middle of early and late arrival.

The project's own checks after that sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state run on the patched RTL
     - pass
   * - Scan shift through all ten chains
     - failed as run (``SCAN FAIL: missing input``): the Makefile did not pass the revision's chain list, fixed in ``flow/low_power.mk``; run again with the list, ``SCAN PASS: 10 chains, 7027 registers`` in 111 s
   * - View read-back
     - pass
   * - Current density of every grid segment
     - pass
   * - Floorplan targets on the final layout
     - pass
   * - Floorplan targets at global placement
     - FAIL: one repair buffer of global placement, ``place8658``, has its centre 1.6 um inside the keep-out's lower edge. Detailed placement moves it out, and the final layout passes.
   * - Register proof and bench traces against ``eco_abc``
     - pass: every output and register of the twelve changed units equals ``eco_abc``'s in every cycle (k-induction, about 6 min), and the traces of ``workload`` and ``low_snr`` are equal

Sign-off with the record and the release bars
---------------------------------------------

With ``SIGNOFF_FLAGS=--record`` the same layout gave SIGNOFF PASS (31 checks, ``record`` not applicable), and its 15 figures went into ``runs/signoff.csv`` (``build/signoff/record_low_power``). With those rows and ``--release`` it gave SIGNOFF PASS with the release bars: 32 checks passed and ``record`` 17 of 17 (``build/signoff/release_low_power``, 27 min at 12 cores). The extra DRC rules are left out of the release run, as for every revision of over 10,000 cells, and ran on their own (``runs/decks.rst``).

Stage digests of the released revisions
---------------------------------------

The low-power flow lives in its own settings, stage scripts and make file, and the Makefile names a stage's script through a variable. The digests of the five released revisions were checked in the checkout of the release 1.1.1 build, moved to d66384e: ``make gds finish views`` for ``base``, ``eco_a``, ``eco_ab``, ``eco_ab_spare`` and ``eco_abc`` in turn ran no stage, and the 23 digests of that build (its stages, GDS and views) came out byte for byte unchanged. Make wrote the GDS and views of ``eco_ab``, ``eco_ab_spare`` and ``eco_abc`` again, because that build predates their per-revision GDS and view digests (dbc7f27). The patched sources of the ECO revisions were copied again, since the new fault patches under ``tests/`` change the copy's digest, and their synthesis digests did not change.

The revision's own global placement stage came later (48b94ee), and the Makefile now takes that stage's script from a variable as well. The same checkout, moved to 00f1776, ran ``make gds finish views`` for the five released revisions again: no stage ran, and its 29 digest files came out byte for byte unchanged.

``make signoff`` without a revision now starts each revision's sign-off once that revision is built (``flow/signoff_all.sh``), so that the sign-offs of ``base`` and the earlier ECOs run while the later ones are built, and it samples used memory every 15 s. A dry run (``make -n signoff``, which runs the script, whose makes then only print) showed that the old recipe and the first version of the script would have built ``low_power`` from the base RTL in the base's build folder, since the calling make exports its own ``BUILD_DIR``, ``THREADS`` and ``RTL_FILES``; the script now clears them before each revision's make (b4403aa).

CI in a clean clone with an empty HOME at c1a96df, which runs the bench and four-state checks of ``low_power``'s RTL as well, passed 18 of 18 steps in 840 s, and again at f46d738 and at 00f1776 (18 of 18, 1,249 s beside a build, a sign-off and two decks).

Calibration and a tenth trial
-----------------------------

On ``low_power``'s own final database, with the workload activity of its own sign-off run, the estimate reads 11.934 mW against sign-off's 11.686 mW (2.1% high), 3.964 against 3.829 mW for the clock-network cells (3.5% high) and 6.743 against 6.611 mW with the register clock pins (2.0% high). On ``eco_abc`` it read 1.2% high on the clock network, so the larger share of wire in small leaves shows, as review row L11 expected. A tree-stage estimate of this kind is to be taken about 3% high on the clock network.

A tenth trial ran the tree stage alone on ``low_power``'s placed database with three changes for the next build: chain cells move behind a gate as far as its enable keeps 0.5 ns of setup slack, port registers are balanced within 0.10 ns, and the balance loop halves its corrections after the third round. Only 23 chain cells moved, behind 17 gates, because most chains in front of the root bank gates feed a buffer that drives several gates, and the loop then ended with 3 branches moving in place of 25. Insertion 4.106 ns, skew 0.939 ns and port registers 0.302 ns at slow on placement parasitics, setup +0.191 ns and hold +0.075 ns after repair. The estimate of the clock network with the register clock pins was 6.71 mW, no lower than the first build's, so the full-rate chains need a copy of the chain behind each gate of a shared cluster, not a move.

Second build
------------

The first build met the power limit and every limit of the specification and missed three of its own targets. The second build (``make gds finish views REVISION=low_power`` from global placement, commits 48b94ee and cd52aa1) changed three things, each from a cause read in the first build:

- Port registers. ``u_capture.ring_rdata[52]``, behind a new bank gate, lay 0.241 ns late at the tree stage with no leaf near it that had room, and routing took it to 0.445 ns, where the timing ECO stage found no leaf either. The tree stage now balances ``core_clk``'s port registers within 0.10 ns (was 0.15 ns) and gives a late one that finds no leaf a clock buffer of its own from the lowest net above its leaf that has room, never above its gate. Clock buffers that such moves leave without a load are taken off (one, a repair buffer of placement on the clock net).
- Keep-out. The revision's own global placement stage (then ``flow/low_power/global_place.tcl``, since e9737fd a step of the base stage) moves any cell whose centre lies in the PLL keep-out across the nearer edge, and detailed placement legalizes it. It moved one buffer, ``place8658``.
- Balance loop. Corrections are halved after the third round. The loop still ended after six rounds with 3 branches moving, since a gate whose chain also feeds other gates cannot lose a cell of its own.

The copy of a shared chain behind each gate, planned after the tenth trial, was not built: most full-rate chains are tapped delay lines that also feed leaves of ungated registers and SRAM clock taps, whose delay has to stay in front of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Tree stage, placement parasitics
     - +0.167
     - +0.086
     - Port registers at most 0.118 ns from the mean; 3 registers got their own buffer
   * - Global route
     - +0.058
     - −0.081
     - No overflow
   * - Detailed route, extracted
     - +0.623
     - −0.016
     - Hold at fast only
   * - Timing ECO stage
     - +0.623
     - +0.048
     - 43 hold cells; ``ring_rdata[52]`` at +0.344 ns moved up to its gate's output net
   * - Spare islands
     - +0.614
     - +0.049
     - 91 islands, no cell moved

At final, ``clock_report.tcl`` read the port registers of ``core_clk`` at 0.206 ns from the mean (0.396 ns in the first build) and the floorplan check at global placement passed, but the ``core_clk`` skew came to 1.082 ns at slow and missed its target of 1.0 ns (0.939 ns at the tree stage; 0.994 ns in the first build). Insertion was 3.896 ns, the least SRAM lead 0.876 ns (``deint_ram``), the largest leaf 7 sinks. In a clean checkout of cd52aa1 with this build, ``make signoff REVISION=low_power SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`` gave SIGNOFF PASS, 31 checks, power 11.69 mW, setup +0.614 ns, hold +0.049 ns, port registers 0.217 ns in sign-off's measure, and every own check passed, floorplan targets at global placement included (54 min).

Why the skew grew after routing
-------------------------------

The register clock arrivals of the second build were read at slow on its tree database with placement parasitics, on its global-route database, and on its final database with the extracted SPEF, and grouped by the nearest gate above each register. Relative to each set's mean, the late clusters behind the tapped delay line of gates ``_75318_``, ``_75294_``, ``_75317_``, ``_75319_``, ``_75220_`` and ``_75222_`` moved from +0.46 to +0.51 ns at the tree stage to +0.61 to +0.68 ns at final, and the registers behind ``u_cg_viterbi`` from −0.105 to −0.269 ns on average. The former are bound by cell delay, the latter by long wires, and the placement estimate used the platform's clock-wire resistance, which is that of Metal2. The tree stage had balanced the branches on arrivals 0.101 ns rms away from the extracted ones (each set's mean taken off).

Three changes were tried at the tree stage alone on the second build's placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result at the tree stage
   * - 11
     - A late gate whose chain feeds other gates takes a cell off the shared chain when every register below it is late
     - The loop converged in five rounds after 17 shared cells came off, but the mean fell and 33 ungated and gated port registers of ``m_axis_event`` lay 0.36 ns late with no net above them with room: not kept
   * - 12
     - As 11, only for clusters without ungated registers whose mean lies over 0.3 ns late
     - Skew 0.976 ns with a clock slew of 0.769 ns, and port registers 0.327 ns: not kept
   * - 13
     - Clock wires estimated at 0.65e-3 kOhm/um and 1.3e-4 pF/um, near the kit's Metal4 and Metal5
     - Skew 0.890 ns and insertion 3.689 ns read with the same values, port registers 0.136 ns, setup +0.607 ns and hold +0.095 ns after repair: built

The values of trial 13 were fitted on the second build's own tree database: with them its arrivals lie 0.058 ns rms from the extracted ones (0.101 ns with the platform's), and the mean 3.881 ns against 3.896 ns extracted (4.137 ns before). Six pairs were read; the fit is a calibration of the estimate against one routed result, as for the power estimate, and the third build is its check.

Third build
-----------

``make gds finish views REVISION=low_power`` at 00f1776 rebuilt the revision from the tree stage with the fitted clock-wire values (1 h 44 min at 4 threads, detailed routing at 8). Its tree stage is trial 13, byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Tree stage, placement parasitics with the fitted clock wires
     - +0.607
     - +0.095
     - 59,354 instances; port registers at most 0.136 ns from the mean, 4 with a buffer of their own
   * - Global route
     - +0.281
     - +0.040
     - No overflow, Metal2 38% and Metal3 37% used
   * - Detailed route, extracted
     - +0.970
     - +0.029
     - Hold at fast; no negative slack in any mode or corner
   * - Timing ECO stage
     - +0.962
     - +0.048
     - 20 hold cells; no port register moved
   * - Spare islands
     - +0.961
     - +0.048
     - 91 islands, 1,638 spares and 455 tie cells, 24,106 um2 (2.61% of this revision's cell area), no cell moved

The tree of the final layout, from ``flow/drm_scanner/clock_report.tcl`` with its SPEF, meets every target in both modes at both corners:

.. list-table::
   :header-rows: 1

   * - Target
     - ``eco_abc``
     - First build
     - Third build
   * - ``core_clk`` insertion at slow, mean, at most 4.3 ns
     - 4.086 ns
     - 3.970 ns
     - 3.701 ns
   * - ``core_clk`` skew at slow, at most 1.0 ns
     - 0.874 ns
     - 0.994 ns
     - 0.769 ns
   * - ``core_clk`` port registers from the mean, at most 0.4 ns
     - 0.317 ns
     - 0.396 ns
     - 0.212 ns
   * - Least SRAM clock lead at slow, at least 0.70 ns
     - 0.721 ns (``deint_ram``)
     - 0.912 ns (``ring_hi``)
     - 0.831 ns (``deint_ram``)
   * - Largest leaf
     - 8
     - 7
     - 6
   * - ``core_clk`` insertion and skew at fast
     - 1.803 ns, 0.420 ns
     - 1.698 ns, 0.377 ns
     - 1.585 ns, 0.313 ns

At the tree stage the estimate of ``flow/low_power/tree_power.tcl`` (placement parasitics with the platform's wire values, as in the first build) gave 7.92 mW for the clock network with the register clock pins (7.98 mW in the first two builds). The balance cells on the ungated part of the ``core_clk`` tree came to 110 cells and 0.62 mW (125 and 0.67 mW before), still over the tree target of 0.1 mW: the tree builder's tapped delay lines in front of the root bank gates also feed leaves of ungated registers and SRAM clock taps, and trials 10 to 12 found no change that moves their delay behind the gates and keeps the other targets.

Sign-off of the third build
---------------------------

``make signoff REVISION=low_power SIGNOFF_FLAGS=--record SIGNOFF_CORES=9`` in a clean checkout of 00f1776 with this build gave SIGNOFF FAIL on ``electrical`` alone: two SRAM inputs exceed their slew limit of 0.5952 ns at slow, ``A_DIN[8]`` of ``u_scorer.u_table_ram`` at 0.622 ns behind the scan flop ``u_scorer.mem_wdata[8]`` and ``A_WEN`` of ``u_demapper.u_deint_ram`` at 0.604 ns behind a ``nor2_1``, both over long wires. Every other check passed; power 11.62 mW, setup +0.961 ns, hold +0.048 ns, port registers 0.239 ns in sign-off's measure. The project's own checks ran after it: four-state, scan shift (10 chains, 7,027 registers), view read-back, current density (worst 0.07 of the limit), the floorplan targets at global placement and on the final layout, the register proof and the bench traces against ``eco_abc`` passed, eight of eight. With the SRAM reads counted with their selects the power is about 13.49 mW (estimate: the first build's difference of 1.874 mW on the SRAM clock pins added, since the RTL and the workload are the same). The flow's own extraction reads the two pins at 0.561 and 0.548 ns; read as the timing ECO stage reads the design, with sign-off's views and the corner's scaled extraction, they come to 0.622 and 0.603 ns, and ``report_check_types -max_slew`` names exactly these two.

The timing ECO stage of the released revisions buffers only SRAM outputs over their capacitance limit, and it is a digest input of those revisions, so ``low_power`` now runs its own copy (``flow/low_power/eco_timing.tcl``), which also gives each SRAM input over its slew limit in that reading a ``buf_4`` 5 um from the pin. Run on the third build's routed database (375228e), it buffered exactly the two pins (22 cells added in place of 20), after which the same reading gives them 0.071 and 0.079 ns and names no pin over its slew limit, with setup +0.962 ns and hold +0.048 ns. A fourth build from the timing ECO stage on, with its sign-off, is the next step; until then the revision has no signed-off layout at the current commit. The second build (cd52aa1) is the last that gave SIGNOFF PASS, with the skew target missed.

Rebuild from the repaired RTL
-----------------------------

The revision was built again from the repaired RTL with the rest of the chain (``runs/rtl_repairs.rst``), from the tree stage at 6e124fc with the timing ECO stage of 375228e. Its sign-off with ``--record`` gave SIGNOFF PASS with 31 checks at 11.64 mW, setup +0.713 ns and hold +0.051 ns, and port registers 0.142 ns from their clock's mean arrival. The clock report at final meets every target but the ``core_clk`` skew, 1.092 ns against 1.0 ns, with an insertion of 3.66 ns and a least SRAM lead of 0.754 ns. The fitted clock-wire values of the third build held the skew to 0.769 ns on the old netlist; on this one they do not, and no further tree trial was made.

``flow/low_power/tree_power.tcl``, run in the rebuild's checkout on its tree database ``build/drm_scanner/low_power/cts.odb`` with ``ACTIVITY_RUN=build/signoff/drm_scanner-eco_abc`` (the rebuilt ``eco_abc``'s sign-off run), ``ANNOTATE=sequential`` and ``DELAY_PREFIXES=balance_buffer_``, gives 8.32 mW for the clock network with the register clock pins (7.92 mW in the third build), within the target of 9.0 mW. The balance cells on the ungated part of the ``core_clk`` tree come to 111 cells and 0.61 mW, so the tree target of 0.1 mW is still missed. ``make power-breakdown REVISION=low_power SIGNOFF_RUN=build/signoff/drm_scanner-low_power`` reproduces the sign-off run's 11.642 mW exactly and gives 6.87 mW for the clock network with the register clock pins, which the same tree-stage estimate with that run's own activity puts at 6.98 mW (1.7% high). With ``A_REN`` counted equal to ``A_MEN``, the single-port macros take 3.49 mW on their clock pins in place of the 1.64 mW that sign-off counts, and the total is about 13.49 mW (estimate, from the summary's state model on this run). The summary finds ``A_REN`` on the net of ``A_MEN`` at four macros only, because synthesis drives it through a buffer at ``deint_ram`` and ``gain_ram``, and counting those two as well adds 0.005 mW.
