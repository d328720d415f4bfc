Base closure at 2,580 x 1,612 um
================================

The base was rebuilt on the outline that gives 46% over the core less the keep-out, with one cell Liberty for every stage, the ``DEC_CYCLES`` fix (freeze moved to d40826b), port registers balanced in the tree stage, clock gates moved to their registers, and a power grid derived from the block's current. The flow ran once from synthesis (``make gds finish views THREADS=8``), and the timing ECO stage ran a second time after the first sign-off run.

The first sign-off run of the rebuilt base failed two checks. ``ir`` could not start, because the committed feed points still lay on the old straps, and ``electrical`` found ``u_deint_ram`` output ``A_DOUT[6]`` loaded with 65.27 fF against its 64 fF limit at slow. The flow's repair had read that load a few percent lower. The feed points were written again (``make power-sources``), and the timing ECO stage now buffers any output that its own extraction, sign-off's rules and corner scaling, finds over its capacitance limit. It placed one ``sg13g2_buf_4`` 5 um from the SRAM pin. The second run, ``make signoff THREADS=6 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` at commit 1d08cb7, gave SIGNOFF PASS with 30 checks and renewed ``runs/signoff.csv``. Four-state run, scan shift (10 chains, 7,032 registers), view read-back, current density and floorplan targets passed in the same command.

.. code-block:: text

   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS drm_scanner: 30 passed; not applicable: frozen, rebuilt, levels, record
   check: PASS utilization        46.06% (cells 824053 um2, macros 813093 um2, target 46% within 0.2 points)

Before and after
----------------

Before is the sign-off run of the 2,560 x 1,600 um base (``runs/signoff_freeze.rst``, commit 9f6b538), after is the run above. Slack is sign-off's, per mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,560 x 1,600 um
     - 2,580 x 1,612 um
   * - Setup, functional, slow / typical / fast
     - +0.870 / +2.872 / +3.655 ns
     - +0.877 / +2.583 / +3.467 ns
   * - Setup, shift, slow
     - +19.150 ns
     - +18.905 ns
   * - Hold, functional, slow / typical / fast
     - +0.294 / +0.151 / +0.059 ns
     - +0.272 / +0.155 / +0.050 ns
   * - Hold, shift, fast
     - +0.059 ns
     - +0.050 ns
   * - Port skew, worst clock and corner (limit 0.5 ns on ``core_clk``)
     - 0.463 ns
     - 0.292 ns
   * - ``core_clk`` insertion at slow, sign-off's mean
     - 4.223 ns
     - 3.965 ns
   * - Clock skew
     - 0.999 ns
     - 0.821 ns
   * - Clock-pin slew at typical
     - 67.5 ps
     - 66.0 ps
   * - Static IR drop
     - 0.05% (0.58 mV)
     - 0.11% (1.37 mV)
   * - Wire length
     - 2,708,213 um
     - 2,681,325 um
   * - Standard-cell area, final
     - 1,008,874 um2
     - 1,005,860 um2
   * - Logic cells, synthesis
     - 45,637
     - 45,885
   * - Utilization at global placement
     - 46.69%
     - 46.06%
   * - Power on the workload run
     - 20.66 mW
     - 20.39 mW
   * - DRC markers (main rules)
     - 0
     - 0
   * - Trellis steps per 1,000 cycles
     - 504
     - 500

Clock trees
-----------

``flow/drm_scanner/clock_report.tcl`` on the final database (extracted by the flow) meets every target of the specification in both modes and at both corners: ``core_clk`` insertion 4.09 ns and skew 0.86 ns at slow, port registers 0.31 ns from the mean at slow and 0.16 ns at fast in the functional mode, and an SRAM lead of 0.72 to 1.11 ns at slow. ``deint_ram`` has the least lead, 0.72 ns against the lower bound of 0.70 ns, because its earliest tap lies behind the demapper's gate, and it misses the aim of 1.0 ns.

Moving the clock gates to the middle of their registers took insertion at the tree stage from 4.48 to 4.23 ns and the farthest port register from 0.74 to 0.40 ns, before the port registers were balanced. The longest chain of delay buffers is still 24. It sits ahead of the tree of ungated ``core_clk`` registers, which the tree builder delays to match the ``u_cg_viterbi`` branch: 788 registers and nine nested gates, reached 1.8 ns after the port, with 1.9 ns from the gate to its registers. A tree with buffers every 200 um in place of 100 cut insertion to 3.90 ns but raised clock-pin slew at slow to 0.27 ns, skew to 1.06 ns, and took 0.4 ns of setup slack, so it was not kept.

Still open
----------

- The block has no metal fill, and the density rules fail on the block alone (``runs/decks.rst``). The integration notes state what the SoC's fill must bring.
- The tree stage's port-register search prints ``STA-2204`` errors for paths without a clock, which it skips.
