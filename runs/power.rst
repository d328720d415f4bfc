Where the power of eco_abc goes
===============================

This record breaks down the power of ``eco_abc``, the revision that the SoC takes, as sign-off measured it. The layout is ``build/drm_scanner/eco_abc/final.odb``, the same database that sign-off's release run read. Power was computed at typical (``typ_1p20V_25C``) with the platform's cell Liberty, sign-off's own copies of the SRAM Liberty, the typical SPEF and the port drivers and loads of that run. The activity is the workload run's per-pin toggle density and duty, which annotates every connected pin. Apart from the platform's Liberty and the committed SDC, every input comes from the sign-off run folder ``build/signoff/release_eco_abc`` of commit 4b31e98's ``eco_abc``. The database has the same SHA-256 as that run's ``layout/final.odb``. Clock arrivals were timed in the functional mode at slow and typical with the committed SDC and that run's slow and typical SPEF.

The figures in the tables are measured unless the table or row says estimate. No layout, RTL or constraint was changed.

Commands
--------

``make power-breakdown REVISION=eco_abc SIGNOFF_RUN=build/signoff/release_eco_abc`` runs the four commands below. Without ``SIGNOFF_RUN`` it reads the run that ``make signoff`` writes for the revision. The script times with one thread, and each step is a separate OpenROAD session, so the three can run side by side. The summary reads the three sessions' tables and sign-off's ``power/instances.tsv``.

.. code-block:: text

   REVISION=eco_abc STEP=power CORNER=typ SIGNOFF_RUN=build/signoff/release_eco_abc POWER_DIR=build/power/eco_abc \
     openroad -no_init -no_splash -exit -threads 1 flow/drm_scanner/power_breakdown.tcl
   REVISION=eco_abc STEP=arrival CORNER=typ SIGNOFF_RUN=build/signoff/release_eco_abc POWER_DIR=build/power/eco_abc \
     openroad -no_init -no_splash -exit -threads 1 flow/drm_scanner/power_breakdown.tcl
   REVISION=eco_abc STEP=arrival CORNER=slow SIGNOFF_RUN=build/signoff/release_eco_abc POWER_DIR=build/power/eco_abc \
     openroad -no_init -no_splash -exit -threads 1 flow/drm_scanner/power_breakdown.tcl
   python3 flow/lib/power_breakdown.py --power-dir build/power/eco_abc --signoff-run build/signoff/release_eco_abc

The figures below come from these commands with ``POWER_DIR`` on a scratch folder, and ``make power-breakdown REVISION=eco_abc`` at the commit of this record wrote the same tables. The power step took about a minute and a half and each arrival step under a minute. The summary prints the figures of this record and writes ``gates.tsv`` (one row for each clock gate) and ``holding_*.tsv`` (every holding bank) beside its inputs.

Agreement with sign-off
-----------------------

The summary fails unless its total is within 0.1% of the sum of sign-off's ``power/instances.tsv`` and every instance and annotated pin is accounted for. It reproduced sign-off to the last digit:

.. code-block:: text

   power_breakdown: sign-off 20.477 mW over 205491 instances, this run 20.477 mW, +0.0000% (tolerance 0.1%),
     0 instances in one list only, largest instance difference 0.000 nW at wire7048
   power_breakdown: 0 connected pins without a workload activity
   power_breakdown: clock network 3740 cells, 9.662 mW; sign-off's clock group 3740 cells, 9.662 mW,
     0 here only, 0 there only

The check was seen to fail on a copy of sign-off's table with 0.1 mW added to ``u_fft.u_fft_ram.u_macro`` (−0.486%, exit 1) and on a copy without ``instances.tsv`` (exit 1).

