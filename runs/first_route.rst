First pass through clock trees, routing and GDS
================================================

The flow was taken from the placed database of the 2,560 x 1,600 um outline (the second run in the placement
record, RTL snapshot with 44,274 logic cells) to a routed database and a GDS. Each stage ran as a make target on
8 threads, in a scratch build folder, and the final database, DEF and GDS were then copied to
``build/drm_scanner/base``::

   make BUILD_DIR=build/route3 THREADS=8 -o build/route3/placed.odb cts route finish gds

The ``-o`` option keeps make from rebuilding the placement, because the RTL and the functional SDC have
changed since that run. Note that the figures below therefore belong to that older netlist.

Clock trees
-----------

Each clock is built from its port with leaves of at most 6 sinks, buffers every 100 um on the trunks and long leaf
wires broken at 300 um. The SRAM clock pins are taken off their nets before the tree is built. Each is then hung
on a dedicated ``sg13g2_buf_4`` next to its pin, driven from the point of its own branch whose arrival suits a lead
of 1.0 ns at slow, and the tap is moved up one buffer at a time until the lead is met. ``u_demapper.u_deint_ram``
stops at 0.70 ns, because its earliest point is the output of its clock gate ``u_cg_demapper``. Hold buffers
cover the rest.

The tree builder balances the ungated ``core_clk`` registers against the gated branches with a chain of 24
delay buffers (``delaybuf_191_core_clk`` onwards), so insertion at slow is about 4.2 ns. Leaf size, slew and the
SRAM leads on the final database (``make finish``, extracted parasitics):

.. list-table:: Clocks on the final database, functional mode
   :header-rows: 1

   * - Clock
     - Corner
     - Register sinks
     - Mean insertion (ns)
     - Register spread (ns)
     - Worst clock-pin slew (ns)
     - Largest leaf
   * - ``core_clk``
     - slow
     - 5,953
     - 4.252
     - 0.934
     - 0.104
     - 6
   * - ``core_clk``
     - fast
     - 5,953
     - 1.883
     - 0.417
     - 0.049
     - 6
   * - ``sample_clk``
     - slow
     - 666
     - 1.176
     - 0.073
     - 0.064
     - 5
   * - ``ring_clk``
     - slow
     - 217
     - 1.069
     - 0.187
     - 0.084
     - 5

The SRAM leads at slow range from 0.995 to 1.108 ns (``u_viterbi.u_surv_lo`` port B and ``u_scorer.u_table_ram``),
with ``u_deint_ram`` at 0.697 ns. At fast they are 0.31 to 0.48 ns. Every figure per corner is in
``reports/final_func_slow_clocks.rpt`` and its siblings in the build folder.

Two earlier runs of the tree stage decided its settings. With taps searched only within 400 um, the leads were
0.04 to 1.02 ns, because the early points of the ``core_clk`` tree lie near the die's centre. The search radius
became 800 um and the tap climbs the tree until the lead is met. That run then showed 0.43 ns of slew at slow on
``u_viterbi.counting``, whose leaf also drives flops 1.3 mm away, so ``repair_clock_nets`` now breaks leaf wires
longer than 300 um. The slowest clock pin then fell to 0.11 ns, but the ``core_clk`` register spread grew from
0.71 to 1.05 ns at slow.

Global routing
--------------

Global routing on Metal2 to Metal5 ends with no overflow. A trial stopped after two extra iterations left an
overflow of 12 in nine scattered cells, three at the pin edge of ``u_ring_lo``, four above ``u_table_ram``, one in
the demapper and one in the trellis band. The flow's own run cleared them in its third extra iteration, so neither
the floorplan nor the placement was changed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          245060         98018           40.00%             0 /  0 /  0
   Metal3          444923        170263           38.27%             0 /  0 /  0
   Metal4          595846         48760            8.18%             0 /  0 /  0
   Metal5          762358         37903            4.97%             0 /  0 /  0

Without repair, setup missed by 0.70 ns at global route. The worst paths are recovery checks from
``u_core_reset_sync.stage2`` into ``u_fft.read_count``, through a chain of ``sg13g2_buf_1`` reset buffers with
0.74 ns of slew. The route stage therefore repairs setup and hold on global-route parasitics before antenna repair,
which upsized 90 cells and added 54 buffers and 11 hold buffers.

