DRC decks beyond the sign-off run
=================================

The block's sign-off configuration runs the kit's main DRC rules only. A release of over 10,000 cells leaves out the kit's extra rules as well, and the density rules are not part of the run. Both were run once on the GDS of the rebuilt base at 2,580 x 1,612 um as the flow first wrote it, which differs from the signed-off base by one buffer on an SRAM output (``runs/base_closure.rst``). Each ran from a copy of ``signoff/drm_scanner.toml`` with its own output folder and one setting changed:

.. code-block:: text

   signoff run <copy with decks.density = true> --only drc --out build/decks2/density
   signoff run <copy with decks.extra_rules = true> --only drc --out build/decks2/extra

The GDS holds no fill shapes, so the density figures are those of the cells, the SRAMs, the routing and the grid alone.

Density
-------

The run failed on 14 density rules with 122 markers. The main rules found no marker, and the GDS matched the database. The deck takes the block's outline as the chip, with local windows of 800 x 800 um at a step of 400 um.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Measured (bound)
     - Cause
   * - AFil.g, global Activ
     - 1
     - 28.15% (at least 35%)
     - cells and SRAMs only, and no Activ fill can go over the rows
   * - AFil.g2, Activ per window
     - 6
     - 12.00 to 23.47% (at least 25%)
     - windows that take in the empty keep-out
   * - M1.j to M5.j, global metal
     - 5
     - 21.76, 11.83, 14.55, 10.89 and 5.26% (at least 35%)
     - no metal fill
   * - M1Fil.h, Metal1 per window
     - 12
     - 8.31 to 21.40%
     - no metal fill, every window east of 1,200 um
   * - M2Fil.h to M5Fil.h, per window
     - 24 each
     - Metal2 5.39 to 19.24%, Metal3 6.10 to 22.85%, Metal4 2.42 to 20.02%, Metal5 1.85 to 9.47%
     - no metal fill
   * - TM1.c, global TopMetal1
     - 1
     - 3.28% (at least 25%)
     - the 2.2 um straps at 113.4 um only
   * - TM2.c, global TopMetal2
     - 1
     - 0%
     - TopMetal2 belongs to the SoC

GatPoly, every maximum and the slit rule pass. The lowest windows take in the north-east keep-out, which is empty on every layer. The block places filler cells and no metal fill, so the integration notes state each layer and window that the SoC's fill must bring to density (``doc/integration.rst``, Fill and density). A fill step in the block's flow could raise Metal1 to Metal5 and TopMetal1 over the core. It has not been run, so how close it would come is not known, and Activ, TopMetal2 and the keep-out windows would stay with the SoC in any case.

The same run on the 2,560 x 1,600 um base gave 92 markers on the same 14 rules, with TopMetal1 at 9.09% from its 4 um straps at 75.6 um.

Extra rules
-----------

The run of the kit's extra rules passed: the deck ran 862 KLayout rules with no marker, together with the main rules, in 4,894 s on one core, and the GDS matched the database. It reads the SRAMs as black boxes, as the main rules do.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4894 s
      pass deck ran 862 KLayout rules; markers in build/decks2/extra/drc

The same run on the 2,560 x 1,600 um base did not finish within two hours and was stopped, so no result of the extra rules exists for that layout.

Final GDS of ``eco_ab``
-----------------------

Both decks ran again on ``build/drm_scanner/eco_ab/final.gds``, the layout that the SoC takes, from copies of ``signoff/drm_scanner-eco_ab.toml`` with the same single changes:

.. code-block:: text

   signoff run <copy with decks.density = true> --only drc -j 1 --out build/decks3/density
   signoff run <copy with decks.extra_rules = true, patience = 3> --only drc -j 1 --out build/decks3/extra

The extra rules passed: 862 KLayout rules with no marker, together with the main rules, and the GDS matched the database. The run took 12,329 s on one core, on a machine that ran the flow and other sign-off runs alongside, so the time is not comparable with the base's 4,894 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12329 s

The density run failed on the same 14 rules with the same number of markers as on the base (4,985 s). No figure moved by more than 0.13 points, because the ECOs changed a few hundred cells and nets.

