ECO C in metal only on eco_ab_spare
===================================

Revision ``eco_abc`` is ECO C (``doc/spec.rst``, ECO C) on the routed ``eco_ab_spare``, made with wires and vias only on the spare cells placed there. The RTL and test change is ``eco/eco_c.patch`` after ``eco/eco_a.patch`` and ``eco/eco_b.patch``. The patched RTL is synthesized onto the spare types only (``SYNTH_CELLS`` in ``flow/eco.mk``), and the stage ``flow/drm_scanner/eco_metal.tcl`` compares it with the synthesis of ``eco_ab`` as the functional ECO stage does, gives the new gates spares (``flow/lib/spare_assign.py``), unties the used inputs, routes the changed nets and repairs antennas with jumpers and spare diodes. The run below was made with the environment of the ``eco_abc`` rule in ``flow/eco.mk`` at 6 threads, with the stage of commit c3931ae.

What the stage did
------------------

.. code-block:: text

   eco_patch: 0 new registers, 0 removed, changed inputs: {'register': 36}
   eco_patch:   u_acquisition.peak_mode\[1\] is 231 um from eco_abc_cell_25: inverting _07340_ 6 um away
   eco_patch: 39 cells to add ({'logic': 39}), 39 nets, 36 inputs reconnected, 0 registers removed
   spare_assign: 39 gates, wire cost 27037 um nearest-first, 20121 um after moves and swaps
   spare_assign: worst slack 0.06 ns by wire length, 0.07 ns after timing moves (estimate)
   spare_assign: eco_abc_buffer_1 takes 4 new gates off _07335_ (1.47 ns before the change), worst slack 0.07 to 0.67 ns (estimate)
   spare_assign: eco_abc_buffer_2 takes 3 new gates off _07340_ (1.32 ns before the change), worst slack 0.67 to 0.72 ns (estimate)
   spare_assign: eco_abc_buffer_3 takes 2 new gates off _07341_ (1.32 ns before the change), worst slack 0.72 to 0.97 ns (estimate)
   spare_assign: eco_abc_buffer_4 takes 2 new gates off u_acquisition.peak_mode\[0\] (1.46 ns before the change), worst slack 0.97 to 1.00 ns (estimate)
   spare_assign: eco_abc_buffer_1 also takes 1 existing loads off _07335_, which the fanout limit of 8 would otherwise exceed; worst slack 0.94 ns (estimate)
   eco_metal: 43 gates on spares
   eco_metal: 85 nets to route again
   eco_metal: 0 nets over the antenna ratio after 0 jumper rounds and 0 diode rounds

The changed registers are the 36 upper bits of the four stored peak positions ``u_acquisition.best_n``, whose input now adds the offset of the mode (bits 0 to 2 of every offset are 0). The addition reads the peak position register and the decoded mode. The comparison found the decoded mode nets of the database in the acquisition's mode logic, which also feeds the peak metric, with 1.3 to 1.5 ns to spare; four spare buffers take the new gates off them. The decode net ``_07335_`` already had the Liberty's limit of 8 loads, so its buffer also takes the existing input ``_43969_/B2``, the one nearest to it. The 43 spares come from 10 islands: 11 from ``spare_acquisition_0``, 8 each from ``spare_r2c01`` and ``spare_acquisition_4``, 5 from ``spare_r3c02``, 3 each from ``spare_viterbi_0`` and ``spare_r3c01``, and 5 from four others, from 10 to 508 um from the place that the comparison gave each gate (median 158 um). The picture ``runs/drm_scanner_eco_abc_spares.png`` marks every island in blue and each used spare in red.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized or moved
     - 0 of 205,491 instances
   * - Spares used, of those placed
     - 43: 8 XOR2, 7 XNOR2, 7 inverters, 5 NOR2, 5 OAI21, 4 NAND2, 3 AOI21 and 4 ``sg13g2_buf_4``; no diode, mux, delay cell or flip-flop. 1,541 spares left (``spare_usage.txt``)
   * - Nets rerouted by the stage
     - 85
   * - Worst setup over modes and corners
     - 0.997 ns before, 0.693 ns after (functional mode, slow)
   * - Worst hold
     - 0.053 ns before, 0.053 ns after
   * - Nets of the change, worst setup and hold through their pins
     - 1.322 ns and 0.138 ns before, 0.693 ns and 0.161 ns after
   * - New logic, worst setup at the ``best_n`` inputs
     - 7.978 ns before (a wire from ``peak_n``), 1.246 ns after
   * - Run time
     - 14 minutes at 6 threads

The worst path after the change is an existing one, ``u_acquisition.peak_mode[0]`` through the mode decode into ``u_acquisition.best_metric[27]``, which had 1.472 ns before: the decode net ``_07335_`` carries the input of ``eco_abc_buffer_1`` and its wire. The timing figures come from the stage's own extraction (``flow/lib/eco_measure.tcl``), which gave sign-off's slack on ``eco_ab_spare`` to the picosecond.

Sign-off
--------

