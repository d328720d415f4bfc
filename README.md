# drm_scanner

`drm_scanner` is the DRM background ensemble scanner of a digital radio receiver SoC. While the main tuner plays one DRM service, a second narrow path captures other channels in the tuner's idle gaps. The block finds the DRM signal in each capture, sends frequency and timing corrections back to the front end, decodes the FAC and SDC through an FFT, channel estimate, soft demapper and Viterbi decoder, and keeps a SEC-DED protected table of receivable services that the SoC reads over a register ring. It is built flat in IHP SG13G2 at 106 MHz with eight SRAM macros.

![Routed layout](runs/drm_scanner_routed.png)

The picture shows the routed block: the three 1,024-word SRAMs along the north edge, the survivor SRAMs framing the decoder in the east, the table, gain and deinterleaver SRAMs along the south edge, and the empty PLL keep-out in the north-east corner.

## Targets and results

The base revision gives **SIGNOFF PASS** in `make signoff` (31 checks, the record among them) on its routed database after the timing ECO stage (`runs/eco_timing.rst`), with `signoff/pending` empty and the project's own checks passing. The RTL is frozen at commit 98db8aa (`runs/rtl_freeze.rst`). ECO A and ECO B are not started, so the block as a whole is not yet signed off. The figures below come from that run unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV | 106 MHz, no negative slack | met, +0.870 ns | `signoff run` after the timing ECO stage |
| Hold at slow and fast | no negative slack | met, +0.059 ns at fast, +0.294 ns at slow | same run |
| Sample and ring clocks, scan shift at 25 MHz | met in both modes | met in both modes at every corner | same run |
| Port budgets, uncertainty, derates, drivers and loads | `signoff/drm_scanner.limits.toml` | `sdc`, `constrained`, `exceptions` and `electrical` pass | same run |
| Port registers near their clock's mean arrival | 0.5 ns on `core_clk` | 0.463 ns (0.541 ns before the timing ECO stage) | same run, `runs/eco_timing.rst` |
| Full scan and clock gating | every flop, gates open in shift | 7,032 scan flops in 10 chains, 147 inferred gates plus the unit gates, every chain shifts | `tests/scan/run.sh` on the final layout |
| Outline | 1.6:1, long edges north and south, 46% | 2,560 x 1,600 um, 46.7% at global placement | `runs/rtl_freeze.rst` |
| PLL keep-out, pin edges, macro orientation, supply layers | specification | all pass, nothing of the block in the keep-out or on TopMetal2 | `flow/check/floorplan_targets.tcl` on the final layout |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used, `routing` passes with Metal5 as the top signal layer | same run |
| Static IR drop | 3% per rail | 0.05% on both rails, fed only at the SoC's TopMetal2 crossings | `signoff run` after the timing ECO stage |
| DRC and LVS | clean | pass (the kit's main rules; the extra rules run only at a release) | same run |
| Equivalence | routed netlist equal to synthesis and RTL | `equiv` and `rtl` pass, every point proved | same run |
| Size | about 32,000 cells | 45,637 logic cells at `ACS_UNITS` = 32, planned size corrected (`runs/first_synthesis.rst`) | `make synth` |
| Trellis throughput | at least 495 steps per 1,000 cycles | 504 | testbench `workload` run, `goals` |
| Testbench | every run passes | 12 of 12 runs, also on both netlists from random starts | same run |
| Coverage | 90% of lines and branches | 97.96% lines, 96.33% branches | same run |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 80% (`runs/mutants.rst`) | same run |
| Power | | 20.7 mW on the workload run | same run |
| ECO A and ECO B | signed off | not started | |

## Status

This revision has the full RTL at its planned function, frozen, with the reference model and testbench, constraints for both modes, the project's flow from RTL to a routed GDS with a timing ECO stage, and the hand-off views. The following are closed:

- every unit at full size, with unit testbenches under `tb/units/`,
- complete scans in all four robustness modes, decoded to table entries and events,
- the independent testbench with 12 runs, including every reset alone and at its minimum length, also on the synthesized and final netlists from random starts,
- the whole sign-off of the base, with every check passing or not applicable, and the hand-off views.

The following are open:

- both ECOs,
- the pilot search's margin in modes B and D (`doc/design_review.rst`, row S4),
- the port skew on `core_clk` passes by only 37 ps, and the timing ECO stage finds port registers in a narrower way than sign-off does (`runs/eco_timing.rst`),
- the kit's extra DRC rules and its density rules, which the sign-off run leaves out outside a release.

The SDC sets no slew limit on clock paths, so no own clock-slew measurement is needed. Signal layers, TopMetal2 and the supply layers are held by sign-off's `routing` and `grid` checks and by `flow/check/floorplan_targets.tcl`, since nothing of the block lies on TopMetal2.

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
| `make signoff` | the GDS and views, then the whole sign-off run and the project's own checks (four-state run, scan shift, view read-back, floorplan targets on the final layout) |
| `signoff run signoff/drm_scanner.toml --only design,bench --out build/so` | the testbench on the RTL |
| `python3 model/drm_model.py --check` | the reference model's self-check |
| `python3 model/drm_model.py --write` | regenerates `tests/cases/` |
| `sh tb/units/run_*.sh` | unit testbenches |
| `sh tests/fourstate/run.sh` | four-state simulation of the control outputs after reset |

Every stage saves a database under `build/drm_scanner/` and reruns only when the content of its inputs changes. `build/` is not committed. Thread counts are fixed in `flow/config.tcl`, so a run repeats exactly.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit testbenches under `tb/units/` |
| `model/` | reference model and test case generator |
| `tests/cases/` | test cases written by the model |
| `tests/` | four-state run, scan shift simulation, view read-back and planted faults |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement, clock tree, routing, timing ECO and view scripts |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and the layout picture |