.. list-table::
   :header-rows: 1

   * - Rule
     - Base
     - ``eco_ab``
   * - AFil.g, global Activ
     - 28.15%
     - 28.12%
   * - M1.j to M5.j, global metal
     - 21.76, 11.83, 14.55, 10.89 and 5.27%
     - 21.70, 11.73, 14.42, 10.85 and 5.23%
   * - M1Fil.h, lowest and highest window
     - 8.32 to 21.40%
     - 8.32 to 21.28%
   * - TM1.c, global TopMetal1
     - 3.28%
     - 3.28%

The integration notes now give the figures of ``eco_ab``.

Final GDS of ``eco_abc``
------------------------

``eco_abc`` adds 1,848 spare cells with their tie cells and diodes to ``eco_ab`` and reroutes 98 nets, so both decks ran again on ``build/drm_scanner/eco_abc/final.gds``, from copies of ``signoff/drm_scanner-eco_abc.toml`` with the same single changes:

.. code-block:: text

   signoff run <copy with decks.density = true> --only drc -j 1 --out build/decks4/density
   signoff run <copy with decks.extra_rules = true, patience = 3> --only drc -j 2 --out build/decks4/extra

The extra rules passed: 862 KLayout rules with no marker, together with the main rules, and the GDS matched the database. The run took 9,085 s with two cores, one deck on each, beside the flow and other runs, so ``eco_abc`` needs no metal fix.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9085 s
      pass deck ran 862 KLayout rules; markers in build/decks4/extra/drc

The density run failed on the same 14 rules with the same 122 markers as on ``eco_ab``, in 3,801 s. The spare cells raise Activ and Metal1 a little, and no figure moved by more than 0.15 points. The window figures come from ``flow/lib/density_windows.py``, which places the deck's 800 x 800 um windows at its 400 um step, plus one row and column flush with the far edges, and reproduces the deck's window figures of ``eco_ab`` to the hundredth.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``eco_ab``
     - ``eco_abc``
   * - AFil.g, global Activ
     - 28.12%
     - 28.20%
   * - AFil.g2, Activ windows under 25%
     - 6, 12.00 to 23.47%
     - 6, 12.03 to 23.54%
   * - M1.j to M5.j, global metal
     - 21.70, 11.73, 14.42, 10.85 and 5.23%
     - 21.85, 11.76, 14.48, 10.88 and 5.23%
   * - M1Fil.h, Metal1 windows under 25%
     - 12, 8.32 to 21.28%
     - 12, 8.38 to 21.43%
   * - M2Fil.h to M5Fil.h, every window
     - Metal2 5.39 to 19.24%, Metal3 6.11 to 22.85%, Metal4 2.44 to 20.02%, Metal5 1.86 to 9.47%
     - Metal2 5.40 to 19.26%, Metal3 6.12 to 22.89%, Metal4 2.45 to 20.03%, Metal5 1.88 to 9.47%
   * - TM1.c, global TopMetal1
     - 3.28%
     - 3.28%

GatPoly (20.75%), every maximum and the slit rule pass. The integration notes now give the figures of ``eco_abc``.

Extra rules on eco_ab_spare
---------------------------

The GDS of ``eco_ab_spare`` had not met the extra rules. They ran on ``build/drm_scanner/eco_ab_spare/final.gds`` of the release 1.1.1 build, from a copy of ``signoff/drm_scanner-eco_ab_spare.toml`` with ``decks.extra_rules = true`` and ``patience = 3``:

.. code-block:: text

   signoff run <copy> --only drc -j 2 --out build/decks5/extra
   PASS  drc          3 of 3 items passed, 10287 s
      pass deck ran 862 KLayout rules; markers in build/decks5/extra/drc

The GDS matched the database, and no marker was found. Its density deck was not run, since its base layers are those of ``eco_abc``, whose figures are above.

Decks on low_power
------------------

``low_power`` is a new layout from synthesis, so both decks ran on ``build/drm_scanner/low_power/low_power/final.gds`` of its first build (commit 24795a3), from copies of ``signoff/drm_scanner-low_power.toml`` with the same single changes:

.. code-block:: text

   signoff run <copy with decks.density = true> --only drc -j 1 --out build/decks6/density
   signoff run <copy with decks.extra_rules = true, patience = 3> --only drc -j 2 --out build/decks6/extra

The density run failed on the same 14 rules as ``eco_abc``, in 4,351 s, with 126 markers in place of 122: four more Metal1 windows fall under 25%, because the smaller clock cells draw less Metal1. Activ and Metal1 to Metal5 are within 0.6 points of ``eco_abc`` globally.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``eco_abc``
     - ``low_power``
   * - AFil.g, global Activ
     - 28.20%
     - 27.74%
   * - AFil.g2, Activ windows under 25%
     - 6, 12.03 to 23.54%
     - 6, 12.04 to 23.38%
   * - M1.j to M5.j, global metal
     - 21.85, 11.76, 14.48, 10.88 and 5.23%
     - 21.31, 11.68, 14.23, 10.83 and 5.31%
   * - M1Fil.h, Metal1 windows under 25%
     - 12, 8.38 to 21.43%
     - 16, 8.41 to 24.79%
   * - M2Fil.h to M5Fil.h, every window
     - Metal2 5.40 to 19.26%, Metal3 6.12 to 22.89%, Metal4 2.45 to 20.03%, Metal5 1.88 to 9.47%
     - Metal2 5.55 to 19.09%, Metal3 6.38 to 22.58%, Metal4 2.50 to 20.13%, Metal5 2.15 to 9.68%
   * - TM1.c, global TopMetal1
     - 3.28%
     - 3.28%

GatPoly (20.89%), every maximum and the slit rule pass. The window figures come from ``flow/lib/density_windows.py``. The extra rules passed: 862 KLayout rules with no marker, and the GDS matched the database, in 9,501 s on two cores.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9501 s
      pass deck ran 862 KLayout rules; markers in build/decks6/extra/drc

The second build of ``low_power`` (cd52aa1, ``runs/low_power.rst``) moved its clock cells and port registers, so both decks ran again on its GDS from the same copies (``build/decks7`` of its checkout), the extra rules at ``-j 4``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3612 s
   FAIL  drc          3 of 17 items passed, 2719 s      (density)

The extra rules passed with no marker and the GDS matched the database. The density deck failed on the same 14 rules as before, with 16 Metal1 windows under 25% as in the first build. On the GDS of the third build (00f1776, ``build/decks8`` of its checkout) the density deck failed in 3,834 s on the same rules with the same counts (3 of 17 items passed, 16 Metal1 windows under 25%); its extra-rules run had not ended when this record was written.

Release 1.2
-----------

Both decks ran on the GDS of release 1.2 (``runs/releases.rst``), each as one run with ``decks.extra_rules = true``, ``decks.density = true`` and ``patience = 3`` in a copy of the revision's configuration. ``eco_abc`` ran on ``build/drm_scanner/eco_abc/final.gds`` of the release checkout. ``low_power`` ran on the same file of the ``--record`` build of ``runs/rtl_repairs.rst``, whose ``low_power`` GDS equals the release one by ``strmcmp``. Both ran at ``-j 2`` beside other runs:

.. code-block:: text

   signoff run <copy> --only drc -j 2 --out build/decks9/<revision>
   FAIL  drc          3 of 17 items passed, 4379 s      (eco_abc)
   FAIL  drc          3 of 17 items passed, 4288 s      (low_power)

