Routed base at commit 75853a4
=============================

This run took the RTL of commit 98db8aa (unchanged since) through the whole flow in ``build/drm_scanner`` with ``make gds finish THREADS=8``, after placement had started to buffer every port and the hold margin had risen to 0.1 ns. Synthesis gave 45,292 logic cells. The GDS is ``build/drm_scanner/base/final.gds`` and the picture is ``drm_scanner_routed.png`` beside this record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Setup WNS slow
     - Hold WNS
     - Notes
   * - Placement
     - 64 s
     - +0.771 ns
     - −0.675 ns
     - placement parasitics, before the tree
   * - Clock trees
     - 270 s
     - +0.318 ns
     - +0.091 ns
     - −0.379 and −0.972 ns before repair
   * - Global route
     - 541 s
     - −0.053 ns
     - +0.060 ns
     - no overflow, one antenna diode
   * - Detailed route and fill
     - about 30 min
     - +0.549 ns
     - +0.038 ns slow, −0.017 ns fast
     - violations 11,671, 2,752, 2,051, 36, 0

The routed figures are the flow's own reports on the extracted parasitics (``clock_report: final``). Shift mode has 18.9 ns of setup slack at slow. Detailed routing needed four passes and ended with no violation, and signals use Metal2 to Metal5 only (783, 1,273, 353 and 287 mm of wire). Nothing of the block lies on TopMetal2 or in the keep-out.

Clock trees at slow in the functional mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min, mean, max (ns)
     - Largest leaf fanout
   * - ``core_clk``
     - 6,075
     - 3.60, 4.11, 4.61
     - 6
   * - ``sample_clk``
     - 666
     - 1.15, 1.26, 1.33
     - 5
   * - ``ring_clk``
     - 217
     - 1.01, 1.06, 1.17
     - 5

Every SRAM clock pin leads the registers that drive it by 0.99 to 1.19 ns at slow, except ``deint_ram`` at 0.68 ns, whose earliest tap is the output of the demapper's clock gate. The largest clock-net fanout is 8.

Two endpoints miss hold at the fast corner by up to 17 ps (``u_equalizer.sample_q[1]`` and ``sample_i[8]``, from the FFT's read register). The hold repair ran at a 0.1 ns margin on the estimated parasitics, and the extracted ones took the rest. These are left for a hold fix on the routed database. The whole sign-off run on this database is recorded in ``runs/signoff_base.rst``.
