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

What went unchecked
-------------------

The spare flip-flop path of the stage (a new register on a spare flop, its clock on an existing leaf and its scan pins in a chain) was not exercised, because ECO C adds no register. The spare diodes were not needed this time; their path ran in the stage at 4d5392c, which used two.