Sign-off's figure of 9.66 mW for the clock (47.2% of 20.48 mW) counts the 3,740 cells that drive clock nets, with the switching power of the nets that they drive. It counts the internal power of the register clock pins as sequential power. Taken together, the clock costs 13.36 mW, 65.3% of the block.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Tree buffers, internal
     - 1.429
     - 7.0%
   * - Leaf buffers, internal
     - 2.195
     - 10.7%
   * - Balance chains, internal
     - 2.675
     - 13.1%
   * - Clock gates, internal
     - 0.150
     - 0.7%
   * - Dummy loads, internal
     - 0.241
     - 1.2%
   * - Clock wires (switching power of every clock-net driver)
     - 2.967
     - 14.5%
   * - Clock-network leakage
     - 0.003
     - 0.0%
   * - Register clock pins, internal
     - 3.701
     - 18.1%
   * - **Clock network with register clock pins**
     - **13.362**
     - **65.3%**
   * - Registers, the rest (data pins, outputs, leakage)
     - 1.406
     - 6.9%
   * - SRAM macros
     - 3.898
     - 19.0%
   * - Combinational logic
     - 1.811
     - 8.8%
   * - Total
     - 20.477
     - 100%

The register clock pins are split off in the same session after the main measurement. Every other pin of each flop and SRAM keeps its duty and loses its toggles, so the clock pin's internal power keeps the state weights of its Liberty ``when`` conditions and the data side drops out. The dummy loads are 596 ``clkload`` cells and one clock buffer, ``clkbuf_3_1__f__38021_``, whose output net has no load. Sign-off's own groups follow from the table: sequential 5.107 mW is the two register rows, and its clock, macro and combinational figures are the rows above them.

.. list-table:: Power by clock (mW)
   :header-rows: 1

   * - Clock
     - Registers
     - Clock network with register clock pins
     - Registers, the rest
     - SRAM
     - Logic
     - Total
     - Share
   * - ``core_clk``
     - 6,126
     - 12.975
     - 1.266
     - 3.898
     - 1.772
     - 19.912
     - 97.2%
   * - ``sample_clk``
     - 678
     - 0.100
     - 0.059
     - 0
     - 0.019
     - 0.178
     - 0.9%
   * - ``ring_clk``
     - 217
     - 0.287
     - 0.081
     - 0
     - 0.019
     - 0.386
     - 1.9%

Each clock owns the cells of its own tree and the registers and SRAMs on it. Logic goes to the clocks whose registers, SRAM outputs or input ports reach it, and the 0.016 mW that more than one clock reaches is split evenly. No clock reaches the remaining 0.001 mW of logic.

Clock tree
----------

The walk from each clock port through buffers and gates finds the same 3,740 cells as sign-off's clock group.

