ECO C in metal only on eco_ab_spare
===================================

Revision ``eco_abc`` is ECO C (``doc/spec.rst``, ECO C) on the routed ``eco_ab_spare``, made with wires and vias only on the spare cells placed there. The RTL and test change is ``eco/eco_c.patch`` after ``eco/eco_a.patch`` and ``eco/eco_b.patch``. The patched RTL is synthesized onto the spare types only (``SYNTH_CELLS`` in ``flow/eco.mk``), and the stage ``flow/drm_scanner/eco_metal.tcl`` compares it with the synthesis of ``eco_ab`` as the functional ECO stage does, gives each new gate the nearest unused spare of its type, unties the used inputs, routes the changed nets and repairs antennas with jumpers and spare diodes. It was run with the environment of the ``eco_abc`` rule in ``flow/eco.mk`` at 6 threads.

The revision is not signed off. It meets every layout rule that the stage checks and adds, removes and moves no cell, but the new logic misses setup by 8.13 ns at slow.

What the stage did
------------------

.. code-block:: text

   eco_patch: 0 new registers, 0 removed, changed inputs: {'register': 9}
   eco_patch: 93 cells to add ({'logic': 93}), 93 nets, 9 inputs reconnected, 0 registers removed
   eco_metal: 93 gates on spares
   eco_metal: 219 nets to route again
   eco_metal: eco_abc_net_62 takes spare diode spare_acquisition_4_diode_0, 127 um from its gates
   eco_metal: eco_abc_net_180 takes spare diode spare_r1c01_diode_1, 5 um from its gates
   eco_metal: 0 nets over the antenna ratio after 3 jumper rounds and 1 diode rounds

The changed registers are ``u_acquisition.symbol_start``, whose load now subtracts the lead of the chosen mode. The 93 gates took spares of 7 types from 14 islands, from 24 to 462 um from the place that the comparison gave each gate (median 207 um). Three rounds of jumpers left two nets over the antenna ratio, and one spare diode on each mended them. The picture ``runs/drm_scanner_eco_abc_spares.png`` marks every island in blue and each used spare in red.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized or moved
     - 0
   * - Spares used
     - 93 gates (16 AOI21, 26 OAI21, 15 NOR2, 8 NAND2, 13 inverters, 12 XNOR2, 3 XOR2) and 2 diodes, with 1,489 spares left
   * - Nets rerouted by the stage
     - 219
   * - Worst setup over modes and corners
     - 0.997 ns before, −8.128 ns after (functional mode, slow)
   * - Worst hold
     - 0.053 ns before, 0.051 ns after
   * - Changed paths
     - setup 2.044 ns and hold 0.104 ns before, −8.128 ns and 0.150 ns after
   * - Run time
     - 62 minutes at 6 threads, of which five detailed routes took most

Cause of the setup miss
-----------------------

The worst path runs from ``u_acquisition.chosen_mode[1]`` through the new lead and subtraction into ``u_acquisition.symbol_start[9]``. Each of its 20 spare gates drives a wire to a spare in another island, 60 to 100 fF, with a slew of 0.6 to 1.0 ns, and takes 0.3 to 1.0 ns, so the path arrives at 20.7 ns against about 12.6. The assignment gives each gate the nearest unused spare to its own place, and the places that the comparison gives all 93 gates lie within 210 x 75 um of the acquisition's start logic. The islands near there hold only two of each common type, so successive gates of one chain land in different islands, hundreds of micrometres apart.

Three changes can close it, and none was run:

- assign spares along each chain, so that a gate takes the unused spare nearest to its driver and successive gates stay in one island,
- put the spare ``sg13g2_buf_4`` on every new net longer than about 150 um,
- place denser islands around the acquisition's start logic in ``eco_ab_spare``, which has not been taped out, so that a change of about 100 gates fits into 3 or 4 islands.

The comparison also copies 93 gates where the changed logic alone maps onto 54 spare-type cells, because the whole-block synthesis onto the spare types shares fewer nets with the database. A narrower comparison would shorten the chains as well.

What went unchecked
-------------------

No sign-off run was made of ``eco_abc``, and its views were not written. The spare flip-flop path of the stage (a new register on a spare flop, its clock on an existing leaf and its scan pins in a chain) was not exercised, because ECO C adds no register.
