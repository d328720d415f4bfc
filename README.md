# drm_scanner

`drm_scanner` is the DRM background ensemble scanner of a digital radio receiver SoC. While the main tuner plays one DRM service, a second narrow path captures other channels in the tuner's idle gaps. The block finds the DRM signal in each capture, sends frequency and timing corrections back to the front end, decodes the FAC and SDC through an FFT, channel estimate, soft demapper and Viterbi decoder, and keeps a SEC-DED protected table of receivable services that the SoC reads over a register ring. It is built flat in IHP SG13G2 at 106 MHz with eight SRAM macros.

![Routed layout](runs/drm_scanner_routed.png)

The picture shows the routed base (`runs/drm_scanner_eco_ab.png` is `eco_ab`, which looks the same at this scale): the three 1,024-word SRAMs along the north edge, the survivor SRAMs framing the decoder in the east, the table, gain and deinterleaver SRAMs along the south edge, and the empty PLL keep-out in the north-east corner. `runs/drm_scanner_eco_abc_spares.png` shows the 88 spare islands of `eco_ab_spare` and `eco_abc` in blue and the spares that ECO C used in red.

## Targets and results

Five revisions are delivered. `base` is the frozen RTL, built by `make` from synthesis to GDS. `eco_a` is ECO A on the routed base (state 0 starts each FAC and SDC block ahead, traceback from state 0), and `eco_ab` is ECO B on the routed `eco_a` (sticky double-error flag and saturating corrected-error count on the ring). Each ECO is a scripted stage on the routed database of the revision before, with its RTL and test change as a patch under `eco/` (`runs/eco_a.rst`, `runs/eco_ab.rst`). These three came with release 1.0.1. `doc/integration.rst` says what differs.

Two revisions for a metal-only change after tapeout follow release 1.0.1. `eco_ab_spare` is `eco_ab` with 88 islands of tied-off spare cells in its base layers, 2.34% of the standard-cell area, placed by a scripted stage that moves no cell (`runs/eco_ab_spare.rst`, `doc/spec.rst`, Spare cells). `eco_abc` adds ECO C, which reports the symbol start early in modes B to D (`doc/spec.rst`, ECO C), in metal only on those spares: 39 spare gates and 4 spare buffers, no cell added, removed or moved, and base layers that sign-off finds unchanged from `eco_ab_spare` (`runs/eco_abc.rst`). Take `eco_abc` for the SoC; `eco_ab_spare` has the same base layers without ECO C (`doc/integration.rst`).

Release 1.1.1 is the commit that adds this sentence to the README. It changes no layout. It adds the kit's extra DRC rules and density deck on the final GDS of `eco_abc` (`runs/decks.rst`), the `carrier_three` and `low_scale` cases, which catch mutants 93 and 23 in every revision (`runs/mutants.rst`), and a breakdown of `eco_abc`'s power (`runs/power.rst`). Its figures come from one build of all five revisions in a clean checkout with an empty build folder. The checkout began at 6cd883f, where `make gds finish views` built the revisions in turn, each database, DEF and netlist byte for byte the delivered one and each GDS equal to it by `strmcmp`. While they were built it moved to d72d7c3 and 60df557, and for the sign-off to 6f201a2. These commits change the testbench, the model's cases, the sign-off loop of the Makefile and documents, none of them an input of a stage. `make signoff SIGNOFF_FLAGS=--release` at 6f201a2 built nothing new (it streamed the GDS and wrote the views of each revision again, which dbc7f27 stops) and signed off all five side by side (`build/signoff/make_<revision>.log`). Every revision gave SIGNOFF PASS with the release bars and record 17 of 17, and every own check passed. The command took 1 h 50 min, 1 h 25 min of it in the sign-off phase at 3 cores a revision. The tables below give that run's figures. A second clean checkout, of 60df557, ran `make signoff SIGNOFF_FLAGS=--release` as one command from an empty build folder in 4 h 41 min: it built all five revisions byte for byte as delivered (GDS equal by `strmcmp`) and signed them off with the same verdicts, checks and figures, with every own check passing.

