run,script,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,decision
planned_outline,make place report,placed,-0.422,-2.154,-0.648,,,,"2,330 x 1,456 um at 55.8% failed the utilization target; outline sized from the measured area"
measured_outline,make place report,placed,-0.224,-0.847,-0.692,,,,"2,560 x 1,600 um at 46.1%; setup misses in u_acquisition from decision to have_peak, about 40 gates deep"
acquisition_split,make place report,placed,0.771,0.000,-0.675,,,868833,"commit 98db8aa, 45,292 logic cells at 32 ACS units; setup met, hold misses only at SRAM inputs before the tree"
tap_radius_400,make cts,cts,0.047,0.000,0.034,,,,SRAM clock leads of 0.04 to 1.02 ns at slow; SRAM taps searched within 800 um and moved up the tree until the lead is met
tap_climb,make cts,cts,0.040,0.000,0.039,,,,"SRAM leads 0.69 to 1.05 ns, but one 1.1 mm leaf gave 0.43 ns of clock slew at slow; long leaf wires buffered"
tap_climb,make route,global_route,-0.700,-10.519,-0.153,0,,,recovery paths through weak reset buffers missed by 0.7 ns at global route; setup and hold repair added to the global-route stage
repair_at_route,make cts,cts,0.019,0.000,0.038,,,964820,
repair_at_route,make route,global_route,-0.088,-0.129,0.028,0,,967257,within 0.3 ns at slow and no overflow; detailed routing started
repair_at_route,make finish,final,0.459,0.000,-0.023,0,0,967300,routed clean; fast-corner hold misses on five flop-to-flop paths remain
repair_at_route,signoff --only timing,final,0.210,0.000,0.004,0,,967300,slack and clocks pass; electrical fails on four 16-way clock branches and 107 unbuffered ports
split_branches,make cts,cts,0.019,0.000,0.038,,,,largest clock-net fanout 8 after splitting the 16-way branches; not routed
base_75853a4,make cts,cts,0.318,0.000,0.091,,,,"port buffers and 0.1 ns hold margin; SRAM leads 0.68 to 1.19 ns"
base_75853a4,make route,global_route,-0.053,-0.062,0.060,0,,,"no overflow; detailed routing started"
base_75853a4,make finish,final,0.549,0.000,-0.017,0,0,,"routed clean; two fast-corner hold misses from the FFT read register into the equalizer"
base_75853a4,signoff --only drc,final,,,,,0,,"the kit's DRC deck without its extra rules finds nothing in the routed base's GDS (1,519 s)"
rtl_nofsm,signoff --only rtl,placed,,,,,,,"synth -nofsm: 785 of 7,002 registers still differ; merged registers without reset have no partner"
rtl_keepdc,signoff --only rtl,placed,,,,,,,"own synthesis steps with -keepdc and no fsm: every point proved (79 s)"
freeze_fc53756,make place,placed,1.057,0.000,-0.668,,,,"45,637 logic cells, 7,032 flops; 46.7% over the core less the keep-out"
freeze_fc53756,make cts,cts,0.123,0.000,0.075,,,,"-0.835 ns setup and -0.921 ns hold before repair"
freeze_fc53756,make route,global_route,0.047,0.000,0.076,0,,,"no overflow; detailed routing started"
freeze_fc53756,make finish,final,0.977,0.000,0.004,0,0,,"routed clean in five passes (11,686 to 0 violations); hold +0.004 ns at fast on nominal RC"
freeze_fc53756,signoff run --record,final,0.870,0.000,0.028,0,0,1008830,"whole run: all checks report; structure and crossings entries out of date, port skew 0.541 ns on core_clk"
eco_timing,make finish (eco_timing),final,0.870,0.000,0.059,0,0,1008874,"one port register retapped, one clock buffer, two hold cells; stage's own figures"
eco_timing,signoff run --record,final,0.870,0.000,0.059,0,0,1008874,"SIGNOFF PASS, 30 checks; port skew 0.463 ns"
eco_timing,make signoff,final,0.870,0.000,0.059,0,0,1008874,"SIGNOFF PASS, 31 checks with record; own checks pass; commit 9f6b538"
outline_2580,make gds finish views,placed,1.068,0.000,-0.653,,,,"2,580 x 1,612 um at 46.06%, platform cell Liberty, derived TopMetal1 straps; commit bb93a44"
gates_to_registers,cts.tcl on placed.odb,cts,0.139,0.000,0.092,,,,"clock gates at their registers, port registers within 0.15 ns; insertion 4.23 ns (4.48 without the gate moves)"
buffer_distance_200,cts.tcl with 200 um between buffers,cts,0.442,0.000,0.085,,,,"insertion 3.90 ns but clock slew 0.27 ns and skew 1.06 ns at slow, setup at slow 0.4 ns lower; not kept"
outline_2580,make gds finish views,global_route,0.081,0.000,0.055,0,,,no overflow; Metal2 39.7% and Metal3 38.1% used
outline_2580,make gds finish views,final,0.876,0.000,0.050,0,0,,"timing ECO: 15 cells, 33 nets rerouted"
outline_2580,make signoff,final,0.876,0.000,0.050,0,0,1005845,"SIGNOFF FAIL: ir (stale feed points), electrical (deint_ram A_DOUT[6] 65.3 fF against 64)"
capacitance_buffer,eco_timing.tcl and make signoff --record,final,0.877,0.000,0.050,0,0,1005860,"SIGNOFF PASS, 30 checks; port skew 0.292 ns; own checks pass; commit 1d08cb7"
eco_a,make finish gds views REVISION=eco_a,final,0.999,0.000,0.050,0,0,996019,"19 cells added, 922 removed, 0 moved; SIGNOFF PASS with --release, 32 checks"
eco_ab,make finish gds views REVISION=eco_ab,final,0.999,0.000,0.054,0,0,997220,"105 cells added, 44 removed, 0 moved; stage's own figures"
eco_ab_spare,spare_cells.tcl (environment of flow/eco.mk),final,0.997,0.000,0.053,0,0,1020535,"88 islands, 2,025 cells added, 0 moved; SIGNOFF PASS with --release, 32 checks (4d5392c)"
eco_abc_lead_at_load,eco_metal.tcl (environment of flow/eco.mk),final,-8.128,-46.263,0.051,0,0,1020535,"lead subtracted at the start load, 93 spares, nearest spare to each gate; RTL change moved to the peak store"
eco_abc_wire,eco_metal.tcl in a scratch folder,final,-0.107,,0.053,0,0,1020535,"offset added at the peak store, 39 spares, assignment for wire length; new logic binds"
eco_abc_chain,eco_metal.tcl in a scratch folder,final,-0.361,,0.053,0,0,1020535,"then for the slowest chain of new gates; stretched decode nets bind existing paths"
eco_abc_slack,eco_metal.tcl in a scratch folder,final,0.162,,0.053,0,0,1020535,"assignment for the estimated worst slack, existing nets charged for added load"
eco_abc_buffer,eco_metal.tcl in a scratch folder,final,0.334,,0.053,0,0,1020535,"one spare buffer on a decode net"
eco_abc_buffers,eco_metal.tcl in a scratch folder,final,0.726,,0.053,0,0,1020535,"four spare buffers; sign-off electrical failed on a fanout of 9 against 8"
eco_abc,eco_metal.tcl (environment of flow/eco.mk),final,0.693,,0.053,0,0,1020535,"every net held to the fanout limit; 43 spares, 0 cells added or moved, 85 nets rerouted (c3931ae)"
release_1.1.1,make signoff SIGNOFF_FLAGS=--release (empty build),final,0.693,0.000,0.053,0,0,1020535,"eco_abc row; all five revisions built byte for byte and signed off side by side, SIGNOFF PASS with release bars and record 17 of 17 each; 6f201a2"
low_power_tree_trial_9,flow/low_power/cts.tcl on the base placement,cts,0.182,0.000,0.091,,,,"insertion 4.16 ns and skew 0.76 ns at slow; tree-stage estimate 14.82 mW uncalibrated; chains in front of gates, leaves sized, every gate balanced"
low_power_1,make gds finish views REVISION=low_power,final,0.597,0.000,0.045,0,,,"built from synthesis at 24795a3; tree targets met (insertion 3.970, skew 0.994 ns); sign-off 11.686 mW, about 13.56 mW with SRAM reads counted with their selects (estimate); floorplan check at global placement fails on one repair buffer in the keep-out; port registers 0.426 ns"
low_power_2,make gds finish views REVISION=low_power,final,0.614,0.000,0.049,0,,954510,"second build at cd52aa1 from global placement; port registers 0.206 ns (clock_report) and 0.217 ns (sign-off); floorplan check at global placement passes; core_clk skew 1.082 ns misses 1.0 ns (0.939 ns at the tree stage); sign-off --record PASS at 11.69 mW"
low_power_tree_trial_11,flow/low_power/cts.tcl on the second build's placement,cts,,,,,,,"late clusters take a cell off their shared chain: loop converged, but 33 port registers 0.36 ns late; not kept"
low_power_tree_trial_12,flow/low_power/cts.tcl on the second build's placement,cts,,,,,,,"as 11 for gated clusters over 0.3 ns late: skew 0.976 ns, clock slew 0.769 ns, port registers 0.327 ns; not kept"
low_power_tree_trial_13,flow/low_power/cts.tcl on the second build's placement,cts,0.607,0.000,0.095,,,,"clock wires estimated at 0.65e-3 kOhm/um and 1.3e-4 pF/um, fitted to the second build's extraction: skew 0.890 ns with those values, port registers 0.136 ns; built as the third build"
low_power_3,make gds finish views REVISION=low_power,final,0.961,0.000,0.048,0,,946322,"third build at 00f1776 from the tree stage with fitted clock wires: skew 0.769 ns, insertion 3.701 ns, port registers 0.212 ns (sign-off 0.239 ns), least SRAM lead 0.831 ns, leaves of 6; sign-off FAIL on two SRAM input slews (0.622 and 0.604 ns over 0.5952 ns) at 11.62 mW; own timing ECO stage buffers them from 375228e"
repaired_base_1,make gds finish views (clean checkout at e9737fd),final,0.186,0.000,0.053,0,0,1010062,"first build of the repaired RTL; sign-off FAIL on clocks alone: 7 event output register clock pins at 257.75 ps (typ, limit 150 ps) behind one port-register buf_1; leaf search fixed in 6e124fc, rebuilt from the tree stage"
repaired_eco_a_1,make gds finish views REVISION=eco_a,eco_functional,,,,,,,"repair_antennas stopped with a segmentation fault in its diode placement, twice; jumpers and the stage's own diodes from 31aa556"
repaired_base_2,make gds finish views (6e124fc from the tree stage),final,0.331,0.000,0.051,0,0,1010154,"sign-off --record PASS, 30 checks, 20.63 mW; deint_ram lead 0.697 ns misses the clock report's 0.700 ns"
repaired_eco_a,make gds finish views REVISION=eco_a (31aa556),final,0.333,0.000,0.051,0,0,1000344,"one diode for the net that jumpers left over the ratio; sign-off --record PASS, 31 checks, after the swept diodes left the except list"
repaired_eco_ab,make gds finish views REVISION=eco_ab,final,0.331,0.000,0.050,0,0,1001612,"two diodes after three jumper rounds; sign-off --record PASS, 31 checks, 20.70 mW"
repaired_eco_ab_spare,make gds finish views REVISION=eco_ab_spare,final,0.330,0.000,0.048,0,0,1025454,"sign-off --record PASS, 31 checks"
repaired_eco_abc,make gds finish views REVISION=eco_abc,final,0.330,0.000,0.048,0,0,1025454,"ECO C on 42 spare gates; sign-off --record PASS, 31 checks, 20.72 mW"
repaired_low_power,make gds finish views REVISION=low_power (6e124fc from the tree stage),final,0.713,0.000,0.051,0,0,952558,"sign-off --record PASS, 31 checks, 11.64 mW; core_clk skew 1.092 ns misses 1.0 ns"
release12_base,make signoff SIGNOFF_FLAGS=--release (empty build folder; built at 8a1a67f),final,0.328,0.000,0.045,0,0,1010089,"release 1.2: sign-off --release PASS, 31 checks, 20.62 mW; tree stage differs from the --record build at optimize_mirroring; deint_ram lead 0.696 ns misses 0.700 ns"
release12_eco_a,same run,final,0.330,0.000,0.043,0,0,1000279,"release 1.2: sign-off --release PASS, 32 checks, frozen exceptions from the build"
release12_eco_ab,same run,final,0.328,0.000,0.047,0,0,1001563,"release 1.2: sign-off --release PASS, 32 checks, 20.69 mW; the committed except list would have failed (eco_hold_119698 not in this build)"
release12_eco_ab_spare,same run,final,0.329,0.000,0.046,0,0,1025405,"release 1.2: sign-off --release PASS, 32 checks"
release12_eco_abc,same run,final,0.328,0.000,0.046,0,0,1025405,"release 1.2: sign-off --release PASS, 32 checks, 20.71 mW; extra rules clean, density left to the SoC"
release12_low_power,same run,final,0.713,0.000,0.051,0,0,952558,"release 1.2: first sign-off failed frozen before eco_abc was built (9d45438); --release PASS, 32 checks, 11.64 mW; skew 1.092 ns misses 1.0 ns"
tree_repeat,make cts twice on the release placed database (scratch checkout at 8 threads),cts,,,,,,,"two results, one equal to the --record build's cts.odb and one to the release build's; the database written before optimize_mirroring was equal in both; optimize_mirroring alone on it gave one result in 6 runs at 1 and 8 threads"
release13_base,make signoff SIGNOFF_FLAGS=--release (clean checkout at f4e97e6),final,0.267,0.000,0.051,0,0,1019722,"release 1.3: SRAM antenna diodes (1,810 and 4 at the route stage, 3 at the timing ECO); sign-off --release PASS, 31 checks, 20.63 mW; strict antenna deck 0 markers; deint_ram lead 0.689 ns misses 0.700 ns"
release13_eco_a,same run,final,0.270,0.000,0.051,0,0,1009902,"release 1.3: sign-off --release PASS, 32 checks, 20.63 mW; stage added 21 cells and removed 934"
release13_eco_ab,same run,final,0.260,0.000,0.051,0,0,1011198,"release 1.3: sign-off --release PASS, 32 checks, 20.70 mW; stage added 100 cells (11 registers) and removed 38"
release13_eco_ab_spare,make signoff REVISION=eco_ab_spare SIGNOFF_FLAGS=--release (same checkout at c939752),final,0.259,0.000,0.053,0,0,1035039,"release 1.3: the run at f4e97e6 failed parasitics alone (tie net spare_r2c02_tie_net_0 split by OpenRCX); rebuilt with one reroute round, --release PASS, 32 checks, 20.71 mW; 90 islands, 1,620 spares, 450 tie cells"
release13_eco_abc,make signoff REVISION=eco_abc SIGNOFF_FLAGS=--release (same checkout at c939752),final,0.257,0.000,0.045,0,0,1035039,"release 1.3: rebuilt on the new eco_ab_spare; 41 spare gates and 1 spare buffer from 10 islands, 0 cells added or moved; --release PASS, 32 checks, 20.72 mW"
release13_low_power,make signoff SIGNOFF_FLAGS=--release (clean checkout at f4e97e6),final,0.805,0.000,0.063,0,0,962392,"release 1.3: SRAM antenna diodes (1,806 at the route stage, 5 at the timing ECO); --release PASS, 32 checks, 11.65 mW; skew 1.015 ns misses 1.0 ns; spare stage rerun at c939752 wrote the same DEF"
