Whole sign-off run of the routed base
=====================================

``signoff run signoff/drm_scanner.toml --out build/signoff/drm_scanner`` ran on the routed base of ``runs/base_route.rst`` (RTL of commit 98db8aa, flow of commit 75853a4). The checks below had reported when this record was written. ``drc``, ``gatesim``, ``routing``, ``macros``, ``goals``, ``faults`` and ``record`` had not, because the kit's DRC deck with its extra rules was still running after 50 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage
     - pass (bench 17 of 17 items, coverage 98.0% lines and 96.3% branches)
   * - placement, grid, antenna, parasitics, electrical
     - pass
   * - crossings
     - pass, 7 of 7, with the reset entry of the shift mode taken on its reason
   * - slack, corners, clocks, sdc, constrained, exceptions
     - pass in both modes at every corner
   * - equiv
     - pass, routed netlist against the synthesized one
   * - power, ir
     - pass, with the supplies fed only at the 306 and 304 TopMetal2 crossings
   * - lvs
     - pass, the kit's SRAMs as black boxes
   * - structure
     - failed on 11 constant outputs, the always-zero bits of ``fe_rate``; they are now listed under ``[[allow]]`` with their reason, and ``--only structure`` passes on the same database
   * - mutants
     - open, 25 of 30 over all modules (``signoff/pending``)
   * - rtl
     - fail, 740 of 6,982 registers differ in the random runs (``signoff/pending``)

The tool's line for the ``rtl`` miss::

   fail registers: 740 of 6982 registers' next states differ from the RTL: corrections_done, u_acquisition.hold_tg_im[0], ...
   note: 64 registers of the RTL have no partner: u_demapper.u_deint_ram.wmask[5], ...

``equiv`` proves the routed netlist equal to the synthesized one, so the difference lies between the RTL and synthesis. RTL registers without a partner point at synthesis merging equal registers, which leaves the random runs comparing unmatched state. The next step is to keep registers unmerged in synthesis and repeat the comparison.

The scan shift simulation passed on the routed base (``tests/scan/run.sh build/drm_scanner/base/final.odb``: 10 chains, 6,958 registers, 98 s).
