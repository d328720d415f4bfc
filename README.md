# drm_scanner

`drm_scanner` is the DRM background ensemble scanner of a digital radio receiver SoC. While the main tuner plays one DRM service, a second narrow path captures other channels in the tuner's idle gaps. The block finds the DRM signal in each capture, sends frequency and timing corrections back to the front end, decodes the FAC and SDC through an FFT, channel estimate, soft demapper and Viterbi decoder, and keeps a SEC-DED protected table of receivable services that the SoC reads over a register ring. It is built flat in IHP SG13G2 at 106 MHz with eight SRAM macros.

![Routed low_power layout](runs/drm_scanner_low_power.png)

The picture shows `low_power`: the three 1,024-word SRAMs along the north edge, the survivor SRAMs framing the decoder in the east, the table, gain and deinterleaver SRAMs along the south edge, and the empty PLL keep-out in the north-east corner. The other revisions share this floorplan (`runs/drm_scanner_routed.png` is the base).

Six revisions are delivered (`doc/integration.rst`). `base` is the frozen RTL built from synthesis. `eco_a`, `eco_ab`, `eco_ab_spare` and `eco_abc` are ECOs on the routed layout of the revision before, the last one in metal only on spare cells. `low_power` has the function, pins and outline of `eco_abc`, built again from synthesis with a clock tree of small cells and a short RTL change, so that the SoC can take it in place of `eco_abc` (`doc/low_power.rst`, `runs/low_power.rst`). What each release closed is in `runs/releases.rst`.

## Targets and results

The RTL was repaired after these runs (`runs/rtl_repairs.rst`): the pilot search scores each pilot against the gain-reference comb, an ABORT as a gated unit finishes no longer steers the next scan, and resets act at clock edges. Every revision is being built again from the repaired RTL, and no layout of it is signed off yet, so the table below describes the layouts of the RTL before the repairs. The figures of `base`, `eco_ab` and `eco_abc` come from the release 1.1.1 run, which built all five earlier revisions from an empty build folder and signed them off with the release bars (`runs/releases.rst`). Those of `low_power` come from its third build and its sign-off run in a clean checkout of 00f1776 (`runs/low_power.rst`). It meets the power limit and the tree targets, and fails sign-off on the slew of two SRAM inputs, which the revision's timing ECO stage now buffers; the build with that stage has not yet been signed off (Open).

| Target | Specification | `base` | `eco_ab` | `eco_abc` | `low_power` |
|---|---|---|---|---|---|
| Commit of the run | | 6f201a2, release 1.1.1 run | 6f201a2 | 6f201a2 | 00f1776 |
| Sign-off | SIGNOFF PASS | `--release` PASS, 31 checks, record 17 of 17 | `--release` PASS, 32 checks | `--release` PASS, 32 checks | FAIL on `electrical` alone (two SRAM input slews, Open); 30 checks passed |
| Power on the workload run | 16.4 mW for `low_power` | 20.4 mW | 20.5 mW | 20.48 mW | 11.62 mW; about 13.49 mW with the SRAM reads counted with their selects (estimate, `runs/low_power.rst`) |
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV | 106 MHz, no negative slack | +0.877 ns | +0.999 ns | +0.693 ns | +0.961 ns |
| Hold, worst mode and corner | no negative slack | +0.050 ns | +0.054 ns | +0.053 ns | +0.048 ns |
| Port registers from their clock's mean arrival | 0.5 ns on `core_clk`, with 0.1 ns to spare | 0.292 ns | 0.295 ns | 0.295 ns | 0.239 ns |
| Clock tree (insertion, skew, SRAM lead, leaf fanout) | `doc/spec.rst`, Clock tree and scan | met; `deint_ram` lead 0.72 ns misses its 1.0 ns aim | met | met (the tree of `eco_ab`) | met: 3.70 ns, 0.77 ns, least lead 0.83 ns, leaves of 6; full-rate balance cells 0.62 mW against 0.1 mW (estimate at the tree stage) |
| Outline, keep-out, pins, macros, supply layers | specification | 2,580 x 1,612 um, pass | pass | pass | pass at global placement and on the final layout, `frozen` to `eco_abc` |
| Static IR drop, grid current density | 3% per rail, LEF limits | 0.11%, worst 0.25 of the limit | 0.11%, 0.25 | 0.11%, 0.25 | 0.06%, worst 0.07 of the limit (own check on the third build) |
| DRC, LVS | clean | pass | pass | pass | pass |
| Kit's extra DRC rules | clean | pass | pass | pass | pass on the GDS of the first and second builds (862 rules, no marker, `runs/decks.rst`); not yet run to the end on the third's |
| Equivalence | routed netlist equal to synthesis and RTL | pass | pass | pass | pass; every register equal to `eco_abc`'s by proof and traces |
| Size | about 32,000 cells (corrected to about 44,000) | 45,885 logic cells | 45,160 | 45,114 | 45,126 |
| Trellis throughput | at least 495 steps per 1,000 cycles | 500 | 500 | 500 | 500 |
| Testbench, coverage | every run passes, 90% of lines and branches | 12 of 12, 97.96%, 96.47% | 12 of 12, 98.07%, 96.56% | 12 of 12, 98.08%, 96.64% | 12 of 12, 98.12%, 96.75% |
| Mutants | 85% of 30, 70% of 20 in control logic | 90%, 85% | 90%, 85% | 90%, 85% | 90%, 90% |

## Open

