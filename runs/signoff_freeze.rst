Whole sign-off run of the frozen base
=====================================

``signoff run signoff/drm_scanner.toml -j 10 --record`` ran on the base built by ``make gds finish THREADS=8`` from the frozen RTL and the synthesis of commit fc53756 (45,637 logic cells). Every check reported. The run took 1,112 s and gave SIGNOFF FAIL on three checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim, goals, faults
     - pass (bench 17 of 17, coverage 97.96% lines and 96.33% branches, mutants 90% and 80%, throughput 504 steps per 1,000 cycles, both planted faults caught)
   * - rtl, equiv
     - pass, every point proved
   * - placement, macros, grid, routing, antenna, power, ir
     - pass (20.7 mW, drop within 3% on both rails with the TopMetal2 feed points)
   * - drc, lvs
     - pass, the kit's main rules without the extra ones, SRAMs as black boxes
   * - slack, corners, parasitics, electrical, sdc, constrained, exceptions
     - pass in both modes at every corner, setup +0.870 ns at slow, hold +0.028 ns at fast
   * - structure
     - fail, the 11 ``fe_rate`` bits listed as constant outputs are now driven by registers of their own, so the ``[[allow]]`` entry matched nothing and was removed
   * - crossings
     - fail, the entry ``u_capture.read_binary[4]`` matched nothing, because synthesis no longer shares the top bit of the Gray and binary read pointers; the name was removed
   * - clocks
     - fail on port skew at slow in the functional mode
   * - record
     - N/A, 15 figures written to ``runs/signoff.csv``

``--only structure,crossings`` passed on the same database after the two configuration changes.

The miss in ``clocks``::

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.54063 ns (at most 0.5), m_axis_event_tvalid$_DFFE_PN0P_/CLK at 3.683,
        mean 4.223; 2 of 54 port registers over

The event stream's ``tvalid`` register and ``u_event_out.fill[1]`` hang on an upper branch of the ``core_clk`` tree, about 0.4 ns ahead of the leaves that clock the other port registers. The tree builder does not balance port registers against each other, and the routed base of commit 75853a4 had passed by a small margin. The fix is a step in the timing ECO stage (``runs/eco_timing.rst``).
