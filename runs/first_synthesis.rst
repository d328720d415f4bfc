First synthesis and the ACS_UNITS setting
=========================================

The first synthesis of the full RTL sets ``ACS_UNITS`` and checks the planned size of 32,000 logic cells. The count is signoff's ``logic_cells`` (buffers and ties aside), taken from ``make synth`` (``flow/drm_scanner/synth.tcl``) on the RTL at commit ``f59effa`` with the integration fixes then in progress, once with the package as committed and once with a copy that sets 64 units.

.. list-table::
   :header-rows: 1

   * - ACS_UNITS
     - Logic cells
     - Flip-flops
     - Inferred clock gates
     - Cell area (um2)
     - Trellis steps per 1,000 cycles
   * - 64
     - 47,351
     - 6,546
     - 142
     - 694,381
     - 1,000 (unit bench, 78 steps in 78 cycles)
   * - 32
     - 44,344
     - 6,837
     - 143
     - 676,612
     - 503 (unit bench, 78 steps in 155 cycles)

Neither setting comes within 15% of 32,000 (27,200 to 36,800), so the planned size is corrected and nothing is padded or cut. 32 units is the nearer and meets the specification's 495 steps per 1,000 cycles, so ``ACS_UNITS`` is 32. The planned size becomes about 44,000 logic cells.

Unit synthesis (Yosys ``synth -flatten``, ``dfflibmap`` and ``abc`` on the slow Liberty, each unit on its own) shows where the cells went against the plan's estimates. The figures are from the same day, before the acquisition rework noted below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``acquisition``
     - 14,261, then 10,242 after the rework
     - 4,500
   * - ``viterbi`` (64 units)
     - 10,844
     - 10,700
   * - ``equalizer``
     - 5,599
     - 4,000
   * - ``fft``
     - 4,772
     - 5,000
   * - ``event_out``
     - 2,643
     - 700
   * - ``scorer``
     - 2,636
     - 2,500
   * - ``pilot_search``
     - 2,414
     - 1,500
   * - ``capture``
     - 2,293
     - 1,200
   * - ``demapper``
     - 1,284
     - 1,400
   * - ``ring_node``
     - 844
     - 1,600
   * - ``corrections``
     - 766
     - 800
   * - ``sequencer``
     - 519
     - 1,000

The acquisition unit is the largest miss. Its correlator updates all four modes for every raw sample with 48 real products in 16 cycles, so it needs three multipliers' worth of Booth arrays, and the first version also kept a separate accumulate and peak datapath for each mode. Sharing one accumulate and peak path across the modes took it from 14,261 to 10,242 cells with bit-identical results. A further cut would need a slower raw sample rate than one per 16 cycles or a bit-serial CORDIC, and is left open. The event FIFO's 16 words of 33 bits account for most of ``event_out``.
