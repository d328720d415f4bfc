Integration notes
=================

This page is for the SoC team that places ``drm_scanner``. The block is delivered as a hard macro with its GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and SDC, built by ``make`` from this repository.

Revisions
---------

Six revisions of the block share one outline, pin placement and power grid. The first five also share one clock tree. The cell counts below are those of the release 1.3 layouts. Another build of the same commit can differ by a few cells (``README.md``, Open).

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - Layout
   * - ``base``
     - The frozen RTL
     - Built by ``make`` from synthesis
   * - ``eco_a``
     - ECO A: state 0 starts each FAC and SDC block 256 ahead, and traceback starts from state 0
     - ECO stage on the routed base: 21 cells added, 934 removed, none moved
   * - ``eco_ab``
     - ECO A and ECO B: ``ECC_DOUBLE`` (0x0B) and ``ECC_CORRECTED`` (0x0C) report the table's errors
     - ECO stage on the routed ``eco_a``: 100 cells added (11 registers), 38 removed, none moved
   * - ``eco_ab_spare``
     - As ``eco_ab``
     - Spare-cell stage on the routed ``eco_ab``: 90 islands of tied-off spare cells, 2,070 cells added, none moved
   * - ``eco_abc``
     - ECO A, ECO B and ECO C: the symbol start is reported 56, 48 and 8 samples early in modes B to D
     - Metal-only stage on the routed ``eco_ab_spare``: 41 spare gates and 1 spare buffer used, no cell added or moved
   * - ``low_power``
     - As ``eco_abc``
     - Built from synthesis with a clock tree of small cells and the RTL change of ``eco/low_power.patch``, with spare islands as in ``eco_ab_spare``

