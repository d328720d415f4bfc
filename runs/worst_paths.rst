Worst timing paths of the release layouts
=========================================

This record lists the worst paths of the two delivered layouts of ``drm_scanner``, ``base`` and ``eco_ab``, as release 1.0 (commit 5cafe9c) signed them off. The figures come from sign-off's release runs in ``build/signoff/release_base/`` and ``build/signoff/release_eco_ab/``, on ``build/drm_scanner/base/final.odb`` and ``build/drm_scanner/eco_ab/final.odb``. Setup is taken at slow (1.08 V, 125 C) and hold at fast (1.32 V, -40 C). ``core_clk`` has a period of 9.434 ns.

Sign-off's ``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt`` hold five paths of each path group, without input pins, and ``sta.tsv`` in the same folder holds sign-off's slack and startpoint for every endpoint. The rows below are the five worst endpoints of ``sta.tsv``, with sign-off's slack. The split into cell and wire delay, the clock arrivals and the paths of each ``set_max_delay`` come from an OpenSTA session of our own on the same database and SPEF. It loads the Liberty files that sign-off's ``sta.tcl`` lists for the corner and constrains as sign-off does:

.. code-block:: tcl

   read_liberty ...                      ;# each file of the corner, as in the run's sta.tcl
   read_db build/drm_scanner/base/final.odb
   read_spef build/signoff/release_base/parasitics/slow_1p08V_125C.spef
   set ::clock_tree_built 1
   source constraints/drm_scanner_func.sdc
   set_propagated_clock [all_clocks]
   sta::set_analysis_type_cmd on_chip_variation
   read_spef build/signoff/release_base/parasitics/slow_1p08V_125C.spef
   report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
     -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4
   report_checks -path_delay max -from [get_clocks sample_clk] -to [get_clocks core_clk] \
     -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin slew cap fanout}

The session was run for both revisions, both modes and both corners (``openroad -threads 1``). In all eight it gives sign-off's worst setup and hold slack to within 1 ps, and every slack in the tables below equals the one in ``sta.tsv``.

In the tables, levels count the cells between the two registers, with the buffers and delay cells among them in parentheses. Cell delay runs from the launching clock pin to the endpoint without the wires, and wire delay is the sum of the net delays on the data path. Launch is the clock arrival at the launching register and capture is the arrival at the capturing register less the period, both before the reconvergence credit. Register names leave out the netlist's cell suffix (``$_DFF_P_`` and so on).

Functional setup at slow
------------------------

.. list-table:: ``base``, functional mode, slow
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch (ns)
     - Capture (ns)
     - Slack (ns)
   * - ``u_viterbi.branch[21]``
     - ``u_viterbi.metric[460]``
     - 20 (3)
     - 7.589
     - 0.068
     - 4.084
     - 3.625
     - +0.877
   * - ``u_viterbi.branch[21]``
     - ``u_viterbi.metric[461]``
     - 20 (3)
     - 7.585
     - 0.068
     - 4.084
     - 3.647
     - +0.895
   * - ``u_viterbi.branch[21]``
     - ``u_viterbi.metric[462]``
     - 20 (3)
     - 7.539
     - 0.065
     - 4.084
     - 3.598
     - +0.903
   * - ``u_viterbi.branch[21]``
     - ``u_viterbi.metric[463]``
     - 20 (3)
     - 7.531
     - 0.060
     - 4.084
     - 3.623
     - +0.942
   * - ``u_scorer.signal_msb[0]``
     - ``u_scorer.log_difference[25]``
     - 29 (5)
     - 7.588
     - 0.034
     - 4.298
     - 3.811
     - +0.999