``signoff/drm_scanner-eco_abc.toml`` includes the same locked limits, freezes ``base_layers``, pins, pin order, outline, clock tree and placement of ``eco_ab_spare``'s routed database with no exception, and holds ``cells_added`` and ``cells_moved`` to 0. ``equiv`` compares the layout with the synthesis of the patched RTL onto the spare types, and ``rtl`` with the patched RTL. A full ``signoff run --record`` (``build/signoff/record_eco_abc``) gave SIGNOFF PASS with 31 checks and wrote the revision's rows of ``runs/signoff.csv`` (9401f6c); ``signoff run --release`` (``build/signoff/release_eco_abc``) then gave SIGNOFF PASS with 32 checks, record 17 of 17. The layout is that of the stage run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_ab_spare``
     - ``eco_abc``
   * - Setup at slow, hold at fast
     - +0.997 ns, +0.053 ns
     - +0.693 ns, +0.053 ns
   * - Worst setup path
     - ``u_scorer.signal_msb[0]`` to ``u_scorer.log_difference[25]``
     - ``u_acquisition.peak_mode[0]`` to ``u_acquisition.best_metric[27]``
   * - Port-register skew on ``core_clk``
     - 0.295 ns
     - 0.295 ns
   * - Cells added, removed, resized, moved; nets rerouted, as sign-off counts them
     - against ``eco_ab``: 1,848 added, 0 moved
     - against ``eco_ab_spare``: 0, 0, 0, 0; 98
   * - Antenna, DRC (main rules), LVS, electrical
     - pass
     - pass
   * - Static IR drop, power on the workload run
     - 0.11%, 20.5 mW
     - 0.11%, 20.5 mW
   * - Coverage, mutants (all, control)
     - as ``eco_ab``
     - 98.08% and 96.57%; 86.7% and 80%

The project's own checks on the layout passed, run with the commands of the ``signoff`` rule in ``flow/eco.mk``: the four-state run of the patched RTL, scan shift through all 10 chains and 7,021 registers with the 88 tied-off spare flops left out, the views read back (clock-to-output of ``m_axis_event_tvalid`` 5.009, 3.154 and 2.167 ns at slow, typical and fast), current density of every grid segment (worst 0.25 of the limit) and the floorplan targets on the final layout.

Sign-off counts 98 rerouted nets where the stage counts 85: the stage counts the nets whose pins changed, and sign-off also the nets whose wires the router moved around them.

``make signoff REVISION=eco_abc`` in a clean checkout at c3931ae, with the build of the earlier ``make signoff`` run there, rebuilt ``eco_a`` and ``eco_ab`` (the stage script ``flow/lib/eco_patch.py`` had changed) byte for byte as delivered, kept ``eco_ab_spare``, and built ``eco_abc`` through ``make`` byte for byte the database that was signed off.

How the change came to close
----------------------------

Six stage runs on the same database, in scratch folders, led to the stage as it stands. The first form of the RTL change subtracted the lead at the start load, on a path that follows the mode decision and the read of the stored positions and had 2.04 ns to spare. Mapped onto the spare types it took 93 gates, 15 of them in a row on that path, and with each gate on the nearest unused spare to its own place, the path missed by 8.128 ns (the stage at 4d5392c). The RTL change was then moved to the store of the peak position, a whole cycle between registers, where the addition takes 39 gates (31d04d5), and the assignment was rebuilt in steps:

.. list-table::
   :header-rows: 1

   * - Spare assignment
     - Spares
     - Worst setup after
     - Where
   * - Gates where their nets pull them, the nearest free spare there, then moves and swaps for wire length
     - 39
     - −0.107 ns
     - new logic, ``peak_mode[1]`` to ``best_n[3][11]``
   * - As above, then moves and swaps for the slowest chain of new gates alone
     - 39
     - −0.361 ns
     - existing logic, ``peak_mode[0]`` to ``best_metric[27]``, through decode nets that the new gates stretched
   * - Moves and swaps for the worst slack, timed from the stage's arrivals and required times, each existing net charged for the load it gains
     - 39
     - +0.162 ns
     - existing logic, the same path
   * - As above, each existing driver charged by its own strength and with the loss of the decode nets that feed it, at 1.5 times that, and one spare buffer
     - 40
     - +0.334 ns
     - new logic, ``peak_mode[1]`` to ``best_n[3][11]``
   * - As above, the charge calibrated on the runs above, and four spare buffers
     - 43
     - +0.726 ns
     - existing logic, ``peak_mode[0]`` to ``best_metric[27]``; sign-off's ``electrical`` check failed, since ``_07335_`` had 9 loads against the limit of 8
   * - As above, with every net held to the fanout limit
     - 43
     - +0.693 ns
     - existing logic, the same path

Each run took 14 to 25 minutes. The assignment's own estimate of the worst slack came within 0.2 ns of the routed result where an existing net bound it and read 0.33 ns high where the new logic bound it, so a goal of 1.0 ns is set for it (``spare_slack_goal``).

Trial of a new register on a spare flop
---------------------------------------

ECO C adds no register, so the stage's path for one was tried once on a change made only for that, in a scratch folder: a register ``trial_nonzero_q`` that delays ``best_remainder_nonzero`` into the ``found`` decision, on the routed ``eco_abc``, at 3 threads (stage of c3931ae). The comparison hung its clock on the leaf ``clknet_leaf_3_acquisition_clk_regs`` 30 um away, put it into scan chain 1 between ``u_acquisition.stage_kind[5]`` and ``u_fft.read_count[10]``, and took its constant reset level from an existing tie-high cell 36 um away, since the islands hold tie-low cells only. The register took ``spare_r4c01_flop_0``, 5 um from its place, and 14 gates and one spare buffer took other spares; the buffer carries the new scan enable load off a scan enable net that already had 8 loads. Three jumper rounds and one spare diode cleared an antenna on the new register's output. The stage listed the spare flop under the frozen check's exceptions, added and moved no cell, and gave 0.725 ns of setup and 0.054 ns of hold; it took 79 minutes, most of it in the five detailed routes of the antenna repair. The trial was not signed off, and its scan chain was not shifted in simulation.

What went unchecked
-------------------

The spare diodes were not needed by ECO C; their path ran in the stage at 4d5392c, which used two, and in the trial above. The kit's extra DRC rules and density deck were not run on ``eco_abc``.
