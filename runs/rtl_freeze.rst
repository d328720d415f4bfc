RTL freeze
==========

The RTL is frozen as it stands at commit 98db8aa, where every file under ``rtl/`` was last changed. From here on a functional change reaches the base only as an ECO on the routed database, with its RTL change as a patch under ``eco/``. The synthesis script changed after that commit (``runs/rtl_comparison.rst``), and the figures below come from its netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Logic cells, buffers and ties aside
     - 45,637 (7,032 flip-flops, 147 clock gates)
     - ``make synth``, commit fc53756
   * - Standard-cell area at placement start
     - 821,297 um2
     - ``flow/check/floorplan_targets.tcl`` on ``global_place.odb``, commit fc53756
   * - Macro area
     - 813,093 um2 (eight SRAMs)
     - same run
   * - Outline
     - 2,560 x 1,600 um, long edges north and south
     - same run
   * - Utilization over the core less the keep-out
     - 46.7%
     - same run

The derivation is in the specification, section Floorplan. An exact 46% would give a die of about 2,580 x 1,612 um. The outline stays at 2,560 x 1,600 um, on which every earlier placement and route of the block was run.

Items that stay open at freeze:

- The pilot search decides from one symbol, which leaves small margins in modes B and D (design review, row S4). It is not changed before freeze.
- The planned size of 32,000 cells was corrected to about 44,000 at the first synthesis, and 45,637 logic cells are measured now.