Take ``eco_abc``. Its base layers are those of ``eco_ab_spare``, cell for cell (sign-off's ``frozen`` check keeps them), and it makes ECO C in metal only on the spare cells placed there, so its function is that of ``eco_ab`` with the symbol start reported 56, 48 and 8 samples early in modes B to D. Its views are built by ``make views REVISION=eco_abc`` into ``build/drm_scanner/eco_abc/views``, and its GDS is ``build/drm_scanner/eco_abc/final.gds``. Ports, pins, abstract and supply are those of the base. ``eco_ab_spare`` has the same base layers without ECO C, so the SoC may tape out the base layers first and choose the metal of either revision after. In the base and ``eco_a`` the two ECC registers read 0, and ``eco_a`` decodes a block whose tail does not return to state 0 differently from the base (``interface.rst`` and ``spec.rst``). The timing figures of each revision are in ``README.md``.

``low_power`` can take the place of ``eco_abc`` in the SoC. It has the same ports, pin shapes and places, pin order, outline, keep-out and supply straps (sign-off's ``frozen`` check holds them against ``eco_abc``), the same function at its ports and in every register of ``eco_abc``, and the same port budgets. What differs for you:

- Its layout is new from synthesis, so the masks of every layer differ from ``eco_abc``'s, and its spare islands lie where the spare-cell stage placed them in this layout. Its spare table is ``build/drm_scanner/low_power/low_power/spare_cells.txt``.
- Its views are built by ``make views REVISION=low_power`` into ``build/drm_scanner/low_power/low_power/views``, and its GDS is ``build/drm_scanner/low_power/low_power/final.gds``. Time it with its own Liberty and SPEF, since its clock insertion and clock-to-output differ from ``eco_abc``'s (``runs/low_power.rst``).
- The SRAMs' read enables follow their selects, so an SRAM is never read in a cycle without an access. Six new flops, one in each single-port SRAM wrapper, sit on the scan chains (7,027 flops against 7,021 in the synthesis of ``eco_abc``). Chain lengths are in the revision's scan chain list ``build/drm_scanner/low_power/scan_chains.txt``.
- Its power on the workload run is given in ``README.md``. Its leaves are sized to their load with room for one more flop, so a metal-only change can still join a spare flop to a leaf.

Spare cells and metal-only changes
----------------------------------

``eco_ab_spare`` and ``eco_abc`` carry 90 islands of tied-off spare cells in their base layers, so that every standard cell has an island within 150 um (``spec.rst``, Spare cells, gives their place and area). Besides the spares below, each island has five ``sg13g2_tielo`` cells, 450 in all, that tie the spares' inputs. The spare-cell stage writes their table to ``build/drm_scanner/eco_ab_spare/spare_cells.txt``, and each metal-only change writes it again into its own revision's folder with the spares it used marked ``used_by=`` and the gate they replaced.

.. list-table::
   :header-rows: 1

   * - Type
     - In ``eco_ab_spare``
     - Unused in ``eco_abc``
   * - ``sg13g2_inv_1``
     - 180
     - 170
   * - ``sg13g2_nand2_1``
     - 180
     - 177
   * - ``sg13g2_nor2_1``
     - 180
     - 175
   * - ``sg13g2_a21oi_1``
     - 180
     - 176
   * - ``sg13g2_o21ai_1``
     - 180
     - 176
   * - ``sg13g2_xor2_1``
     - 90
     - 84
   * - ``sg13g2_xnor2_1``
     - 90
     - 81
   * - ``sg13g2_mux2_1``
     - 90
     - 90
   * - ``sg13g2_buf_4``
     - 90
     - 89
   * - ``sg13g2_dlygate4sd3_1``
     - 90
     - 90
   * - ``sg13g2_sdfrbpq_1``, clock and reset tied low, in no scan chain
     - 90
     - 90
   * - ``sg13g2_antennanp``
     - 180
     - 180

A later metal-only change starts from the routed database of the last revision and its spare table. Add its RTL patch under ``eco/`` and a revision to ``flow/eco.mk`` whose stage is ``eco_metal`` and whose ``SYNTH_CELLS`` list the spare types. The stage synthesizes the patched RTL onto those types only, gives each new gate an unused spare of its type within 600 um, reports the gates that have none and maps again without that type, chooses among the spares in reach for wire length and then for the worst slack, puts spare buffers between existing nets with little slack and the new gates on them, unties the used inputs, routes the changed nets, and repairs antennas with jumpers and spare diodes. Keep the change on a path with room: ECO C stores each peak position with its offset already added, a whole cycle between registers, because the same addition at the start load, where 2 ns were free, missed by 8 ns on spare gates. It never adds, removes or moves a cell, so the masks below Metal1 stay as taped out. A spare flop that a change uses must join an existing clock leaf and scan chain, and it is then the only entry under ``[frozen]`` ``except``.

Placement
---------

The block is a 2,580 x 1,612 um rectangle with its long edges north and south. The north-east corner, 903 x 467.48 um, is a keep-out for the second tuner's PLL and its VCO. The block has no cell, signal wire or supply strap there, and you can place the PLL in it. The PLL's own routing must stay inside that corner or above TopMetal1.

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

Fill and density
----------------

The block's GDS contains no metal or Activ fill, and the kit's density rules are judged on the whole chip, so your fill must bring the layers below to density. The figures are those of the block alone, from the kit's density deck on the GDS of ``eco_abc`` in release 1.2 with the block's outline taken as the chip (``runs/decks.rst``). ``low_power`` lies within 0.6 points of ``eco_abc`` globally, and four more of its Metal1 windows fall under 25% (16 of 24, from 8.43 to 24.90%). Local windows are 800 x 800 um at a step of 400 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule and bound
     - Block alone
   * - Activ
     - AFil.g, at least 35% over the chip, and AFil.g2, at least 25% in every window
     - 28.2%, and 12.0 to 23.5% in the 6 windows that take in the keep-out corner
   * - Metal1
     - M1.j, at least 35% over the chip, and M1Fil.h, at least 25% in every window
     - 21.9%, and 8.4 to 21.7% in the 12 windows east of 1,200 um
   * - Metal2 to Metal5
     - M2.j to M5.j, at least 35% over the chip, and M2Fil.h to M5Fil.h, at least 25% in every window
     - 11.8, 14.5, 10.9 and 5.3%, and under 25% in all 24 windows (Metal5 2.0 to 9.4%)
   * - TopMetal1
     - TM1.c, at least 25% over the chip
     - 3.3% (the block's straps only)
   * - TopMetal2
     - TM2.c, at least 25% over the chip
     - 0%

GatPoly and every maximum density pass with the block alone. The abstract obstructs Metal1 to Metal5 over the whole block and TopMetal1 over its straps, so a fill that reads the abstract adds nothing there. Fill the merged GDS instead, keeping TopMetal1 fill 1.64 um from the block's straps, or make up the density around the block. The keep-out corner is empty on every layer, and the windows over it reach their bounds only with the PLL's shapes and your fill there.

Clocks and resets
-----------------

Drive ``core_clk``, ``sample_clk`` and ``ring_clk`` from independent sources. The block makes no assumption about their phase. Each reset can be asserted at any time, asynchronously, and must stay low for the minimum time in ``interface.rst`` with all three clocks running. A reset takes effect at the second edge of each clock that it reaches, so the block's flops and ports are undefined at power-up until the clocks have run for two cycles with the resets low. Release at power-up needs no particular order.

Timing at the boundary
----------------------

Port budgets are given as delays outside the block, counted from the mean clock arrival at the block's port registers. The block's insertion delay is reported in ``runs/`` for each clock and corner. Every port assumes a driver of ``sg13g2_buf_4`` and a load of 20 fF.

Test
----

In the shift mode ``scan_en`` and ``test_mode`` are 1 and the tester drives every clock port at 25 MHz. Chains 0 to 7 run on ``core_clk``, chain 8 on ``sample_clk`` and chain 9 on ``ring_clk``. In test mode every reset synchronizer passes its port reset straight through, so the tester controls all resets directly.

Views
-----

The views are written from the final database into ``build/drm_scanner/<revision>/views``. The GDS is ``final.gds`` beside the database and is built by ``make gds``.

.. list-table::
   :header-rows: 1

   * - Files
     - Content
     - Corner
   * - ``drm_scanner.lef``
     - Abstract
     - Any
   * - ``drm_scanner_slow.lib``, ``drm_scanner_slow.spef``
     - Timing model of the functional mode, parasitics
     - Slow, 1.08 V, 125 °C, maximum RC
   * - ``drm_scanner_typ.lib``, ``drm_scanner_typ.spef``
     - Timing model of the functional mode, parasitics
     - Typical, 1.20 V, 25 °C, nominal RC
   * - ``drm_scanner_fast.lib``, ``drm_scanner_fast.spef``
     - Timing model of the functional mode, parasitics
     - Fast, 1.32 V, -40 °C (SRAM macros -55 °C), minimum RC
   * - ``drm_scanner.v``
     - Netlist without supplies and fill cells
     - Any
   * - ``drm_scanner_pg.v``
     - Netlist with ``VDD``, ``VSS`` and all cells, for LVS
     - Any
   * - ``drm_scanner_func.sdc``, ``drm_scanner_shift.sdc``
     - Constraints of the functional and shift modes
     - Any

Run ``make views`` to rebuild them for the revision in ``REVISION`` and ``make check-views`` to read them back. Each corner is written by a separate OpenROAD session that loads only the cell and SRAM libraries and the extraction of that corner. A session with several corners gives the fast model the clock-to-output of the slow corner.

The abstract's supply pins are the ``VDD`` and ``VSS`` straps on TopMetal1. Metal1 to Metal5 are obstructed over the whole block except the keep-out corner, and TopMetal1 over the area that its straps span. The keep-out corner is free on all layers, and the abstract has nothing on TopMetal2.

The abstract's pins carry no antenna values, so your router's antenna check does not see the gates and wires inside the block. Put a diode beside each input pin of the block and beside each gate that an output drives, as the block does at its own SRAMs. The block's GDS passes the kit's antenna rules on its own, with a driver or diode counted only from the metal that joins it (``make check-antenna``, ``runs/decks.rst``).

The timing models hold ``scan_en`` and ``test_mode`` at 0. They leave out the input drivers of the constraints, and your timer adds its drivers against the pin capacitance of the model. Port delays, loads and on-chip derates are not in the models either, and you apply yours at the SoC. The clock-to-output arcs contain the block's clock insertion delay, so time the models with propagated clocks. With an ideal clock OpenSTA takes the model's clock tree path off each arc. The shift mode has no model. You time it flat with the netlist, the SPEF and ``drm_scanner_shift.sdc``.

Every timing model was written with the cell Liberty that the block was implemented and signed off with, the flow platform's copy of the kit's cells (revision 0.1.3), and the kit's SRAM Liberty. Time the block with the same revision of the cell library, because the kit's revision 0.1.4 has larger pin capacitances.

The kit's only calibrated OpenRCX rules are nominal. The slow and fast SPEF take that extraction with the capacitance multiplied by 1.12 and 0.88 and the resistance unchanged, which are the corners at which the block was closed and signed off.

The SDC files are written by OpenSTA from the constraints as read on the final database with propagated clocks. Each port budget names its reference register (the one nearest the mean clock arrival), and the files need no helper script. They keep the block's driver and load assumptions (``sg13g2_buf_4`` and 20 fF) and are meant for timing the block flat with its netlist and SPEF.

The read-back check (``tests/views/run.sh``) fails unless all views are present, the abstract has nothing on TopMetal2, OpenSTA reads each Liberty file with the same signal ports as the abstract, and the clock-to-output of ``m_axis_event_tvalid`` at 20 fF falls from slow to typical to fast. On the views of the signed-off base (``runs/eco_timing.rst``) it gives 5.472, 3.452 and 2.370 ns.