.. list-table:: ``eco_ab``, functional mode, slow
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch (ns)
     - Capture (ns)
     - Slack (ns)
   * - ``u_scorer.signal_msb[0]``
     - ``u_scorer.log_difference[25]``
     - 29 (5)
     - 7.588
     - 0.034
     - 4.298
     - 3.812
     - +0.999
   * - ``u_scorer.signal_msb[0]``
     - ``u_scorer.log_difference[19]``
     - 29 (5)
     - 7.588
     - 0.036
     - 4.298
     - 3.815
     - +1.001
   * - ``u_scorer.signal_msb[0]``
     - ``u_scorer.log_difference[23]``
     - 29 (5)
     - 7.588
     - 0.035
     - 4.298
     - 3.815
     - +1.002
   * - ``u_scorer.signal_msb[0]``
     - ``u_scorer.log_difference[20]``
     - 29 (5)
     - 7.588
     - 0.036
     - 4.298
     - 3.816
     - +1.002
   * - ``u_scorer.signal_msb[0]``
     - ``u_scorer.log_difference[21]``
     - 29 (5)
     - 7.588
     - 0.036
     - 4.298
     - 3.816
     - +1.002

Both revisions are bounded by logic depth inside one cycle, and wire delay is under 1% of either path. In ``base`` it is one add-compare-select step of the trellis, launched from a branch metric register. ``branch[21]`` feeds the adders of several ACS units, the sum and the modulo difference give the decision of unit 14 (the ``sg13g2_xnor2_1`` ``_39706_``, net ``u_viterbi.u_trellis.g_unit[14].u_acs.decision``), and the decision selects the new metric of state 46 (``metric[460]`` to ``[469]``). The path leaves 0.877 ns, 9.3% of the period. The recursion from metric to metric is not the limit. Its worst path has +1.708 ns in ``base`` and +1.884 ns in ``eco_ab`` (queried).

In ``eco_ab`` the same trellis path has +1.158 ns (queried). It runs through the same 20 cells, but after the two ECO stages its nets carry up to 7 fF less (``place8494`` 73.8 fF in place of 80.8 fF), so the scorer's SNR step becomes the worst path. That step normalizes the signal and error sums by their leading one, looks up the log fraction and subtracts in one cycle (29 cells). It leaves 0.999 ns, 10.6% of the period, in both revisions. Its register ``signal_msb[0]`` drives the shifter through a chain of four ``sg13g2_buf_1`` that placement added for fanout.

The worst setup paths in full
-----------------------------

``build/signoff/release_base/timing/func/slow_1p08V_125C/setup.rpt``, first ``core_clk`` path, with the clock tree buffers left out (``...``):

.. code-block:: text

   Startpoint: u_viterbi.branch[21]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_viterbi.metric[460]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
   ...
        2   59.3154    0.3808    0.4147    2.1138 ^ u_cg_viterbi.u_cell/GCLK (sg13g2_slgcp_1)
   ...
        1   17.5473    0.1267    0.2244    3.7456 ^ _76815_/GCLK (sg13g2_slgcp_1)
   ...
                       0.0329    0.0013    4.0840 ^ u_viterbi.branch[21]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3   14.3344    0.1169    0.3683    4.4523 ^ u_viterbi.branch[21]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        8   80.7752    0.5121    0.4932    4.9454 ^ place8494/X (sg13g2_buf_1)
        6   70.5900    0.4512    0.5688    5.5142 ^ place8493/X (sg13g2_buf_1)
        2    9.9438    0.1909    0.3592    5.8734 ^ _39610_/X (sg13g2_xor2_1)
        1    6.2644    0.0954    0.1632    6.0366 v _39611_/Y (sg13g2_nand2b_1)
        2   25.7019    0.4414    0.2190    6.2556 ^ _39612_/Y (sg13g2_o21ai_1)
        1    4.0769    0.0615    0.2652    6.5209 ^ _39614_/X (sg13g2_and2_1)
        2   24.0920    0.2869    0.1523    6.6732 v _39615_/Y (sg13g2_a21oi_1)
        2   23.1524    0.3294    0.4074    7.0805 ^ _39618_/Y (sg13g2_a21oi_1)
        2   19.3409    0.2550    0.3287    7.4092 v _39620_/Y (sg13g2_nand2_1)
        3   35.6162    0.4834    0.5129    7.9221 ^ _39623_/Y (sg13g2_a21oi_1)
        2   18.4917    0.2824    0.3716    8.2937 v _39624_/Y (sg13g2_nand2_1)
        2   20.9266    0.3251    0.3705    8.6642 ^ _39625_/Y (sg13g2_nor2_1)
        3   21.0488    0.3406    0.4184    9.0826 ^ _39653_/Y (sg13g2_xnor2_1)
        1    3.1503    0.0988    0.1974    9.2800 v _39661_/Y (sg13g2_o21ai_1)
        1    9.7165    0.2039    0.2372    9.5172 ^ _39705_/Y (sg13g2_o21ai_1)
        8   81.5257    1.0636    0.9286   10.4458 ^ _39706_/Y (sg13g2_xnor2_1)
        8   74.2747    0.4741    0.6893   11.1351 ^ place7188/X (sg13g2_buf_1)
        1    3.4386    0.1050    0.1589   11.2940 v _41937_/Y (sg13g2_nor2_1)
        2   19.1288    0.2699    0.2696   11.5636 ^ _41939_/Y (sg13g2_nor2b_1)
        1    3.6526    0.1077    0.1768   11.7405 v _72455_/Y (sg13g2_a21oi_1)
                       0.1077    0.0003   11.7408 v u_viterbi.metric[460]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                          11.7408   data arrival time

                                 9.4340    9.4340   clock core_clk (rise edge)
   ...
        2   59.3154    0.3808    0.3752   11.3465 ^ u_cg_viterbi.u_cell/GCLK (sg13g2_slgcp_1)
        1   17.8128    0.0469    0.2184   11.5648 ^ clkbuf_regs_1_core_clk/X (sg13g2_buf_16)
   ...
                       0.0478    0.0013   13.0588 ^ u_viterbi.metric[460]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2800   12.7788   clock uncertainty
                                 0.2013   12.9801   clock reconvergence pessimism
                                -0.3622   12.6180   library setup time
                                          12.6180   data required time
   -------------------------------------------------------------------------------------
                                          12.6180   data required time
                                         -11.7408   data arrival time
   -------------------------------------------------------------------------------------
                                           0.8772   slack (MET)

