Placement on the planned outline and on the measured one
=========================================================

The first runs of the project's flow through placement (``make place report check-floorplan``) took the
RTL as it stood in ``design.json`` and the planned outline of 2,330 x 1,456 um. Synthesis gave far more
cells than the 32,000 of the plan, and the floorplan check failed on utilization::

   check: FAIL utilization        55.8% (cells 797828 um2, macros 813093 um2, target 46% within 4)

The cause is the cell count, not the floorplan. With ``ACS_UNITS`` at 64, synthesis reported 48,878 and
then, on a later RTL snapshot, 44,274 logic cells (buffers and ties aside), against 32,000 planned. Scan
replacement brings each flop from 49 to 64 um2, and timing-driven global placement and ``repair_design``
add about 10,000 buffers, mostly on ``scan_en``, the reset trees and high-fanout enables.

The outline was therefore sized from the measured area at placement start. For 1,611,000 um2 of cells and
macros at 46% of the core less the keep-out, with the 1.6:1 shape, the 25 um core inset and the keep-out of
0.35 W x 0.29 H, the die is 2,560 x 1,600 um (keep-out 896 x 464 um). Only ``die_width`` and ``die_height``
in ``flow/config.tcl`` changed, because macro positions, pin windows, the keep-out and the grid are all
derived from them. The plan's outline figures and the planned cell count need the same correction.

.. list-table:: Placed results, functional mode (``make report``)
   :header-rows: 1

   * - Outline
     - RTL snapshot (logic cells)
     - Utilization at global placement
     - Utilization placed
     - Setup WNS / TNS slow
     - Hold WNS slow
     - Setup WNS fast
   * - 2,330 x 1,456 um
     - 48,878, then a later edit
     - 55.8%
     - 57.7%
     - -0.422 / -2.154 ns
     - -0.648 ns
     - 3.590 ns
   * - 2,560 x 1,600 um
     - 44,274
     - 46.1%
     - 47.6%
     - -0.224 / -0.847 ns
     - -0.692 ns
     - 3.379 ns

Note that the two rows come from different RTL snapshots, since the units changed between the runs.
Shift mode meets setup with 18.5 ns to spare at slow. The remaining setup misses are four paths inside
``u_acquisition``, from ``decision[4]`` to ``have_peak[3:0]``, about 40 gates deep::

   Startpoint: u_acquisition.decision[4]$_DFF_PN0_
   Endpoint: u_acquisition.have_peak[3]$_DFFE_PN0P_
                                       -0.224   slack (VIOLATED)

Hold fails only on SRAM inputs, as expected before the clock tree (worst ``u_scorer.mem_wdata[25]`` into
``u_table_ram`` at -0.692 ns slow, -0.287 ns fast). The SRAM clock branches and hold buffers of the clock
tree stage are meant to close these.

Stage times on 6 threads, 2,560 x 1,600 um run: synthesis 85 s, floorplan 7 s, scan replacement 2 s,
power grid 5 s, global placement with chain stitching 325 s, repair and legalization 98 s, reports 90 s
(four sessions). ``signoff run --early`` on the placed database passed ``constrained``, ``sdc`` and
``exceptions`` in 75 s, and a crossings run on it passed with the listed entries.

Not checked in these runs: timing after the clock tree, routing, IR drop and the scan shift simulation. The
layout picture of the second run is ``drm_scanner_placed.png`` beside this record.
