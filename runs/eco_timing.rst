Timing ECO on the frozen base
=============================

The routed frozen base missed one sign-off bar (``runs/signoff_freeze.rst``): two port registers of ``core_clk`` sat more than 0.5 ns ahead of the port registers' mean clock arrival. Hold at fast was met by only 28 ps. Both are mended on the routed database by the stage ``eco_timing`` (``flow/drm_scanner/eco_timing.tcl``), which ``make finish`` now runs after detailed routing. It times with the Liberty and the extraction that sign-off uses, scaled to 1.12 and 0.88 of the nominal capacitance, and copies the database unchanged when nothing needs mending.

The stage's lines for the port registers::

   eco_timing: core_clk has 19 port registers, mean clock arrival 4.262 ns, farthest 0.395 ns from it
   eco_timing: m_axis_event_tvalid$_DFFE_PN0P_/CLK at 3.867 ns, -0.395 ns from the mean, has no leaf nearer it within
               200 um and gets a clock buffer of its own
   eco_timing: u_event_out.fill\[1\]$_DFF_PN0_/CLK moved from clknet_5_6_0_core_clk_regs to clknet_leaf_7_core_clk_regs,
               -0.389 ns from the mean before, about 0.237 ns after

Both registers hang on an upper branch of the tree. A register may only move to a leaf with fewer than six sinks that is driven through buffers from the same clock gate or port, so the function does not change. ``tvalid`` had no such leaf within 200 um and got an ``sg13g2_buf_1`` ahead of its clock pin. The stage counts fewer port registers than sign-off (19 against 54 on ``core_clk``), because it follows input ports only to registers' data pins. Both miss the 0.5 ns bar in sign-off's count as well.

Hold was then repaired to a margin of 50 ps, and every endpoint still under it got a delay cell of its own. Three cells were added and eight nets rerouted, with no router or antenna violation left. The run took 13 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ns)
     - Hold before (ns)
     - Setup after (ns)
     - Hold after (ns)
   * - func, slow
     - +0.870
     - +0.231
     - +0.870
     - +0.294
   * - func, fast
     - +3.656
     - +0.028
     - +3.650
     - +0.059
   * - shift, slow
     - +19.147
     - +0.231
     - +19.147
     - +0.294
   * - shift, fast
     - +20.170
     - +0.028
     - +20.167
     - +0.059

The figures are the stage's own reports. The stage loads both corners in one session, and during development its slack came within 6 ps of sign-off's.

Sign-off of the result
----------------------

``make gds finish views`` then installed the stage's output as the base, and ``signoff run signoff/drm_scanner.toml -j 10 --record`` gave SIGNOFF PASS in 1,507 s: 30 checks passed, and ``frozen``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge. ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen base
     - After the stage
   * - Port skew, ``core_clk``, slow
     - 0.541 ns (``m_axis_event_tvalid``), fail
     - 0.463 ns (``u_scorer.mem_rdata[46]``), pass
   * - Setup, functional, slow
     - +0.870 ns
     - +0.870 ns
   * - Hold, fast, both modes
     - +0.028 ns
     - +0.059 ns
   * - Cell area
     - 1,008,830 um2
     - 1,008,874 um2
   * - Power on the workload run
     - 20.66 mW
     - 20.66 mW

The port skew passes with 37 ps to spare. The farthest register is now the SRAM read register of the table, which the stage does not count as a port register. Its own checks passed on the same database: scan shift through all 10 chains (7,032 registers), the view read-back, the four-state run and the floorplan targets on the final layout.

``make signoff THREADS=8`` at commit 9f6b538 then rebuilt nothing and ran the command without ``--record``: SIGNOFF PASS with 31 checks, ``record`` among them (17 of 17 figures within 2% of ``runs/signoff.csv``). It then ran the four-state run, the scan shift simulation, the view read-back and the floorplan targets on ``global_place.odb`` and on the final layout, and all of them passed.