The figures of that run for `eco_a` and `eco_ab_spare`, whose layouts are not taken by the SoC:

| Target | Specification | `eco_a` | `eco_ab_spare` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `--release` PASS, 32 checks, record 17 of 17 | `--release` PASS, 32 checks, record 17 of 17 |
| Setup at slow, hold at fast | no negative slack | +0.999 ns, +0.050 ns | +0.997 ns, +0.053 ns |
| Cells added, moved | moved at most 1% of 61,861 | 19 added, 922 removed, 0 moved | 1,848 added as sign-off counts them (2,025 by the stage), 0 moved |
| Mutants | 85% of 30, 70% of 20 in control logic | 90%, 90% | 90%, 85% |
| Own checks | four-state, scan shift, views, current density, floorplan targets | pass | pass |

Release 1.1 is commit 4b31e98 and release 1.0.1 is commit db68c60; the Status section lists what each closed.

| Target | Specification | `base` | `eco_ab` | `eco_abc` | Run |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | `--release` PASS, 31 checks, record 17 of 17 | `--release` PASS, 32 checks, record 17 of 17 | `--release` PASS, 32 checks, record 17 of 17 | the release 1.1.1 run above |
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV | 106 MHz, no negative slack | +0.877 ns | +0.999 ns | +0.693 ns | same runs |
| Hold, worst mode and corner | no negative slack | +0.050 ns at fast | +0.054 ns at fast | +0.053 ns at fast | same runs |
| Sample and ring clocks, scan shift at 25 MHz | met in both modes | met at every corner | met at every corner | met at every corner | same runs |
| Port registers near their clock's mean arrival | 0.5 ns on `core_clk`, with 0.1 ns to spare | 0.292 ns | 0.295 ns | 0.295 ns | same runs |
| Clock tree targets (insertion, skew, SRAM lead) | `doc/spec.rst`, Clock tree and scan | met; `deint_ram` lead 0.72 ns meets the 0.70 ns bound and misses the 1.0 ns aim | met in both modes at both corners, same tree | the tree of `eco_ab`, unchanged (`frozen` keeps it) | `flow/drm_scanner/clock_report.tcl` on each final layout |
| Outline | 1.6:1, 46% at placement start | 2,580 x 1,612 um, 46.06% | same outline | same outline | `flow/check/floorplan_targets.tcl`, `goals` on `die_area_um2` |
| PLL keep-out, pin edges, macro orientation, supply layers | specification | pass | pass | pass | `flow/check/floorplan_targets.tcl` on each final layout |
| Static IR drop | 3% per rail | 0.11% | 0.11% | 0.11% | sign-off runs, fed only at the SoC's TopMetal2 crossings |
| Grid current density | technology LEF limits | pass, worst 0.25 of the limit | pass, worst 0.25 of the limit | pass, worst 0.25 of the limit | `flow/check/current_density.py` on each run's segment currents |
| DRC and LVS | clean | pass (main rules) | pass (main rules) | pass (main rules) | sign-off runs |
| Kit's extra DRC rules and density | clean, or stated for the SoC | extra rules pass (862 rules, no marker); density left to the SoC's fill | extra rules pass (862 rules, no marker, 12,329 s on one core); density left to the SoC's fill | extra rules pass (862 rules, no marker, 9,085 s on two cores); density left to the SoC's fill | `runs/decks.rst` |
| Equivalence | routed netlist equal to synthesis and RTL | `equiv`, `rtl` pass | `equiv` against the patched RTL's synthesis, `rtl` against the patched RTL, pass | `equiv` against the patched RTL's synthesis onto the spare types, `rtl` against the patched RTL, pass | sign-off runs |
| Frozen layout of the ECOs | at most 1% of 61,861 placed cells moved; none added or moved in `eco_abc` | not applicable | `frozen` passes; 0 cells moved in each ECO, 19 and 105 added, 922 and 44 removed | `frozen` keeps the base layers of `eco_ab_spare`; 0 cells added, removed or moved, 98 nets rerouted | `frozen`, `goals` |
| Size | about 32,000 cells | 45,885 logic cells at `ACS_UNITS` = 32, planned size corrected | 45,160 logic cells | 45,114 logic cells; 48,917 mapped onto the spare types, the netlist that `equiv` compares | `make synth`; the `eco_abc` synthesis of `flow/eco.mk` |
| Trellis throughput | at least 495 steps per 1,000 cycles | 500 | 500 | 500 | testbench `workload` run, `goals` |
| Testbench | every run passes | 12 of 12, also on both netlists from random starts | 12 of 12 with the ECO checks, also on both netlists | 12 of 12 with the ECO checks and the `late_start` scan, also on both netlists | sign-off runs |
| Coverage | 90% of lines and branches | 97.96%, 96.47% | 98.07%, 96.56% | 98.08%, 96.64% | sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control logic | 90%, 85% | 90%, 85% | 90%, 85% | sign-off runs; each survivor's outcome in `runs/mutants.rst` |
| Power | | 20.4 mW on the workload run | 20.5 mW | 20.5 mW | sign-off runs |