.. list-table:: Slack over both corners, functional mode with the test ports free
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - After the tree and its repair
     - 0.019
     - 0.000
     - 0.038
   * - Global route, before repair
     - -0.754
     - -11.491
     - -0.028
   * - Global route, after repair
     - -0.088
     - -0.129
     - 0.028

Antenna repair inserted 54 ``sg13g2_antennanp`` diodes and ended with no violation.

Detailed routing and GDS
------------------------

Detailed routing converged in five passes (11,061, 2,440, 1,756, 19 and 0 violations). Five nets then broke the
antenna rule, and one round of repair with 8 diodes and rerouting left none. The signal wire is 2.65 m, most of it
on Metal3 (1.25 m) and Metal2 (0.76 m), and nothing is routed above Metal5. Fill uses ``sg13g2_fill_*`` only.
Parasitics are extracted with the platform's RCX rules, and the project's reports read that one SPEF at both
corners.

.. list-table:: Final database, extracted parasitics (``make finish``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow
     - 0.459
     - 0.094
     - 0.000
   * - func
     - fast
     - 3.510
     - -0.023
     - -0.039
   * - shift
     - slow
     - 19.269
     - 0.094
     - 0.000
   * - shift
     - fast
     - 20.288
     - -0.023
     - -0.039

The GDS is streamed by KLayout from the final DEF with the platform's layer map and the kit's cell and SRAM
layouts. It has 432,985 via instances and no empty or orphan cell. Pins are on datatype 2 with their labels on 25,
as the layer map gives them.

.. list-table:: Stage times on 8 threads
   :header-rows: 1

   * - Stage
     - Time
     - Most of it
   * - ``cts``
     - 279 s
     - setup and hold repair (842 hold buffers)
   * - ``route``
     - 1,434 s
     - repair on global-route parasitics, then pin access (4 min)
   * - ``finish``
     - 1,674 s
     - detailed routing (15 min) and the antenna round (7 min)
   * - ``gds``
     - 18 s
     -

Cell area grew from 854,650 um2 placed to 964,820 um2 after the tree and 967,300 um2 routed (59,507 cells
without fill), which is 13% for the tree, the SRAM branches and the repairs.

Sign-off timing
---------------

The sign-off ``timing`` group was run on the final database
(``signoff run signoff/drm_scanner.toml --only timing --out build/route/so_timing``). It reads max RC at slow and
min RC at fast, and adds the typical corner:

.. list-table:: Sign-off timing on the final database
   :header-rows: 1

   * - Mode
     - Setup slack slow (ns)
     - Hold slack slow (ns)
     - Hold slack typical (ns)
     - Hold slack fast (ns)
   * - func
     - 0.210
     - 0.202
     - 0.085
     - 0.004
   * - shift
     - 19.343
     - 0.203
     - 0.085
     - 0.004

The groups ``slack``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``corners`` and ``parasitics``
pass. Clock slew is 68 ps at typical, insertion 4.08 ns at slow and port skew 0.43 ns. The group
``electrical`` fails on two items::

   fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0__36542_/X 16 (at most 8), clkbuf_0__36544_/X 16 (at most 8)
   fail port_buffers: 107 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], scan_out[9], ...

The first comes from the tree builder, which branches 16 ways below four small clock gates although the leaves
keep to 6. The clock tree stage now splits any clock net with more than 8 loads behind buffers of at most 6
loads each (12 buffers on this netlist). That step was run through ``make cts`` alone and not routed. There the
largest clock-net fanout is 8, the leaves keep to 6, and slack after the tree is unchanged (0.019 ns setup and
0.038 ns hold over both corners). The second needs port buffers, which no stage of the
flow inserts yet. They belong ahead of ``repair_design`` in placement.

Open points
-----------

The project's own report, which reads one nominal SPEF at both corners, shows hold at fast missing by up to
23 ps on five flop-to-flop paths inside ``u_demapper`` behind ``u_cg_demapper``. Sign-off, with min RC at fast,
passes them with 4 ps. The margin is thin, so you should raise the hold margin above 0.05 ns for the next run.

The ``core_clk`` registers spread over 0.93 ns at slow (0.95 ns in sign-off). Setup is met and the port
registers pass the sign-off clock check, but the spread comes from the long delay chain that balances the gated
branches.

Not run on this database: the kit's DRC and antenna decks on the GDS, LVS, IR drop and a full sign-off run.
Signals use Metal2 to Metal5, because Metal1 carries the rails and the cells' pins.
