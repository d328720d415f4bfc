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

CI in a clean clone with an empty HOME at c1a96df, which runs the bench and four-state checks of ``low_power``'s RTL as well, passed 18 of 18 steps in 840 s.

Calibration and a tenth trial
-----------------------------

On ``low_power``'s own final database, with the workload activity of its own sign-off run, the estimate reads 11.934 mW against sign-off's 11.686 mW (2.1% high), 3.964 against 3.829 mW for the clock-network cells (3.5% high) and 6.743 against 6.611 mW with the register clock pins (2.0% high). On ``eco_abc`` it read 1.2% high on the clock network, so the larger share of wire in small leaves shows, as review row L11 expected. A tree-stage estimate of this kind is to be taken about 3% high on the clock network.

A tenth trial ran the tree stage alone on ``low_power``'s placed database with three changes for the next build: chain cells move behind a gate as far as its enable keeps 0.5 ns of setup slack, port registers are balanced within 0.10 ns, and the balance loop halves its corrections after the third round. Only 23 chain cells moved, behind 17 gates, because most chains in front of the root bank gates feed a buffer that drives several gates, and the loop then ended with 3 branches moving in place of 25. Insertion 4.106 ns, skew 0.939 ns and port registers 0.302 ns at slow on placement parasitics, setup +0.191 ns and hold +0.075 ns after repair. The estimate of the clock network with the register clock pins was 6.71 mW, no lower than the first build's, so the full-rate chains need a copy of the chain behind each gate of a shared cluster, not a move.

What the next build changes
---------------------------

The first build meets the power limit and every limit of the specification, and misses three of its own targets. Each fix below changes the layout, so they go together into one new build of the revision, which release 1.2 then rebuilds from an empty build folder.

- The port registers behind the new ``ring_rdata`` gates arrive late: ``u_capture.ring_rdata[52]`` lies 0.426 ns after the mean at slow, and the timing ECO stage found no leaf within reach. The tree stage will balance port registers within 0.10 ns in place of 0.15 ns, and give the new bank gates of port registers their own balance pass before the port-register moves.
- The chains in front of the 70 root bank gates run at the full clock rate (0.67 mW). OpenSTA gives every gate's enable at least 1.86 ns of setup slack at slow on ``core_clk`` in this layout, so the delay that keeps 0.5 ns of that slack can sit behind each gate (review row L1 asks for exactly this bound). Where one chain feeds a cluster of gates, each gate gets its own copy of that delay behind it, since the tenth trial showed that moving only the chains that feed one gate moves too few cells. Chains that carry an SRAM tap stay where they are (row L3).
- A repair buffer of global placement lies 1.6 um inside the keep-out. The revision's placement stage will keep buffers that repair inserts out of the keep-out before it saves the database.
- The balance loop will halve each correction after the third round, since it ended with 25 branches still moving and 0.006 ns of skew to spare.
