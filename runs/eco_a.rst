ECO A on the routed base
========================

ECO A gives state 0 a start advantage of a quarter of the metric range at the first step of every FAC and SDC block, and starts traceback from state 0 at block end, since both blocks end in tail bits (``doc/spec.rst``, ECO A). The RTL and testbench change is ``eco/eco_a.patch``. The layout change is the stage ``flow/drm_scanner/eco_functional.tcl`` on the signed-off base, ``build/drm_scanner/base/final.odb``, run by ``make finish gds views REVISION=eco_a THREADS=6``.

What the stage did
------------------

``make`` applies the patch to a copy of the sources (``build/src/eco_a``) and synthesizes it with the base's script. ``flow/lib/eco_patch.py`` then compares the base and the patched netlists by simulating every net on seeded random patterns, with the same values at registers, ports and macro outputs of the same name. Structural comparison was of no use, because two syntheses that differ in one start value came out with half the registers' cones remapped. The comparison found:

.. code-block:: text

   eco_patch: 0 new registers, 22 removed, changed inputs: {'register': 8}
   eco_patch:   changed register u_viterbi.metric[8] D
   eco_patch:   changed register u_viterbi.metric[9] D
   eco_patch:   changed register u_viterbi.u_traceback.path_state[0] D
   eco_patch: 17 cells to add ({'logic': 17}), 17 nets, 8 inputs reconnected, 22 registers removed

Bits 8 and 9 of state 0's metric now load 1 at the start of a block (768, which is -256 modulo 1,024), and the six traceback state bits load 0. The best-metric search, with its 22 registers (``best_state``, ``start_state`` and the best metric), lost its load and was swept with the logic that only it read, 922 cells in all, among them a clock gate and its tree buffers. New cells went into free sites next to the cells that they connect to, with every other cell locked. The stage then repaired timing on the touched nets only, rerouted them incrementally, repaired antennas, filled the rows and wrote the database, the DEF and the revision's scan chain list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 19
   * - Cells moved
     - 0 (at most 618, 1% of 61,861 placed cells)
   * - Cells removed
     - 922
   * - Nets rerouted by the stage
     - 750
   * - Registers
     - 7,010 (22 fewer), in the same 10 chains
   * - Run time
     - 28 minutes at 6 threads

The state-zero metric path, the add-compare-select loop into ``u_viterbi.metric[0]`` to ``[9]``, had 3.689 ns of setup slack before the change and 3.756 ns after, in the stage's own extraction at slow. Only the start load changed, which sits ahead of the loop's comparison, so no sizing or buffering was needed.

Sign-off
--------

``signoff/drm_scanner-eco_a.toml`` includes the same locked limits as the base and adds a ``[frozen]`` table on the base's routed database: pins, pin order, outline, clock tree and placement are kept, and ``except`` lists only the 922 removed cells and the 28 clock-tree changes that go with them, as the stage wrote them. Its main figures were recorded with ``signoff run --record --only`` on the timing, size, bench and power checks, and the release run followed:

.. code-block:: text

   signoff run signoff/drm_scanner-eco_a.toml -j 5 --release --out build/signoff/release_eco_a
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed
           note: nets_rerouted = 1687, with no bound
   SIGNOFF PASS drm_scanner-eco_a: 32 passed; not applicable: rebuilt, levels

Sign-off counts 1,687 rerouted nets, against the stage's 750, because it also counts nets whose wires the router moved to make room. ``equiv`` proves the routed netlist against the synthesis of the patched RTL, and ``rtl`` against the patched RTL. The project's own checks passed on the revision: the four-state run on its RTL, scan shift through all 10 chains with the new chain list (7,010 registers), the view read-back, the floorplan targets on the final layout and the current density of its grid.

Before and after
----------------

Both columns are release runs of sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``eco_a``
   * - Setup, functional, slow / typical / fast
     - +0.877 / +2.583 / +3.467 ns
     - +0.999 / +2.585 / +3.468 ns
   * - Setup, shift, slow
     - +18.905 ns
     - +18.909 ns
   * - Hold, functional, slow / typical / fast
     - +0.272 / +0.155 / +0.050 ns
     - +0.272 / +0.155 / +0.050 ns
   * - Port skew
     - 0.292 ns
     - 0.295 ns
   * - ``core_clk`` insertion at slow
     - 3.965 ns
     - 3.962 ns
   * - Static IR drop
     - 0.11%
     - 0.11%
   * - Wire length
     - 2,681,325 um
     - 2,607,526 um
   * - Placed cells
     - 61,853
     - 60,966
   * - Power on the workload run
     - 20.39 mW
     - 20.39 mW
   * - Coverage, lines and branches
     - 97.96%, 96.33%
     - 97.96%, 96.47%
   * - Mutants, all and control
     - 90%, 80%
     - 86.7%, 80%

Not checked or open
-------------------

- ``weak_cells`` sends a tail that ends in state 1. Tracing back from state 0 fails both of its CRCs in ``eco_a``, as the ECO's statement implies, so its expected result differs from the base's (``tests/cases/weak_cells/expect_eco_a.txt``).
- The bench allows 12 runs, and the base already uses 12. The two directed scans of ECO A run inside ``low_snr``, after its base scans.
- The comparison by simulation would miss a difference that shows in fewer than about one pattern in 10,000. ``equiv`` proves the routed netlist against the patched RTL's synthesis, which covers it.
