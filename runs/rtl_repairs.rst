Repairs of the pilot search, the ABORT and the reset assertion
==============================================================

Three defects of the base RTL were repaired after release 1.1.1, and every revision is built again from the repaired RTL. The repairs are commits 5c36d33 (pilot search), eb659be (ABORT) and 9833c7c (resets). The ECO patches were rebased onto them in 0b81334 with their changes unchanged, and e9737fd moves low_power's keep-out step into the base's global placement stage. This record gives each cause, the repair and the test that fails before it and passes after it, and then the rebuild.

Pilot search tie in mode D
--------------------------

The search summed the FFT power of the mode's three frequency pilots at each offset and kept the first of equal sums from −32 up. A gain reference carries the power of a pilot, so a shift that puts pilots on gain references scores as the true one does. In mode D at pattern position 1 the gain references lie on the carriers k ≡ 2 (mod 3), and the shifts of 7 and −14 carriers put the pilots 7, 21 and 28 on two gain references and the third pilot. Without noise all three shifts score 6 data-cell powers, and with noise the pick among them is random. The margin sweep placed the first fine symbol at pattern position 0 in every channel, which puts mode D's coarse symbol at position 2, so it never drew the tie.

Each pilot now scores 4 P[k + d] − P[k + d − G] − P[k + d + G], with G the gain-reference spacing of one symbol (``doc/spec.rst``, Pilot search). The running score uses the adder of the range sum, the best score is held in ``best_sum``, and a pass of three reads sums the pilots at the best offset again for the found test, which is unchanged. The model scores the same way, and its self-check now computes the lead of the true offset over every other offset on ideal cell powers, over every offset, pattern position and occupancy:

.. code-block:: text

   $ python3 model/drm_model.py --check
   pilot score lead of the true offset, modes A to D: 4 6 3 2
   MODEL PASS

With the plain sum put back into a copy of the check, it prints ``1 1 1 0`` and ``MODEL FAIL``.

The sweep now draws the pattern position of each channel. Lowest SNR from which at least 90 of 100 channels acquire, and misses from 20 to 30 dB, from ``python3 model/pilot_margin.py`` at 5c36d33 and from the same sweep with the plain sum of HEAD before it:

.. list-table::
   :header-rows: 1

   * - Sweep
     - A
     - B
     - C
     - D
   * - Plain sum, base
     - 15 dB, 0 misses
     - 21 dB, 53
     - 17 dB, 30
     - 30 dB, 219
   * - Comb score, base
     - 14 dB, 0
     - 17 dB, 17
     - 17 dB, 30
     - 21 dB, 37
   * - Comb score, ``eco_abc``
     - 14 dB, 0
     - 15 dB, 0
     - 17 dB, 2
     - 21 dB, 32

Mode C keeps its figures: its comb has a spacing of 4 and no shift put two of its pilots on it. The new case ``pilot_tie`` is a noiseless mode D channel at occupancy 5 and −18.01 carriers whose coarse symbol is at pattern position 1, scanned after ``mode_d`` in the ``mode_d`` run. With the search of release 1.1.1, the base and ``eco_abc`` both send the fine correction with an offset of −32:

.. code-block:: text

   front end: fine correction tag 4 mode 3 timing 474 (error 0) mixer 1198747 (error 524288) rate 0x1c00
   BENCH FAIL

With the repair the same line reads ``mixer 861704 (error -1)`` and the run passes. The search reads 588 bins instead of 195, which adds about 14,500 cycles to a scan (``bench_cycles`` 254,796 to 269,340). With all three repairs, synthesis gives 46,243 logic cells and 7,038 flip-flops against 45,885 and 7,032, and utilization at global placement is 46.18% (``make ci-flow check-floorplan``), within the 0.2 points that the floorplan check allows.

ABORT as a gated unit finishes
------------------------------

The acquisition runs on a gated clock that is enabled while the sequencer's next state is ACQUIRE, and its ``done`` register clears only on that clock. An ABORT at the edge at which ``done`` rose moved the sequencer to DRAIN and closed the gate with ``done``, ``found``, mode, timing and angle still set. At the next START the sequencer tested ``acquisition_done`` in the first ACQUIRE cycle, before the unit's first clock had taken the start. A silent channel then ended with SCAN_DONE before any raw sample, and after an aborted scan that had found a signal the next scan sent a coarse correction with the old mode, timing and angle.

The sequencer now ignores ``acquisition_done`` while ``acquisition_start`` is high, and ``fac_ready`` and ``sdc_ready`` while ``demapper_start`` is high. The same kind of fault stood where an FFT finished in the cycle of an ABORT during the pilot search or channel estimate: the sequencer issued ``pilot_search_start`` or ``equalizer_start_symbol`` to a unit whose clock stopped at that edge, counted the unit busy for good, and a later ABORT left ``BUSY`` at 1. Those starts are no longer issued on the way to DRAIN.