``build/signoff/release_eco_ab/timing/func/slow_1p08V_125C/setup.rpt``, first ``core_clk`` path, with the clock tree and the middle of the data path left out:

.. code-block:: text

   Startpoint: u_scorer.signal_msb[0]$_DFF_PN0_
   Endpoint: u_scorer.log_difference[25]$_DFF_PN0_
   ...
        1   17.7027    0.1276    0.2154    3.9981 ^ _76800_/GCLK (sg13g2_slgcp_1)
   ...
                       0.0327    0.0013    4.2977 ^ u_scorer.signal_msb[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        8   31.9848    0.2174    0.4583    4.7560 ^ u_scorer.signal_msb[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        7   24.8986    0.1674    0.2821    5.0381 ^ place9122/X (sg13g2_buf_1)
        8   33.5630    0.2200    0.3031    5.3412 ^ place9121/X (sg13g2_buf_1)
        8   36.2495    0.2376    0.3357    5.6769 ^ place9120/X (sg13g2_buf_1)
        8   31.0299    0.2054    0.3165    5.9935 ^ place9119/X (sg13g2_buf_1)
   ...
        6   43.2525    0.5668    0.5528    7.3440 ^ _47485_/Y (sg13g2_nor2b_1)
   ...
        6   33.0217    0.1761    0.1989   11.6188 v _49242_/Y (sg13g2_inv_1)
        8   35.1789    0.1896    0.2998   11.9186 v place7049/X (sg13g2_buf_1)
                       0.1896    0.0011   11.9197 v u_scorer.log_difference[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                          11.9197   data arrival time
   ...
                       0.0308    0.0008   13.2456 ^ u_scorer.log_difference[25]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2800   12.9656   clock uncertainty
                                 0.3486   13.3142   clock reconvergence pessimism
                                -0.3954   12.9188   library setup time
                                          12.9188   data required time
                                           0.9991   slack (MET)

Hold at fast
------------

.. list-table:: ``base``, functional mode, fast
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch (ns)
     - Capture (ns)
     - Slack (ns)
   * - ``acquisition_timing[3]``
     - ``u_ring_node.read_value[3]``
     - 2 (0)
     - 0.383
     - 0.017
     - 1.529
     - 1.968
     - +0.050
   * - ``u_sequencer.decoded_service_id[4]``
     - ``service_id[4]``
     - 0
     - 0.152
     - 0.002
     - 1.595
     - 1.799
     - +0.053
   * - ``pilot_search_int_offset[7]``
     - ``corrections_int_offset[7]``
     - 1 (0)
     - 0.261
     - 0.007
     - 1.635
     - 1.927
     - +0.053
   * - ``u_sequencer.decoded_service_id[14]``
     - ``service_id[14]``
     - 0
     - 0.150
     - 0.001
     - 1.600
     - 1.799
     - +0.056
   * - ``u_acquisition.best_quotient[7]``
     - ``pilot_search_start`` (scan input)
     - 0
     - 0.151
     - 0.001
     - 1.560
     - 1.713
     - +0.057

.. list-table:: ``eco_ab``, functional mode, fast
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch (ns)
     - Capture (ns)
     - Slack (ns)
   * - ``pilot_search_int_offset[7]``
     - ``corrections_int_offset[7]``
     - 1 (0)
     - 0.261
     - 0.007
     - 1.635
     - 1.927
     - +0.054
   * - ``u_acquisition.best_quotient[7]``
     - ``pilot_search_start`` (scan input)
     - 0
     - 0.151
     - 0.001
     - 1.560
     - 1.716
     - +0.054
   * - ``u_sequencer.decoded_service_id[4]``
     - ``service_id[4]``
     - 0
     - 0.153
     - 0.002
     - 1.596
     - 1.800
     - +0.054
   * - ``u_sequencer.decoded_service_id[18]``
     - ``service_id[18]``
     - 0
     - 0.156
     - 0.001
     - 1.601
     - 1.803
     - +0.059
   * - ``u_sequencer.decoded_service_id[12]``
     - ``service_id[10]`` (scan input)
     - 0
     - 0.155
     - 0.002
     - 1.601
     - 1.800
     - +0.059

Every one of these is a register hop with at most two cells, where the capture clock arrives 0.15 to 0.44 ns after the launch clock. The timing ECO stage repairs hold to 50 ps at fast (``eco_hold_margin``), and the worst paths sit just above that margin, 0.050 ns in ``base`` and 0.054 ns in ``eco_ab``. The widest skew is on ``acquisition_timing[3]``, which is clocked through ``u_cg_acquisition`` and a nested gate at 1.53 ns, into the ring node's read register at 1.97 ns. ECO B rebuilt the read multiplexer of the ring's low byte, and in ``eco_ab`` that path is no longer among the five.

Scan shift mode
---------------

.. list-table:: Shift mode, worst setup at slow and hold at fast
   :header-rows: 1

   * - Revision, check
     - Startpoint
     - Endpoint
     - Levels
     - Cell (ns)
     - Wire (ns)
     - Launch (ns)
     - Capture (ns)
     - Slack (ns)
   * - ``base``, setup
     - ``m_axis_event_tready`` (port)
     - ``u_event_out.fill[4]``
     - 11 (3)
     - 2.993
     - 0.035
     - 4.164
     - 3.644
     - +18.905
   * - ``eco_ab``, setup
     - ``m_axis_event_tready`` (port)
     - ``u_event_out.fill[4]``
     - 11 (3)
     - 2.993
     - 0.035
     - 4.161
     - 3.646
     - +18.910
   * - ``base``, hold
     - ``acquisition_timing[3]``
     - ``u_ring_node.read_value[3]``
     - 2 (0)
     - 0.383
     - 0.017
     - 1.529
     - 1.968
     - +0.050
   * - ``eco_ab``, hold
     - ``pilot_search_int_offset[7]``
     - ``corrections_int_offset[7]``
     - 1 (0)
     - 0.261
     - 0.007
     - 1.635
     - 1.927
     - +0.054

For a port, launch is the clock arrival at the register that the port budget is measured from. Shift setup is bounded by the port budget. The SDC gives ``m_axis_event_tready`` 16 ns of the 40 ns period, and the 3.03 ns inside the block (with a 0.63 ns hold delay cell between the port and its buffer) leaves 18.9 ns, 47% of the period. Shift holds every clock gate open and changes no register hop, so its worst hold paths are those of the functional mode.

Crossings and resets
--------------------

Each ``set_max_delay`` bounds its paths with ``-ignore_clock_latency``, so the path starts at the launching register's clock pin at 0 ns. The crossings report of sign-off lists the crossing registers (``crossings/crossings.tsv``) but no timing. ``setup.rpt`` holds only the five worst paths of the whole ``path delay`` group, so the worst path of each exception below comes from the query above. Its slack equals the endpoint's slack in sign-off's ``sta.tsv`` in each case.

.. list-table:: Worst path of each ``set_max_delay``, slow
   :header-rows: 1

   * - Exception, bound
     - Worst path
     - Levels
     - Data path (ns)
     - ``base`` slack (ns)
     - ``eco_ab`` slack (ns)
   * - ``sample_clk`` to ``core_clk``, 9.434 ns
     - ``u_capture.fifo_entry[4][18]`` to ``u_capture.head[18]``
     - 5 (0)
     - 2.062
     - +7.032
     - +7.032
   * - ``core_clk`` to ``sample_clk``, 9.434 ns
     - ``u_corrections.held_rate[15]`` to ``fe_rate[15]``
     - 0
     - 0.519
     - +8.508
     - +8.508
   * - ``ring_clk`` to ``core_clk``, 9.434 ns
     - ``u_ring_node.held_address[7]`` to ``u_ring_node.read_value[20]``
     - 11 (4), 12 (5) in ``eco_ab``
     - 5.108, 5.502 in ``eco_ab``
     - +3.989
     - +3.595
   * - ``core_clk`` to ``ring_clk``, 9.434 ns
     - ``u_ring_node.read_value[31]`` to ``u_ring_node.packet_rdata[31]``
     - 0
     - 0.401
     - +8.658
     - +8.658
   * - Reset ports, 9.434 ns
     - ``core_rst_n`` to ``u_capture.u_core_reset_sync.stage1``
     - 2 (2)
     - 0.764 after the port (``base``)
     - +4.062
     - +4.090
   * - Shift mode, every crossing, 40 ns
     - ``u_ring_node.held_address[7]`` to ``u_ring_node.read_value[20]``
     - as above
     - as above
     - +34.554
     - +34.161
   * - Shift mode, reset ports, 40 ns
     - ``core_rst_n`` to the asynchronous reset of ``u_scorer.mem_wdata[38]`` (``u_viterbi.cycle_count[0]`` in ``eco_ab``)
     - 9 (8)
     - 3.834 after the port (``base``)
     - +31.672
     - +31.654

The register read of the ring is the tightest crossing. The held address is decoded by an ``sg13g2_nor4_1`` that drives 38 fF at 1.03 ns slew, two ``sg13g2_buf_1`` spread the select, and the read register's data input carries two hold delay cells (0.67 and 0.64 ns) that serve the ``core_clk`` hold paths into the same register. In ``eco_ab`` the decode also feeds ECO B's new multiplexer of the low byte. The ECO stage's repair of those nets added the ``sg13g2_buf_1`` ``fanout19390`` behind the decode inverter and 7 fF on the next select, which take 0.39 ns (``build/drm_scanner/eco_ab/eco/changes.txt``). The ``eco_a`` release run still has +3.988 ns on this path. The FIFO crossing is bounded by a long wire. ``fifo_entry[4][18]`` is the last register of scan chain 8, and its output net spans 251 x 1,002 um to the ``scan_out[8]`` port buffer, so the ``sg13g2_sdfrbpq_1`` drives 186 fF at 1.17 ns slew. The reset port's delay counts from the clock arrival at its reference register (4.16 ns), which is why that path leaves less than its 0.76 ns of cells suggest.

The trellis path of the base
----------------------------

On the worst path the decision ``_39706_`` (``sg13g2_xnor2_1``) drives 81.5 fF at 1.06 ns slew, the repeaters ``place8494`` and ``place8493`` on the ``branch[21]`` net drive 80.8 and 70.6 fF at 0.51 and 0.45 ns, and ``place7188`` after the decision drives 74.3 fF at 0.47 ns. The launch clock passes ``u_cg_viterbi`` and then ``_76815_``, and reaches ``branch[21]`` 0.459 ns after the capture clock reaches ``metric[460]``. Nothing in the layouts was changed for the checks below, and the flow settings quoted are those of commit 5cafe9c. Each check is marked as read from a log, queried, or reasoned.

Why the repair left these drive strengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow repairs electrical limits once, after placement (``flow/drm_scanner/place.tcl``, ``repair_design -slew_margin 20 -cap_margin 20``). The limits are the platform's cell Liberty (``sg13g2_stdcell_slow_1p08V_125C.lib``, the copy that ``flow/config.tcl`` names) and the SDC, which sets ``set_max_fanout 8`` and no slew or capacitance limit. The Liberty gives every pin 2.5074 ns of ``max_transition``, and 300 fF of ``max_capacitance`` on each ``_1`` output, so with the 20% margins the repair acts above 2.006 ns and 240 fF. The decision net is at 42% of that slew and 27% of that load, and the three repeaters are further inside, so none of them is a violation. The three ``place`` buffers are the repair's own work for the fanout limit (73 fanout violations, 1,354 buffers in 98 nets, ``build/drm_scanner/place.log``). The repair only has to meet the limits, and ``sg13g2_buf_1`` meets them with room to spare. The decision net has nine pins over a 346 x 12 um box (queried), and ``place7188`` carries eight more of its loads.

Timing repair works only on endpoints with negative slack, with ``setup_margin`` 0.0. After the tree build 72 endpoints failed, the worst of them the reset recovery of ``u_scorer.mem_wdata``, and one cell was resized (``build/drm_scanner/cts.log``). After global routing 15 endpoints failed, and three buffers were added (``build/drm_scanner/route.log``). The timing ECO stage repairs setup only when it fails, and it found +0.876 ns (``build/drm_scanner/eco_timing.log``). Placement had reported +1.068 ns. No repair therefore had a reason to touch the trellis, and every cell on the path is still the smallest size of its function. ``sg13g2_xnor2_1`` is also the only XNOR in the library, so sizing could not have helped the decision. Only a buffer behind it could.

Why the branch registers sit behind a nested gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_cg_viterbi`` is the RTL gate of the whole decoder (``clock_gate`` in ``rtl/drm_scanner.sv``, enable ``viterbi_enable``). Synthesis then gates every bank of at least eight flops that share a clock and an enable (``flow/drm_scanner/synth.tcl``, ``clockgate -pos sg13g2_slgcp_1 ... -min_net_size 8``, with the gate's test pin moved to ``scan_en``). Below ``u_cg_viterbi`` this made nine gates, and 788 registers hang on it directly (queried with ``get_fanout`` on each gate's ``GCLK``).

In ``rtl/viterbi_branch.sv`` the branch registers load on ``load`` and swap on ``swap``, with no reset, so Yosys makes them flops with the enable ``load | swap``. ``_76815_`` is the gate for that bank. Its ``GATE`` is ``_75976_`` (``sg13g2_nand2_1``) of the inverted ``u_viterbi.u_branch.swap`` and the inverted ``read_pipe[1]`` (the ``load``), as traced in the run's ``layout/final.v``, and its only sinks are the 40 branch registers. In ``rtl/viterbi_trellis.sv`` the metric registers take ``START_METRIC`` on ``load`` ahead of the enable ``step && phase``. That is a synchronous reset over the enable, which Yosys keeps as ``$_SDFFE_PP0P_`` (the suffix of every metric register), and the ``clockgate`` pass of Yosys 0.69 leaves such flops alone. A test module with the same three kinds of register, run through ``techmap`` and the same ``clockgate`` command, behaved the same (16 enabled flops converted, 8 with reset over enable left). The metric registers therefore keep their load and enable in the logic ahead of ``D`` and are clocked straight from ``u_cg_viterbi``. Nearby, ``metric_held`` (320 registers, enable ``swap``) and ``decision`` (32, enable ``acs_step``) have gates of their own.

From the report, both clocks share the path to ``u_cg_viterbi.u_cell/GCLK`` (2.114 ns). The launch branch then has ten buffers, among them the tree builder's delay buffers ``delaybuf_39`` to ``_41`` and the repeaters ``wire18119`` and ``wire18118`` on the way to ``_76815_`` (197 um on the last stretch), then the gate (0.224 ns) and two buffers, for 1.970 ns. The capture branch takes the tree's register side (``clkbuf_regs_1_core_clk``) and 12 further buffers, for 1.712 ns at the early derate. The query session with all derates set to 1.0 puts the two clock pins at 3.889 and 3.816 ns, only 0.073 ns apart. Of the 0.459 ns, 0.201 ns is derate on the shared path, which returns as the reconvergence credit, and about 0.185 ns is the 5% early and late derate on the 1.7 to 1.9 ns of clock path that the two registers do not share. The nested gate costs the path 0.258 ns in all, mostly by the depth of the separate subtrees rather than by imbalance.

What a data slew limit would change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``set_max_transition`` in the SDC would reach ``repair_design`` in the flow, with the same 20% margin, and sign-off's electrical check at every corner. The counts below are driver pins off the clock network in sign-off's extraction at slow. The flow repairs with its own placement estimates, so its list would differ somewhat.

.. list-table:: ``base``, data drivers over a slew limit at slow
   :header-rows: 1

   * - Limit in the SDC
     - Repaired above
     - Drivers over it
     - On the worst path
     - Hold slack through them at fast
   * - 1.0 ns
     - 0.8 ns
     - 184 (57 over 1.0 ns)
     - ``_39706_`` only
     - 1 under 0.1 ns, 12 under 0.2 ns
   * - 0.5 ns
     - 0.4 ns
     - 1,977 (988 over 0.5 ns)
     - ``_39706_``, the three ``buf_1``, ``_39623_``, ``_39612_``
     - 13 under 0.1 ns, 98 under 0.2 ns

At 1.0 ns the repaired drivers are mostly single-drive cells on long nets: 36 ``sg13g2_buf_1``, 29 ``nor2_1``, 28 ``o21ai_1``, 17 ``xnor2_1`` (11 of them ACS decisions like this one) and 15 flops, the FIFO's ``fifo_entry[4][18]`` among them. No larger XNOR or XOR exists, so those get a buffer. For this path the Liberty tables of ``_39706_`` (B to Y rising, 0.20 ns input slew) give 0.90 ns into 81.5 fF and 0.21 ns into 8 fF, and a ``sg13g2_buf_4`` behind it would take about 0.33 ns into the 81.5 fF. With the sharper input slew at ``place7188`` the path should gain about 0.5 ns, to roughly +1.4 ns (reasoned from the tables, not timed). The block's worst slack would then move only to the scorer path at +0.999 ns, whose largest slew is 0.57 ns, so a 1.0 ns limit leaves it alone. Resizing the three repeaters to ``sg13g2_buf_4`` in the query session (``replace_cell``, not saved) gives the path +1.622 ns, and +1.443 ns with ``sg13g2_buf_2``. The worst slack of the block is again the scorer's +0.999 ns.

A buffer or upsize of 9 to 15 um2 for each repaired driver adds about 2,000 um2 (0.2% of the 1,005,860 um2 of cells) at 1.0 ns, and 18,000 to 29,000 um2 (2 to 3%) at 0.5 ns (estimate). Faster drivers also shorten the hold paths through them. At 1.0 ns only a dozen of the repaired drivers carry hold paths under 0.2 ns at fast, so the timing ECO stage would add a few delay cells at most. At 0.5 ns about a hundred would need watching. A limit on the design also applies to clock pins. The largest clock slews on the paths above are at the outputs of the RTL gates (0.38 ns at ``u_cg_viterbi`` and 0.39 ns at ``u_cg_fft``, slow), so a 1.0 ns limit should leave the tree alone, while at 0.5 ns those outputs come within the 0.4 ns threshold. The whole tree was not checked for this.

Not found in sign-off's reports
-------------------------------

- Cell and wire delay of each path, and the input pin lines. ``setup.rpt`` and ``hold.rpt`` carry only the delay at each output, so the split comes from the query above.
- The worst path of each ``set_max_delay``. Sign-off reports five paths of the whole ``path delay`` group, and its ``crossings`` folder holds the crossing list and the SDC as read, but no timing. The paths come from the query above, and their slacks match ``sta.tsv``.
- The ``eco_ab`` trellis path, the metric recursion, the nominal clock arrivals and the what-if timings, which are outside the five paths of each group.
- The slew-limit estimate for the decision buffer is read from the Liberty tables and was not timed, and the area figures are estimates. Hold effects of a slew limit were not timed after a repair.