## Status

Closed: the full RTL at its planned function, frozen at commit d40826b; the testbench and reference model for every revision; the base rebuilt at 46% with one cell Liberty, tree targets and a derived power grid (`runs/base_closure.rst`); both ECOs as scripted stages with their patches, configurations and run records; the hand-off views of `base` and `eco_ab`.

Closed in release 1.0.1, with the commit of each figure:

- the worst paths of `base` and `eco_ab` and what bounds them, from the release 1.0 runs (`runs/worst_paths.rst`, dc7da16),
- every row of `doc/design_review.rst` brought to the run and commit that last showed it (dc7da16),
- each surviving mutant answered by a test or an argument (`runs/mutants.rst`, 2005813), which raised `eco_ab`'s control-logic score from 75% to 85% in its release run at 2005813,
- the kit's extra DRC rules on the final GDS of `eco_ab`, and its density figures in `doc/integration.rst` (`runs/decks.rst`),
- no expected ERROR line in any flow log, and every OpenROAD session of the Makefile fails on one (`flow/check/log_errors.sh`, `tests/flow_log/run.sh` in CI, 5d23a5f),
- the ECO stages' measuring procedures in `flow/lib/eco_measure.tcl`, and stage digests that name only the library files each stage reads (5d23a5f, cb60200),
- thread counts pinned in the Makefile and shown not to change a database (5d23a5f),
- CI in a clean clone with an empty HOME at 2005813: 12 of 12 steps passed.

Closed in release 1.1, with the commit of each figure:

- ECO C sized in the reference model, with its patch, directed scan, fault and specification (75efea4); its RTL change moved from the start load to the store of the peak position, where a whole cycle is free, with the same value at every output (31d04d5),
- the spare-cell stage and `eco_ab_spare`, recorded and signed off as the table above gives (4d5392c, a6fa0b5, c98b7df),
- the metal-only stage and `eco_abc`: 39 spare gates and 4 spare buffers chosen by a timing-driven assignment, every net held to the fanout limit, no cell added, removed or moved, signed off with the base layers of `eco_ab_spare` (`runs/eco_abc.rst`, picture `runs/drm_scanner_eco_abc_spares.png`; stage of c3931ae, records of 9401f6c),
- `make signoff` loops over all five revisions. In a clean checkout at c98b7df, with the build of the release 1.0.1 run, it signed off `base`, `eco_a` and `eco_ab` again (without the release bars) and built `eco_ab_spare` through `make`, byte for byte the delivered database, which then signed off (32 checks). Moved to c3931ae, `make signoff REVISION=eco_abc` there rebuilt `eco_a` and `eco_ab` byte for byte (a stage script had changed), kept `eco_ab_spare`, and built `eco_abc` byte for byte the database signed off above; its sign-off passed 31 checks and failed only `record`, since that commit comes before the revision's rows of `runs/signoff.csv` (9401f6c). Moved to 4b31e98, the same command rebuilt nothing, and sign-off gave SIGNOFF PASS with 32 checks, record 17 of 17, and the project's own checks passed,
- CI in a clean clone with an empty HOME at 9401f6c: 15 of 15 steps passed.