The ``nosignal`` run places each ABORT in a chosen ``core_clk`` cycle. The bench counts core edges from the edge that takes a reference sample of the stream, holds the stream for up to 20 sample cycles before that sample so that a ring edge gives the wanted cycle, and reads the outcome at the ports: SCAN_DONE sent after an ABORT at the end of acquisition, or ``BUSY`` 1 with ``STATE`` 0 after an ABORT at the FFT's end. Each sweep steps from the expected race until the outcome changes and must cover the race cycle and one cycle on either side of it, at the end of acquisition and at the FFT's end in the pilot search and in the channel estimate of a ``mode_c`` scan. A silent scan follows each aborted found scan and is aborted in turn, and every scan after an ABORT must return to idle or take its 4,096 raw samples. On the current RTL the log reads:

.. code-block:: text

   ABORT sweep at the end of acquisition: 4 attempts, 4 landing cycles from -2 to 1, race in cycle -1
   ABORT sweep at the FFT's end in the pilot search: 3 attempts, 3 landing cycles from -1 to 1, race in cycle 0
   ABORT sweep at the FFT's end in the channel estimate: 3 attempts, 3 landing cycles from -1 to 1, race in cycle 0

On the sequencer of release 1.1.1 the run fails at the end of acquisition, and with only the starts on the way to DRAIN put back it fails in the pilot search (and, with only the channel estimate's start put back, in the channel estimate):

.. code-block:: text

   FAIL SCAN_DONE after 0 raw samples of the scan after an ABORT
   FAIL STATUS never reached idle after the ABORT of the scan after an ABORT at the FFT's end in the pilot search (last 0x00000003)

The run now simulates 12.6 ms in place of 5.2 ms, and the bench item takes 20 to 26 s in the five revisions, under the 40 s limit. Its watchdog allowance in ``nosignal`` is 20,000 us.

Reset assertion between edges
-----------------------------

Each reset synchronizer cleared both of its stages asynchronously, so a port reset cleared its domain's flops and ports at once, between clock edges. A sample reset near a rising ``sample_clk`` edge could clear ``tready`` inside the sampling window of the FIFO's write pointers and entry enable, which have no reset, and of the front end. Bits of the binary and Gray write pointers could then resolve on different sides, so that the core popped entries that were not written in this lap, and the front end could disagree with the FIFO on whether a sample was taken. ``fe_valid`` and the ``fe_*`` words were cleared the same way, and so were the event outputs at a core reset.

The synchronizers now sample the port reset as data and have no reset, so each domain enters and leaves reset at the second edge of its own clock and every reset pin changes only after an edge. The event stream's output register takes the core reset through D, one edge later, so that sign-off times its clear against the 4.7 ns output budget. The other ports clear through their flops' reset pins in the cycle after the synchronizer's edge (``doc/spec.rst``, Crossings).

The front end, the event monitor and the ring master of the bench now fail when one of their ports changes anywhere but at a rising edge of its clock, and ``pulse_resets`` moves a reset that would fall on a rising edge 0.25 ns past it. On the RTL of release 1.1.1 the bench fails 13 of 17 items, in all four reset runs:

.. code-block:: text

   reset_core    event output changed 8.827 ns after a rising core_clk edge
   reset_sample  tready or correction output changed 29.060 ns after a rising sample_clk edge
   reset_ring    ring output changed 13.000 ns after a rising ring_clk edge

With the repair all 12 runs pass in every revision. The planted fault ``event_last_unreset`` is rewritten for the new output register, and the four-state run still reports ``FAIL m_axis_event_tlast`` with it.

Checks on the repaired RTL
--------------------------

At 174332f, ``signoff run --only design,bench`` passes 17 of 17 items in ``base``, ``eco_a``, ``eco_ab``, ``eco_abc`` and ``low_power``, and ``--only coverage,mutants`` in the base passes with 90% of all mutants and 95% of the control mutants caught. The unit benches ``run_fft_pilot.sh`` and ``run_control.sh`` pass. The ``low_snr`` run of ``eco_abc`` ends at 20.73 ms, so its watchdog in ``eco/eco_a.patch`` moves from 21 to 22 ms.

Rebuild
-------

Every revision was built again in a clean checkout with an empty build folder (``/var/cache/drm_scanner/rel/r12``), the ECO chain in turn and ``low_power`` beside it, at the thread counts of the Makefile. The first build, at e9737fd, met its own tree and timing targets, but the base's sign-off failed ``clocks`` on seven pins:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 257.75 ps (at most 150), m_axis_event_tdata[26]$_SDFFE_PN0P_/CLK; 7 of 7038 pins over

Six event output registers and the FIFO's read pointer hung on one ``sg13g2_buf_1`` up to 170 um away. The tree stage gives an early port register a short chain of ``sg13g2_buf_1`` of its own, and a later round of the port register balance had taken the last buffer's net as a leaf for the other early registers within its 250 um radius. Every other check of that sign-off passed. The leaf search now skips nets driven by those buffers (6e124fc), and the base and ``low_power`` were built again from the tree stage. In the rebuilt base no register moves to such a net, and 64 early port registers have buffers of their own.

On the rebuilt base, ``eco_a``'s stage stopped twice with a segmentation fault in ``repair_antennas``, in its diode placement (``RepairAntennas::setDiodeLoc``), after the first detailed route of the ECO, which had destroyed 934 cells. The stage now repairs antennas with ``-jumper_only`` and places a diode of its own on each net still over the ratio (31aa556). In ``eco_a`` the jumpers left one net over the ratio, ``_34229_``, and one diode cleared it:

.. code-block:: text

   eco_functional: 0 nets over the antenna ratio after 3 jumper rounds, 1 diode rounds and 1 diodes
   eco_functional: after, worst setup 0.341 ns and hold 0.051 ns over modes and corners

Each revision was then signed off with ``--record`` in the same checkout, which renewed ``runs/signoff.csv``. The first sign-off of ``eco_a`` failed ``frozen`` on its except list alone: the stage lists the antenna diodes that it swept (``ANTENNA_28`` to ``ANTENNA_30``), whose removal the frozen check does not count as a change. They were left out, and the run was made again.

.. list-table::
   :header-rows: 1

   * - Revision
     - Built
     - Sign-off
     - Setup, hold
     - Power
   * - ``base``
     - 57 min from the tree stage
     - PASS, 30 checks, own checks passed
     - +0.331, +0.051 ns
     - 20.63 mW
   * - ``eco_a``
     - 39 min
     - PASS, 31 checks, own checks passed
     - +0.333, +0.051 ns
     - 20.63 mW
   * - ``eco_ab``
     - 38 min
     - PASS, 31 checks, own checks passed
     - +0.331, +0.050 ns
     - 20.70 mW
   * - ``eco_ab_spare``
     - 17 min
     - PASS, 31 checks, own checks passed
     - +0.330, +0.048 ns
     - 20.70 mW
   * - ``eco_abc``
     - 14 min, 42 gates on spares
     - PASS, 31 checks, own checks passed
     - +0.330, +0.048 ns
     - 20.72 mW
   * - ``low_power``
     - 74 min from the tree stage
     - PASS, 31 checks, own checks passed
     - +0.713, +0.051 ns
     - 11.64 mW

The base against release 1.1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Repaired RTL
   * - Logic cells, flip-flops
     - 45,885, 7,032
     - 46,243, 7,038
   * - Setup at slow, hold
     - +0.877 ns, +0.050 ns
     - +0.331 ns, +0.051 ns
   * - Power on the workload run
     - 20.4 mW
     - 20.63 mW
   * - Utilization (sign-off, whole core)
     -
     - 46.27%
   * - Mutants, all and control
     - 90%, 85%
     - 90%, 95%

The worst setup path of the rebuilt base is no longer inside the Viterbi unit (``u_viterbi.branch[31]`` to ``u_viterbi.metric[452]``, now +0.753 ns). It runs from ``m_axis_event_tready`` into the event output register, whose enable now shares its D logic with the synchronous reset. The input arrives 4.2 ns after its reference register's clock, passes a 0.62 ns hold delay cell (``sg13g2_dlygate4sd3_1``) and a ``nand2_1`` that drives 98 fF at 0.97 ns of slew, and reaches the output register's bits through three levels of ``buf_1``. Sign-off's ``sta.tsv`` of the base at slow gives 18 setup endpoints under 0.75 ns, and every one is a bit of that register behind ``tready``:

.. code-block:: text

   0.330981  m_axis_event_tdata[0]$_SDFFE_PN0P_/D      m_axis_event_tready
   0.753358  u_viterbi.metric[452]$_SDFFE_PP0P_/D      u_viterbi.branch[31]$_DFF_P_

The path meets timing with 0.331 ns to spare, so the layout was left as built. A later build can give the stall net a stronger driver than repair chose while the slack stayed above its margin.

The own clock report of the rebuilt base misses one target at slow: ``deint_ram``'s clock leads its registers by 0.697 ns against at least 0.700 ns (0.695 ns in ``eco_a``).

What was not tested
-------------------

- The guard on ``fac_ready`` and ``sdc_ready`` is reached by no run. Each ready rises while the equalizer works on a symbol or one cycle after its done, so after an ABORT the demapper's clock runs one more edge and clears the ready. An ABORT forced inside the block in each of the 11 cycles around both readies of a ``mode_c`` scan left no ready set.
- The ABORT sweeps rest on measured latencies: acquisition ends 65,627 cycles after the first raw sample, the FFT's done comes 21,634 cycles after the reference sample, and ``scan_abort`` follows the ring write by 420 ns and three core cycles. A change of more than about three cycles makes a sweep fail as missing the race cycle, and the figures must then be measured again. The race cycle itself is not visible at the ports of the repaired RTL and is inferred from where the outcome changes. Only ``mode_c`` and the first FFT of the channel estimate are swept.
- Sign-off does not time a reset pin's clear to a port. On ``sample_clk`` and ``ring_clk`` the output budgets leave 44 and 22 ns after the synchronizer's edge for the reset net and the clear, which were not measured.
