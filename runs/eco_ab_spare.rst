Spare cells on the routed eco_ab
================================

Revision ``eco_ab_spare`` is ``eco_ab`` with islands of tied-off spare cells in free sites, so that a change after the base layers are taped out can be made in metal only (``doc/spec.rst``, Spare cells). The run below placed 88 islands on the layout of its time; the release 1.3 layout has 90. Its RTL and synthesis are those of ``eco_ab``. The stage is ``flow/drm_scanner/spare_cells.tcl`` on ``build/drm_scanner/eco_ab/final.odb``, run with the environment of the ``eco_ab_spare`` rule in ``flow/eco.mk`` at 6 threads.

What the stage did
------------------

The stage removes the fill, places the islands on a staggered 260 um grid and at extra points in the trellis, acquisition, scorer and ring node, legalizes the new cells with every existing cell locked, ties every spare input to an island tie cell, routes the tie nets incrementally, repairs antennas, and fills the rows again.

.. code-block:: text

   spare_cells: 62 grid islands at a pitch of 260 um in rows 225.2 um apart, 23 moved out of a macro or the keep-out, 8 dropped
   spare_cells: 10 islands for u_viterbi.u_trellis (640 cells, radius 70 um)
   spare_cells: 7 islands for u_acquisition (2929 cells, radius 130 um)
   spare_cells: 0 existing cells moved, 0 new cells shifted by the legalizer
   spare_cells: 88 islands, 1584 spares and 440 tie cells, 23311 um2 (2.34% of the standard-cell area)
   spare_cells: nearest island at most 149.5 um from any standard cell (_47716_), median 72.0 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 2,025: 1,584 spares, 440 tie cells and one antenna diode on the existing net ``fft_start``, whose wire the router moved
   * - Cells moved, resized or removed
     - 0 of 61,035 placed
   * - Nets routed by the stage
     - 440 tie nets, none longer than 78 um between cell centres
   * - Worst setup over modes and corners
     - 0.999 ns before, 0.997 ns after
   * - Worst hold
     - 0.054 ns before, 0.053 ns after
   * - Run time
     - 30 minutes at 6 threads

The first version of the islands had one NAND2 and one NOR2 and no diodes (1,218 spares, 2.03% of the standard-cell area). A trial mapping of ECO C onto it left 6 NAND2 and NOR2 gates without a spare within reach, and a trial metal-only route left one new net at an antenna ratio of 230 against 200, which jumpers alone did not mend. The islands were therefore given a second NAND2 and NOR2 and two spare diodes each. Both trials ran in scratch folders and are not part of any revision.

Sign-off
--------

``signoff/drm_scanner-eco_ab_spare.toml`` includes the same locked limits and keeps the pins, pin order, outline, clock tree and placement of ``eco_ab``'s routed database. Its only exception is the 88 spare flip-flops, which the frozen check counts as new clock sinks although their clock pins are tied low. Structure flagged no spare output or input, so no ``[[allow]]`` entry is needed.

The main figures were recorded with a full ``signoff run --record`` (``build/signoff/record_eco_ab_spare``), which gave SIGNOFF PASS with 31 checks, and the release run followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_ab``
     - ``eco_ab_spare``
   * - Setup at slow, hold at fast
     - +0.999 ns, +0.054 ns
     - +0.997 ns, +0.053 ns
   * - Port-register skew on ``core_clk``
     - 0.295 ns
     - 0.295 ns
   * - Placed cells, cells added and moved
     - 61,861 (base), 105 added, 0 moved
     - 63,052, 1,848 added (sign-off leaves the 177 diodes out of the count), 0 moved
   * - Nets rerouted
     - 305
     - 836, the 440 tie nets and the wires of neighbours that the router moved
   * - Power on the workload run, static drop
     - 20.46 mW, 0.11%
     - 20.46 mW, 0.11%
   * - Coverage, mutants
     - 98.07% and 96.56%, 86.7% and 85%
     - the same, since the RTL and bench are those of ``eco_ab``

The release run gave SIGNOFF PASS with 32 checks and record 17 of 17 (``build/signoff/release_eco_ab_spare``). Of the project's own checks, the four-state run, the view read-back (clock-to-output of ``m_axis_event_tvalid`` 5.009, 3.154 and 2.167 ns) and the current density pass. The floorplan target check failed at first, because it counted the 88 spare flops as scan registers on no chain. It now leaves out a spare flop whose clock is still on a spare tie net, and passes (lengths 768, 768, 779, 768, 768, 768, 759, 748, 217 and 678 of 7,021). It still fails when a spare flop's clock is put on a clock net without a chain, which a copy of the database with ``spare_r0c00_flop_0`` clocked from a ``core_clk`` leaf showed.

The scan shift test failed at first for the same reason: ``tests/scan/chain_lengths.py`` counted 7,109 scan registers in the netlist against 7,021 on the chains. It now leaves out a spare flop whose clock pin is on a spare tie net, fails on a copy of the netlist with one spare flop clocked from a leaf (7,022 against 7,021), and on ``eco_ab_spare`` shifts through all 10 chains and 7,021 registers (SCAN PASS).