Closed in release 1.1.1, with the commit of each figure:

- the kit's extra DRC rules on the final GDS of `eco_abc`: 862 rules, no marker, 9,085 s on two cores, so no metal fix was needed; its density deck fails the same 14 rules with the same 122 markers as `eco_ab`, every figure within 0.15 points, and `doc/integration.rst` gives `eco_abc`'s figures (`runs/decks.rst`, runs from a checkout of 6cd883f, 6f201a2),
- mutants 93 and 23 caught in every revision by the `carrier_three` and `low_scale` cases of the model, scanned in the `low_snr` run; why ECO C's backoff let 93 through the `start_advantage` replay (carriers −3 and 3 turned 218 degrees apart, so only one strong soft value inverts); each check seen to fail on the mutant's copy and to pass on the RTL of every revision (`runs/mutants.rst`, 60df557),
- the power of `eco_abc` broken down by group, clock, clock gate, leaf, balance chain and holding bank on the workload activity of its release run, equal to sign-off's 20.477 mW; the clock takes 65.3% with the register clock pins, and the balance chains 3.34 mW; savings are estimated for the next change, none built (`runs/power.rst`, `make power-breakdown`, d573c9d); `make power-breakdown REVISION=eco_abc` on the release 1.1.1 run gave the same figures,
- `make signoff` builds the revisions in turn and then signs them off side by side, with a log for each (d72d7c3), and keeps a GDS and views digest for each revision (dbc7f27),
- CI in a clean clone with an empty HOME at ebfa09b: 15 of 15 steps passed in 813 s.

Open:

- the kit's extra DRC rules and its density deck were not run on `eco_ab_spare`, which has the base layers of `eco_abc` without ECO C's wires (`runs/decks.rst`),
- the `low_snr` bench run ends at 19.63 ms of its 21 ms watchdog in `eco_abc`, since it scans `carrier_three` and `low_scale` as well (`runs/mutants.rst`),
- power: 20.5 mW on the workload run, 65% of it in the clock with the register clock pins; `runs/power.rst` estimates what each change would save, and none is built,
- the spare flip-flop path of the metal-only stage ran once, on a trial change in a scratch folder (`runs/eco_abc.rst`), and no delivered revision uses it,
- the pilot search's margin in modes B and D (`doc/design_review.rst`, row S4), measured in `doc/spec.rst` (Acquisition margin),
- the block has no metal fill, and the kit's density rules fail on the block alone; `doc/integration.rst` states what the SoC's fill must bring (`runs/decks.rst`),
- the `deint_ram` clock lead (0.72 ns) misses its 1.0 ns aim, because its earliest tap lies behind the demapper's clock gate,
- surviving mutants: 17 and 28 of the base (16 and 27 in the ECO revisions) are caught only by unit benches, which sign-off's `mutants` check does not run, and 25, 90, 108, 109 and 110 of the base (24, 90, 108, 109 and 110 in the ECO revisions) are equivalent at the block's ports (`runs/mutants.rst`),
- in each revision the checks of its ECO run inside an existing bench run (`low_snr`, `ecc`), since the bench allows 12 runs and the base uses 12.

Sign-off's release run leaves out the kit's extra DRC rules on a block of over 10,000 cells, and the density rules are not part of sign-off, so both were run on their own (`runs/decks.rst`). The SDC sets no slew limit on clock paths, so no own clock-slew measurement is needed. Nothing of the block lies on TopMetal2, which sign-off's `routing` and `grid` checks and `flow/check/floorplan_targets.tcl` hold.