In both runs the GDS matched the database, and the deck ran the kit's 862 rules with the density rules. Only the 14 density rules failed: ``eco_abc`` with the same 122 markers as before the repairs, and ``low_power`` with 126. No other rule found a marker, so both layouts are clean against the extra rules. The ``--record`` build's ``eco_abc``, which differs from the release one by a few cells and wires, gave the same on its own runs of both decks (``build/decks7``): the extra rules passed in 4,806 s, and density failed on the same rules with figures within 0.01 points of the table below.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``eco_abc``
     - ``low_power``
   * - AFil.g, global Activ
     - 28.21%
     - 27.74%
   * - AFil.g2, Activ windows under 25%
     - 6, 12.02 to 23.53%
     - 6, 12.05 to 23.48%
   * - M1.j to M5.j, global metal
     - 21.89, 11.80, 14.53, 10.89 and 5.27%
     - 21.29, 11.77, 14.43, 10.80 and 5.15%
   * - M1Fil.h, Metal1 windows under 25%
     - 12, 8.36 to 21.65%
     - 16, 8.43 to 24.90%
   * - M2Fil.h to M5Fil.h, every window
     - Metal2 5.37 to 19.23%, Metal3 6.04 to 22.89%, Metal4 2.34 to 20.17%, Metal5 2.02 to 9.43%
     - Metal2 5.63 to 19.24%, Metal3 6.46 to 23.04%, Metal4 2.45 to 20.06%, Metal5 1.91 to 9.39%
   * - TM1.c, global TopMetal1
     - 3.28%
     - 3.28%

The figures are the deck's own, from the ratio of each marker in ``drc/density.lyrdb``. The twelve Metal1 windows of ``eco_abc`` all start at or east of 1,200 um. The integration notes give the figures of ``eco_abc``.

The extra rules alone then ran on the release GDS of ``base``, ``eco_a``, ``eco_ab`` and ``eco_ab_spare``, from copies of their configurations with ``decks.extra_rules = true`` and ``patience = 3``, four side by side at ``-j 2`` (``build/decks10/<revision>``). All four passed: the GDS matched the database, and the kit's 862 rules found no marker, in 4,223 to 4,301 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed      (each of the four)

Strict antenna deck
-------------------

Sign-off's antenna check and OpenROAD's ``check_antennas`` read each SRAM through its abstract, and the kit's ``antenna.drc`` counts a driver or diode that only a higher metal joins. The project's own check, ``flow/check/antenna_strict.sh`` (``make check-antenna``, and an own check of ``make signoff-checks``), runs a copy of the kit's deck that is made at run time and counts a driver or diode only from the metal that joins it. It reads the whole GDS, with the metal and gates inside each SRAM, and fails on any marker above the technology limit of 200.

The route stage places an ``sg13g2_antennanp`` just outside the halo beside each SRAM input and one beside each gate that an SRAM output drives (``flow/lib/macro_diodes.tcl``), before global routing, and again after the repairs for any SRAM net that they buffered. The timing ECO stage and the functional ECO stage add those that their edits leave missing. In the release 1.3 build the route stage placed 1,810 diodes in ``base`` and 1,806 in ``low_power`` for 1,812 targets, and 4 more in ``base`` after the repairs. Legalizing then left 2 targets of ``base`` without a diode within 40 um, and the timing ECO stage added 3 diodes there and 5 in ``low_power``. The ECO stages of ``eco_a``, ``eco_ab`` and ``eco_abc`` found every target covered.

The check ran first on ``low_power``'s GDS of that build, at 3 threads. It found no marker on any of its 31 rules, in 1,121 s with a peak of 2.9 GB.

.. code-block:: text

   antenna_strict: klayout finished in 1121 s with status 0
   antenna_strict: 31 categories, 0 markers
   antenna_strict: PASS: no antenna markers

To see the check fail on the block, the 1,836 diodes within 45 um of an SRAM were deleted from a copy of the same GDS with a KLayout script in a scratch folder, and the check ran on it. It failed with 26 markers on three nets, at cumulative ratios of 209.5, 337.0 and 481.3 from Metal3 or Metal4 up to TopMetal2, in 1,204 s. Neither the script nor the copy is part of the repository.

.. code-block:: text

   antenna_strict: 31 categories, 26 markers (Ant.b_Metal3 2, Ant.b_Metal4 6, Ant.b_Metal5 6, Ant.b_TopMetal1 6, Ant.b_TopMetal2 6)
   antenna_strict: FAIL: antenna markers found

The check on planted layouts (``tests/antenna/run.sh``, a CI step) shows the same difference in 10 s: a diode that only Metal2 joins leaves a gate under 300 um2 of Metal1 at a ratio of 300, which the strict copy reports on ``Ant.b_Metal1``. The kit's own deck, run once by hand on the same layout, reports nothing there.