.. list-table:: Clock-network cells (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Types
     - Internal
     - Switching
     - Total
   * - Tree buffers
     - 949
     - 766 ``buf_8``, 174 ``buf_16``, 9 smaller
     - 1.429
     - 1.142
     - 2.573
   * - Leaf buffers (drive a register, SRAM or gate clock pin)
     - 1,813
     - 908 ``buf_8``, 876 ``buf_16``, 29 smaller
     - 2.195
     - 1.130
     - 3.328
   * - Balance chains (``delaybuf_*``)
     - 235
     - ``buf_16``
     - 2.675
     - 0.669
     - 3.344
   * - Clock gates
     - 146
     - ``slgcp_1``
     - 0.150
     - 0.026
     - 0.176
   * - Dummy loads
     - 597
     - 518 inverters, 79 buffers
     - 0.241
     - 0
     - 0.241

.. list-table:: Leaf buffers
   :header-rows: 1

   * - Clock
     - Leaves
     - Mean fanout
     - Fewest, most sinks
     - ``buf_16``, ``buf_8``, smaller
     - Leaves needed at 6 sinks
     - At 8 sinks
     - Power (mW)
   * - ``core_clk``
     - 1,602
     - 3.87
     - 1, 8
     - 790, 784, 28
     - 1,095
     - 809
     - 3.199
   * - ``sample_clk``
     - 156
     - 4.44
     - 3, 5
     - 64, 92, 0
     - 130
     - 94
     - 0.031
   * - ``ring_clk``
     - 55
     - 4.05
     - 2, 5
     - 22, 32, 1
     - 41
     - 29
     - 0.098

Leaves needed are counted in each gate's domain on its own, since a leaf cannot mix registers of two gates.

The tree builder put 235 ``sg13g2_buf_16`` cells into 56 balance chains. The chains on the ungated ``core_clk`` tree run at the full clock rate and take 2.71 mW of the chains' 3.34 mW, 2.31 mW of it in the seven long ones below. Each cell adds about 0.1 ns at slow.

.. list-table:: Long balance chains on the ungated core_clk tree
   :header-rows: 1

   * - First and last cell
     - Cells
     - Power (mW)
     - Delay at typical, slow (ns)
     - Drives
   * - ``delaybuf_199`` to ``delaybuf_222``
     - 24
     - 0.451
     - 1.584, 2.486
     - tree buffers
   * - ``delaybuf_146`` to ``delaybuf_167``
     - 22
     - 0.402
     - 1.418, 2.223
     - tree buffers
   * - ``delaybuf_178`` to ``delaybuf_198``
     - 21
     - 0.386
     - 1.356, 2.125
     - tree buffers
   * - ``delaybuf_51`` to ``delaybuf_42``
     - 21
     - 0.407
     - 1.422, 2.234
     - clock gates
   * - ``delaybuf_114`` to ``delaybuf_125``
     - 12
     - 0.242
     - 0.841, 1.329
     - clock gates
   * - ``delaybuf_13`` to ``delaybuf_12``
     - 12
     - 0.228
     - 0.792, 1.248
     - clock gates
   * - ``delaybuf_136`` to ``delaybuf_135``
     - 10
     - 0.194
     - 0.682, 1.077
     - tree buffers

The other 49 chains have one to six cells. They take 0.60 mW behind the unit gates (0.23 mW of it behind ``u_cg_fft``), 0.40 mW on the ungated ``core_clk`` tree and 0.03 mW on ``sample_clk`` and ``ring_clk``.

Arrivals are the middle of the early and late arrival at the register clock pins, SRAMs left out. With the 5% derates that is the nominal arrival, and the means agree with sign-off's ``clock_arrival`` figures to the picosecond. The latest arrivals are 5% later (4.162 ns mean on ``core_clk`` at slow).

.. list-table:: Clock arrival at register clock pins (ns)
   :header-rows: 1

   * - Clock
     - Slow, min
     - Slow, mean
     - Slow, max
     - Typical, min
     - Typical, mean
     - Typical, max
   * - ``core_clk``
     - 3.577
     - 3.964
     - 4.398
     - 2.242
     - 2.493
     - 2.783
   * - ``sample_clk``
     - 1.174
     - 1.207
     - 1.290
     - 0.743
     - 0.768
     - 0.821
   * - ``ring_clk``
     - 0.984
     - 1.037
     - 1.193
     - 0.613
     - 0.651
     - 0.743

The table below takes each ``core_clk`` register at slow by the gate on the root tree above it and subtracts the balance-chain delay on its path. Levels count the buffers and gates between the port and the register, chains aside. Without its chains the ``u_cg_viterbi`` branch is the deepest by 0.52 ns, and the ungated registers would arrive 2.5 to 2.9 ns before it.

.. list-table:: core_clk branches at slow (ns)
   :header-rows: 1

   * - Branch
     - Registers
     - Mean arrival
     - Mean chain delay
     - Range without chains
     - Levels
   * - ``u_cg_acquisition``
     - 1,536
     - 3.833
     - 0.880
     - 2.505 to 3.183
     - 18 to 21
   * - ``u_cg_viterbi``
     - 1,337
     - 3.886
     - 0.060
     - 3.258 to 4.068
     - 21 to 28
   * - ``u_cg_equalizer``
     - 620
     - 4.089
     - 1.263
     - 2.544 to 3.086
     - 18 to 20
   * - ``u_cg_fft``
     - 555
     - 3.944
     - 0.831
     - 2.733 to 3.549
     - 18 to 22
   * - ``u_cg_pilot_search``
     - 364
     - 3.927
     - 1.112
     - 2.510 to 3.236
     - 17 to 20
   * - ``u_cg_demapper``
     - 152
     - 4.118
     - 1.369
     - 2.349 to 2.944
     - 16 to 18
   * - 47 synthesized gates on the root tree
     - 1,200
     - 4.219
     - 2.220
     - 1.705 to 2.374
     - 12 to 17
   * - Ungated
     - 362
     - 3.752
     - 2.368
     - 1.209 to 1.579
     - 10 to 13

Clock gates
-----------

The netlist holds 146 ``sg13g2_slgcp_1`` gates and no ``lgcp``. Seventy-six sit on a root tree: the six unit gates and 70 synthesized bank gates (47 on ``core_clk``, 17 on ``sample_clk``, 6 on ``ring_clk``). The other 70 are synthesized gates behind a unit gate, so no gate is nested deeper than two. Open is the share of the port clock's cycles in which the gate's output toggles. For a gate on the root tree it equals the duty of its ``GATE`` pin.

.. list-table:: Clock gates by branch (mW)
   :header-rows: 1

   * - Gate on the root tree
     - Registers (directly behind it)
     - Nested gates (registers)
     - Open
     - Nested gates open, register-weighted
     - Tree behind it
     - Register clock pins
   * - ``u_cg_fft``
     - 555 (219)
     - 8 (336)
     - 0.708
     - 0.166
     - 1.449
     - 0.768
   * - ``u_cg_acquisition``
     - 1,536 (353)
     - 22 (1,183)
     - 0.279
     - 0.041
     - 1.037
     - 0.564
   * - ``u_cg_equalizer``
     - 620 (253)
     - 17 (367)
     - 0.528
     - 0.001
     - 0.880
     - 0.536
   * - ``u_cg_demapper``
     - 152 (40)
     - 4 (112)
     - 0.528
     - 0.001
     - 0.255
     - 0.088
   * - ``u_cg_pilot_search``
     - 364 (109)
     - 11 (255)
     - 0.181
     - 0.004
     - 0.233
     - 0.089
   * - ``u_cg_viterbi``
     - 1,337 (782)
     - 8 (555)
     - 0.009
     - 0.001
     - 0.036
     - 0.029
   * - 47 synthesized gates, ``core_clk``
     - 1,200
     - none
     - 0.004
     -
     - 0.037
     - 0.018
   * - 17 synthesized gates, ``sample_clk``
     - 649
     - none
     - 0.026
     -
     - 0.012
     - 0.007
   * - 6 synthesized gates, ``ring_clk``
     - 82
     - none
     - 0.000
     -
     - 0.000
     - 0.000
   * - Ungated ``core_clk`` tree, chains included
     - 362
     -
     - 1
     -
     - 5.387
     - 1.460
   * - Ungated ``sample_clk`` and ``ring_clk`` trees
     - 29 and 135
     -
     - 1
     -
     - 0.220
     - 0.142

The unit gates' registers lie in their own unit, apart from a few top-level banks such as ``bin_rd_data`` and ``dec_rd_data``. Behind ``u_cg_viterbi`` sit ``u_viterbi`` (``metric``, 640 registers, and ``u_trellis.g_half.metric_held``, 320), ``u_event_out`` and ``u_sequencer`` registers. A hundred gates are open in under 1% of the cycles, with 4,466 registers and 0.079 mW of tree and clock pins behind them. The nested gates with the most power behind them:

.. list-table:: Nested gates with at least 0.04 mW of tree and clock pins behind them (mW)
   :header-rows: 1

   * - Gate
     - Above
     - Registers, largest banks
     - Open
     - Tree
     - Register clock pins
   * - ``_76851_``
     - ``u_cg_fft``
     - 148, ``u_fft.lower_result`` and ``u_butterfly.upper_result``
     - 0.131
     - 0.107
     - 0.069
   * - ``_76740_``
     - ``u_cg_acquisition``
     - 174, ``difference_sum``, ``gamma_re``, ``gamma_im``
     - 0.069
     - 0.104
     - 0.044
   * - ``_76779_``
     - ``u_cg_acquisition``
     - 58, ``gamma_im``, ``gamma_re``
     - 0.208
     - 0.106
     - 0.041
   * - ``_76852_``
     - ``u_cg_fft``
     - 82, ``u_butterfly.lower_re``, ``lower_im``
     - 0.131
     - 0.095
     - 0.039
   * - ``_76849_``
     - ``u_cg_fft``
     - 33, ``u_butterfly.imag_part``
     - 0.446
     - 0.059
     - 0.053
   * - ``_76864_``
     - ``u_cg_acquisition``
     - 85, ``best_metric``, ``magnitude``, ``phi``
     - 0.069
     - 0.060
     - 0.024
   * - ``_76850_``
     - ``u_cg_fft``
     - 33, ``u_butterfly.real_part``
     - 0.262
     - 0.052
     - 0.031
   * - ``_76780_``
     - ``u_cg_acquisition``
     - 58, ``gamma_re``, ``gamma_im``
     - 0.069
     - 0.034
     - 0.014
   * - ``_76867_``, ``_76868_``
     - ``u_cg_acquisition``
     - 26 each, ``hold_tg_*`` and ``hold_tu_*``
     - 0.139
     - 0.062
     - 0.026

``_76849_`` is the one gate whose ``GATE`` duty (0.738) differs from its open share (0.446), because its enable is also high while ``u_cg_fft`` is closed.

Registers that are clocked and hold
-----------------------------------

A register holds here when its output changes after at most 5% of its own clock edges. Of the 526 registers clocked in at least 90% of the cycles, 376 hold. Of the 512 behind unit gates that are open in half to 90% of the cycles (``u_cg_fft``, ``u_cg_equalizer`` and ``u_cg_demapper``), 355 hold.

.. list-table:: Holding registers by unit (mW)
   :header-rows: 1

   * - Unit
     - Clocked in at least 90% of cycles
     - Clock pins
     - Clocked in 50 to 90% of cycles
     - Clock pins
   * - Top level
     - 96 in 50 banks
     - 0.405
     - 32 in 14 banks
     - 0.075
   * - ``u_scorer``
     - 69 in 14 banks
     - 0.285
     - 0
     - 0
   * - ``u_corrections``
     - 44 in 10 banks
     - 0.167
     - 0
     - 0
   * - ``u_capture``
     - 39 in 17 banks
     - 0.115
     - 0
     - 0
   * - ``u_event_out``
     - 25 in 3 banks
     - 0.109
     - 0
     - 0
   * - ``u_ring_node`` (``ring_clk``)
     - 73 in 22 banks
     - 0.095
     - 0
     - 0
   * - ``u_sequencer``
     - 23 in 17 banks
     - 0.095
     - 0
     - 0
   * - Reset synchronizers and the gate enable register
     - 7
     - 0.017
     - 0
     - 0
   * - ``u_equalizer``
     - 0
     - 0
     - 246 in 29 banks
     - 0.519
   * - ``u_fft``
     - 0
     - 0
     - 57 in 12 banks
     - 0.153
   * - ``u_demapper``
     - 0
     - 0
     - 20 in 5 banks
     - 0.044
   * - All
     - 376
     - 1.287
     - 355
     - 0.791

The largest ungated holding banks are ``u_scorer.mem_rdata`` (48 registers, 0.197 mW), ``u_corrections.product_high`` (29, 0.110 mW), ``scan_service_id`` (24, 0.109 mW), ``u_ring_node.stage`` (42, 0.045 mW), ``u_event_out.fifo_word`` (16, 0.070 mW) and ``ecc_corrected_count`` (8, 0.036 mW). Behind the open unit gates they are ``u_equalizer.accumulator`` (38, 0.082 mW), ``u_fft.load_data`` (32, 0.079 mW), ``u_equalizer.product`` (32, 0.069 mW), ``u_equalizer.gain_rdata`` (32, 0.064 mW) and the two halves of ``u_equalizer.u_multiplier.partial_*`` (49, 0.103 mW).

SRAM macros
-----------

The SRAM power is read and write energy on the clock pin. ``REN`` is high on every single-port macro in every cycle, and ``MEN`` selects the access. The summary models each clock pin from its Liberty states with the enable duties taken as independent, as the timer does, and the model matches the measured clock-pin power of every macro.

.. list-table:: SRAM macros (mW)
   :header-rows: 1

   * - Macro
     - Clocked share of cycles
     - ``MEN``, ``WEN`` duty
     - Power
     - Clock pin
     - Clock pin while not selected
   * - ``u_fft.u_fft_ram``
     - 0.708
     - 0.551, 0.288
     - 2.247
     - 2.179
     - 0.020
   * - ``u_capture.u_ring_lo``
     - 1
     - 0.148, 0.028
     - 0.807
     - 0.796
     - 0.035
   * - ``u_capture.u_ring_hi``
     - 1
     - 0.139, 0.024
     - 0.761
     - 0.751
     - 0.035
   * - ``u_scorer.u_table_ram``
     - 1
     - 0.002, 0.001
     - 0.039
     - 0.039
     - 0.032
   * - ``u_demapper.u_deint_ram``
     - 0.528
     - 0.002, 0.002
     - 0.022
     - 0.022
     - 0.018
   * - ``u_equalizer.u_gain_ram``
     - 0.528
     - 0.002, 0.001
     - 0.020
     - 0.020
     - 0.017
   * - ``u_viterbi.u_surv_hi``, ``u_surv_lo``
     - 0.009
     - 0.001, 0.001
     - 0.001 each
     - 0.000
     - 0.000

Estimated savings
-----------------

Every figure in this table is an estimate from the measured power above, for the next job to confirm on a layout. The rows overlap and must not be added.

.. list-table::
   :header-rows: 1

   * - Change
     - Saving (mW, estimate)
     - How it was derived
   * - One gate level per bank, with branches of equal depth, so that no balance chain is needed
     - up to 3.23
     - Power of all 235 chain cells (3.344) less the switching of the nets after each chain (0.117), which a tree buffer must still drive. Without chains the branches span 1.21 to 4.07 ns at slow, so the tree must be rebuilt to equal depth for this to hold. The cells that this needs are not counted.
   * - The ``u_cg_viterbi`` branch made as shallow as ``u_cg_fft``
     - 1.62
     - It ends 0.519 ns after the next deepest branch without chains at slow. Every chain outside it gives up the cells that make up 0.519 ns at that chain's mean delay per cell, at its own power per cell.
   * - Fuller leaves
     - 0.76 at 6 sinks, 1.11 at 8
     - Leaves made spare in each gate's domain, at that domain's mean leaf internal and leakage power. The upper tree and the wires are taken as unchanged.
   * - Gates on ungated holding banks of 8 registers or more
     - 0.56
     - Clock-pin power of those banks in the cycles in which no bit changes, with the change rate taken from the bank's most active bit (high figure) and from the sum of its bits (low figure), less 0.001 mW for each new gate. The leaf buffers and wires behind a new gate would add to it.
   * - Bank gates on holding banks behind the open unit gates
     - 0.38 to 0.52
     - As above, for the banks of 8 or more behind ``u_cg_fft``, ``u_cg_equalizer`` and ``u_cg_demapper``.
   * - SRAM clock stopped, or ``REN`` low, while ``MEN`` is low
     - 0.16
     - Modelled clock-pin power in the unselected states.
   * - SRAM ``REN`` low in write cycles
     - 0.04
     - Difference between the write-with-read and write-only energies of the Liberty, at the modelled write-with-read share.

What was not measured
---------------------

The workload activity comes from a simulation without cell delays, so glitch power is left out, as in sign-off. The timer weights each ``when`` state by the product of the pin duties, so the SRAM write share is taken as ``MEN`` times ``WEN`` duty, although the two may move together. The real joint share is not in a per-pin activity file, and the SRAM power was not measured any other way. Clock arrivals were not timed at the fast corner. None of the changes above was built, placed or timed, and their effect on skew, hold and area is unknown.