The planned size of 32,000 logic cells was corrected to about 44,000 at the first synthesis, because neither setting of `ACS_UNITS` came within 15% of it. The outline follows from the measured area.

## Building and testing

You need Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and is not part of this repository. `.ci/run` installs the Debian packages it needs.

The test command is `bash .ci/run`. It runs the sign-off checks of the lock, the design description and the testbench, the flow through global placement, the floorplan and scan target check, and the early sign-off checks of the constraints on the placed database, and ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make synth` | `build/drm_scanner/synth.v` and its cell report |
| `make place report` | placed database and timing reports for both modes and corners |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, supply layers and scan chains against their targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | synthesis through global placement with the flow's own checks |
| `make gds finish` | clock trees, routing, the timing ECO stage, the final database, SPEF and GDS under `build/drm_scanner/base/` |
| `make views check-views` | LEF, Liberty and SPEF of each corner, netlists and SDC under `build/drm_scanner/base/views/`, read back |
| `make signoff` | the GDS and views of `base`, `eco_a`, `eco_ab`, `eco_ab_spare` and `eco_abc` in turn, then for all five side by side, on `RELEASE_SIGNOFF_CORES` (3) cores each, the whole sign-off run and the project's own checks (four-state run, scan shift, view read-back, current density, floorplan targets on the final layout), with a log for each in `build/signoff/make_<revision>.log`; `REVISION=` picks one, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco-src` | the patched sources of `eco_a`, `eco_ab` and `eco_abc` under `build/src/` |
| `make finish gds views REVISION=eco_a` | ECO A on the routed base under `build/drm_scanner/eco_a/`; `REVISION=eco_ab` applies ECO B on `eco_a`, `REVISION=eco_ab_spare` adds the spare islands to `eco_ab`, and `REVISION=eco_abc` makes ECO C in metal only on `eco_ab_spare` |
| `make check-current` | current density of every grid segment of the last sign-off run |
| `make power-breakdown REVISION=eco_abc` | power by group, clock, clock gate and balance chain, and clock arrivals, from the revision's `make signoff` run or the run that `SIGNOFF_RUN=` names, in `build/power/` |
| `signoff run signoff/drm_scanner.toml --only design,bench --out build/so` | the testbench on the RTL |
| `python3 model/drm_model.py --check` | the reference model's self-check |
| `python3 model/drm_model.py --write` | regenerates `tests/cases/` |
| `sh tb/units/run_*.sh` | unit testbenches |
| `sh tests/fourstate/run.sh` | four-state simulation of the control outputs after reset |

Every stage saves a database under `build/drm_scanner/` and reruns only when the content of its inputs changes. `build/` is not committed. The Makefile pins each stage's thread count to the one the delivered layouts were built with, 8 for the base and 6 for the ECO stages. The count does not change a database: global placement, placement, the clock tree stage and global routing of the base gave byte-identical databases at 6 threads and at 8, and detailed routing always runs at 8 threads (`route_threads` in `flow/config.tcl`). A stage fails when its log holds an ERROR line (`flow/check/log_errors.sh`). A clean `make signoff` therefore reproduces the delivered databases of all five revisions exactly, whatever `THREADS` is given: the base came out byte for byte from an empty build at cb60200, `eco_a`, `eco_ab`, `eco_ab_spare` and `eco_abc` through `make` in a clean checkout at c98b7df and c3931ae, and all five from an empty build in the run of release 1.1.1.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit testbenches under `tb/units/` |
| `model/` | reference model and test case generator |
| `tests/cases/` | test cases written by the model |
| `tests/` | four-state run, scan shift simulation, view read-back and planted faults |
| `eco/` | RTL and test changes of ECO A, ECO B and ECO C as patches, and the script that applies them to a copy |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, timing and functional ECO, spare-cell and metal-only ECO, and view scripts |
| `signoff/` | sign-off configurations of the five revisions, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |
