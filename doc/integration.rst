Integration notes
=================

This page is for the SoC team that places ``drm_scanner``. The block is delivered as a hard macro with its GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and SDC, built by ``make`` from this repository.

Placement
---------

The block is a 2,560 x 1,600 um rectangle with its long edges north and south. The north-east corner, 896 x 464 um, is a keep-out for the second tuner's PLL and its VCO. The block has no cell, signal wire or supply strap there, and you can place the PLL in it. The PLL's own routing must stay inside that corner or above TopMetal1.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``s_axis_sample_*``, ``fe_*``, ``sample_clk``, ``sample_rst_n``
   * - South, west end (first 160 um)
     - ``ring_*``, ``m_axis_event_*``, ``scan_*``, ``test_mode``, ``ring_clk``, ``ring_rst_n``
   * - South, between ``gain_ram`` and ``deint_ram``
     - ``core_clk``, ``core_rst_n``

Signal pins are on Metal2 to Metal4. The block routes signals on Metal1 to Metal5 only.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are its TopMetal1 straps, which run north-south. TopMetal2 belongs to the SoC, and the block draws nothing on it. Feed the block from TopMetal2 straps that run east-west across it, one ``VDD`` and one ``VSS`` strap in every 150 um, with vias to TopMetal1 wherever they cross a strap of the same net. The block's static drop of at most 3% on each rail is analyzed with current fed only at those crossings, so a coarser SoC grid needs a new analysis. The SoC's own drop adds to the block's.

Clocks and resets
-----------------

Drive ``core_clk``, ``sample_clk`` and ``ring_clk`` from independent sources. The block makes no assumption about their phase. Each reset can be asserted at any time, asynchronously, and must stay low for the minimum time in ``interface.rst`` with all three clocks running. Release at power-up needs no particular order.

Timing at the boundary
----------------------

Port budgets are given as delays outside the block, counted from the mean clock arrival at the block's port registers. The block's insertion delay is reported in ``runs/`` for each clock and corner. Every port assumes a driver of ``sg13g2_buf_4`` and a load of 20 fF.

Test
----

In the shift mode ``scan_en`` and ``test_mode`` are 1 and the tester drives every clock port at 25 MHz. Chains 0 to 7 run on ``core_clk``, chain 8 on ``sample_clk`` and chain 9 on ``ring_clk``. In test mode every reset synchronizer passes its port reset straight through, so the tester controls all resets directly.
