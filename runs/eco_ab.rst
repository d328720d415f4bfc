ECO B on the routed eco_a
=========================

ECO B adds a sticky double-error flag and an 8-bit saturating count of corrected single-bit errors on the service table, read at ``ECC_DOUBLE`` (0x0B) and ``ECC_CORRECTED`` (0x0C) over the ring (``doc/spec.rst``, ECO B, and ``doc/interface.rst``). Both sit on ``core_clk`` next to the scorer's error pulses and reach the ring through its existing read path. The RTL and testbench change is ``eco/eco_b.patch``, applied after ``eco/eco_a.patch``. The layout change is the same stage as for ECO A, on ``build/drm_scanner/eco_a/final.odb``, run by ``make finish gds views REVISION=eco_ab THREADS=6``.

What the stage did
------------------

.. code-block:: text

   eco_patch: 11 new registers, 0 removed, changed inputs: {'register': 8}
   eco_patch:   changed register u_ring_node.read_value[0] D
   eco_patch:   clock of ecc_corrected_count[0] on clknet_leaf_72_core_clk_regs (49 um away), through its neighbours' gate
   eco_patch:   scan: ecc_corrected_count[0] in chain 2 between u_viterbi.u_crc.crc\[15\]$_SDFFE_PP1P_ and u_viterbi.decoded\[45\]$_DFF_P_

The 11 new registers are the eight count bits, the flag, and the scorer's single and double error pulses, which the base left without load and synthesis had therefore removed. Each new flop is a scan flop on an existing ``core_clk`` leaf within 120 um, behind the same clock gate as its neighbours, and joins scan chain 2 between the two flops that add the least wire. The low byte of the ring's read register takes the new read multiplexer. Every other cell stayed locked in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 105 (11 flops and 74 logic cells from the patch, 20 from repair of the touched nets)
   * - Cells moved
     - 0 (at most 618, 1% of the base's 61,861 placed cells)
   * - Cells removed
     - 44 (the old read multiplexer of the low byte, left without load)
   * - Nets rerouted by the stage
     - 209
   * - Registers
     - 7,021, chain 2 longer by 11
   * - Run time
     - 20 minutes at 6 threads

Sign-off
--------

``signoff/drm_scanner-eco_ab.toml`` includes the same locked limits and keeps pins, pin order, outline, clock tree and placement of ``eco_a``'s routed database, with the 44 removed cells and the 11 new clock sinks under ``except`` as the stage wrote them. Its main figures were recorded with ``signoff run --record --only`` on the timing, size, bench and power checks, and the release run followed:

.. code-block:: text

   signoff run signoff/drm_scanner-eco_ab.toml -j 5 --release --out build/signoff/release_eco_ab
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        5 of 5 items passed
           note: nets_rerouted = 305, with no bound
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS drm_scanner-eco_ab: 32 passed; not applicable: rebuilt, levels

The faults include a count that wraps at 255, which the ``ecc`` run catches. The project's own checks passed on the revision: the four-state run on its RTL, scan shift through all 10 chains with the new chain list (7,021 registers), the view read-back, the floorplan targets on the final layout, and the current density of its grid (worst segment at 0.22 of its limit).

Before and after
----------------

Both columns are release runs of sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_a``
     - ``eco_ab``
   * - Setup, functional, slow / typical / fast
     - +0.999 / +2.585 / +3.468 ns
     - +0.999 / +2.586 / +3.469 ns
   * - Setup, shift, slow
     - +18.909 ns
     - +18.910 ns
   * - Hold, functional, slow / typical / fast
     - +0.272 / +0.155 / +0.050 ns
     - +0.272 / +0.156 / +0.054 ns
   * - Port skew
     - 0.295 ns
     - 0.295 ns
   * - ``core_clk`` insertion at slow
     - 3.962 ns
     - 3.963 ns
   * - Static IR drop
     - 0.11%
     - 0.11%
   * - Wire length
     - 2,607,526 um
     - 2,618,798 um
   * - Placed cells
     - 60,966
     - 61,027
   * - Power on the workload run
     - 20.39 mW
     - 20.46 mW
   * - Coverage, lines and branches
     - 97.96%, 96.47%
     - 98.07%, 96.56%
   * - Mutants, all and control
     - 86.7%, 80%
     - 86.7%, 75%

Not checked or open
-------------------

- The bench allows 12 runs, and the base already uses 12. The checks of ECO B run inside ``ecc``, after its base checks, and its time limit grew from 6,000 to 13,000 us.
- The bench's expected values for the flag and count are typed in from the specification. The model prints the same sequence with ``--revision eco_ab`` and is not read by the bench.