- No layout of the repaired RTL (5c36d33, eb659be, 9833c7c) is built and signed off yet. The ECO chain and `low_power` are being built again from it, and each revision then needs its sign-off with `--record`, since every figure of `runs/signoff.csv` moves.
- Release 1.2 is not made: `make signoff SIGNOFF_FLAGS=--release` from an empty build folder has not yet built and signed off all six revisions. At 00f1776, `make gds finish views` for each of the five released revisions in the build of the release 1.1.1 run ran no stage and left its 29 digest files unchanged (`runs/low_power.rst`).
- `low_power` is not signed off at this commit. Its third build (00f1776) gave SIGNOFF FAIL on `electrical` alone: `A_DIN[8]` of the table SRAM at 0.622 ns and `A_WEN` of the deinterleaver SRAM at 0.604 ns, over the 0.5952 ns slew limit at slow. The revision's own timing ECO stage (`flow/low_power/eco_timing.tcl`) now buffers SRAM inputs over their slew limit as sign-off reads them; it buffered those two pins on the third build's routed database, and the rebuild from that stage and its sign-off are still to run. The second build (cd52aa1) gave SIGNOFF PASS at 11.69 mW with a `core_clk` skew of 1.082 ns over its 1.0 ns target.
- `low_power` (`runs/low_power.rst`): balance cells on the ungated part of the `core_clk` tree take 0.62 mW at the tree stage against the tree target of 0.1 mW. They are the tree builder's tapped delay lines in front of the root bank gates, which also feed leaves of ungated registers and SRAM clock taps; three trials found no change that moves their delay behind the gates and keeps the other targets. The power limit is met with 4.8 mW to spare.
- Sign-off's power check weights the SRAM clock-pin states by independent pin duties, so it counts too few reads in `low_power`, where the read enable is the select: 11.62 mW as measured, about 13.49 mW with the reads counted (estimate).
- The kit's density deck fails on the block alone in every revision, and the block has no metal fill; `doc/integration.rst` states what the SoC's fill must bring (`runs/decks.rst`).
- The `low_snr` bench run ends at 20.73 ms of its 22 ms watchdog in `eco_abc` and `low_power`, since it scans `carrier_three` and `low_scale` as well (`runs/mutants.rst`).
- Surviving mutants of the base at 174332f: 17 and 28 are caught only by unit benches, which sign-off's `mutants` check does not run, and 25 and 90 are equivalent at the block's ports (`runs/mutants.rst`). The later revisions' mutants are counted again at their sign-off.
- The spare flip-flop path of the metal-only stage ran once, on a trial change (`runs/eco_abc.rst`); the `deint_ram` clock lead of 0.72 ns in the first five revisions misses its 1.0 ns aim (1.14 ns in `low_power`).
- The checks of each ECO run inside existing bench runs, since the bench allows 12 runs and the base uses 12.
- The ABORT test hits the end of acquisition through the phase of the three clocks, so a timing change can make it miss that cycle. The lost unit start at an ABORT as an FFT finishes was shown only with a harness that reaches into the block, which the bench may not do, and the demapper's guard against a stale ready was not reached by any run. Sign-off does not time a reset pin's clear to a port on `sample_clk` and `ring_clk` (`runs/rtl_repairs.rst`).

## Building and testing

You need Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and is not part of this repository. `.ci/run` installs the Debian packages it needs.

The test command is `bash .ci/run`. It runs the sign-off checks of the lock, the design description and the testbench on every revision's RTL, the four-state run, the flow through global placement with its checks, and the early sign-off checks of the constraints, and ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make signoff` | builds the ECO chain in turn and `low_power` beside it, and signs off each revision once it is built, `RELEASE_SIGNOFF_JOBS` (4) at a time on `RELEASE_SIGNOFF_CORES` (3) cores each, with the project's own checks of each whatever its verdict (`flow/signoff_all.sh`); logs in `build/signoff/make_<revision>.log`, used memory in `build/signoff/memory.log` with its peak printed. `REVISION=` picks one, `SIGNOFF_FLAGS=--release` applies the release bars and `--record` renews `runs/signoff.csv` |
| `make gds finish views REVISION=<revision>` | one revision's final database, GDS and views under `build/drm_scanner/` (`low_power` under `build/drm_scanner/low_power/`) |
| `make place report`, `make cts` | the base to placement or its tree, with timing and clock reports |
| `make power-breakdown REVISION=<revision>` | power by group, clock, gate and chain from the revision's sign-off run (`runs/power.rst`) |
| `sh eco/low_power/prove.sh`, `sh eco/low_power/trace.sh` | the proof and the bench traces that every register of `low_power` holds `eco_abc`'s value |
| `signoff run signoff/drm_scanner.toml --only design,bench --out build/so` | the testbench on the RTL |
| `sh tb/units/run_*.sh`, `sh tests/fourstate/run.sh` | unit testbenches, four-state run |

Every stage saves a database and reruns only when the content of its inputs changes, with its thread count pinned in the Makefile. A stage fails on any ERROR line in its log. `build/` is not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbenches, reference model, test cases, own checks and planted faults |
| `eco/` | the ECO and low-power patches, the script that applies them to a copy, and the low-power register checks |
| `constraints/`, `flow/`, `signoff/` | SDC, flow scripts (`flow/low_power/` for the low-power tree stage), sign-off configurations, limits and the pending list |
| `doc/`, `runs/` | specification, interface, integration notes, design review, low-power plan; run records, run tables and layout pictures |
