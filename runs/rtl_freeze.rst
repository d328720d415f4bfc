RTL freeze
==========

The RTL was first frozen at commit 98db8aa and the freeze moved to commit d40826b for one change, below. Every file under ``rtl/`` was last changed at one of these commits. From here on a functional change reaches the base only as an ECO on the routed database, with its RTL change as a patch under ``eco/``. The synthesis script changed after that commit (``runs/rtl_comparison.rst``), and the figures below come from its netlist.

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

Change after freeze
-------------------

``DEC_CYCLES`` and the forward cycles of each ``BLOCK_DONE`` event started counting at the end of the first trellis step, so that N steps read 2N - 1 cycles with 32 ACS units, and the workload run reported 504 steps per 1,000 cycles, above the architecture's bound of 500. The interface defines the count from the first to the last forward step, both counted. ``rtl/viterbi.sv`` now starts the count at the first ACS cycle of the first step (commit d40826b), and ``tb/event_monitor.sv`` checks every ``BLOCK_DONE`` event for exactly 64 / ``ACS_UNITS`` cycles a step. The monitor fails on the RTL of 98db8aa (155 cycles for 78 steps) and passes on d40826b. The workload run then reports 500 (``signoff run --only bench``).

.. list-table::
   :header-rows: 1

   * - Item
     - Freeze at 98db8aa
     - Freeze at d40826b
     - Run
   * - Logic cells, buffers and ties aside
     - 45,637
     - 45,885 (7,032 flip-flops, 147 clock gates)
     - ``make synth``; the second also takes the platform's cell Liberty
   * - Standard-cell area at placement start
     - 821,297 um2
     - 824,053 um2
     - ``flow/check/floorplan_targets.tcl`` on ``global_place.odb``
   * - Outline
     - 2,560 x 1,600 um
     - 2,580 x 1,612 um
     - same run
   * - Utilization over the core less the keep-out
     - 46.7%
     - 46.06%
     - same run
   * - Trellis steps per 1,000 cycles
     - 504
     - 500
     - ``signoff run --only bench``, workload run

The utilization check now holds 46% within 0.2 points. On the global placement of the 2,560 x 1,600 um base it fails:

.. code-block:: text

   check: PASS outline            die 2560.00 x 1600.00 um
   check: FAIL utilization        46.69% (cells 821297 um2, macros 813093 um2, target 46% within 0.2 points)

