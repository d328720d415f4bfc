# drm_scanner

`drm_scanner` is the DRM background ensemble scanner of a digital radio receiver SoC. While the main tuner plays one DRM service, a second narrow path captures other channels in the tuner's idle gaps. The block finds the DRM signal in each capture, sends frequency and timing corrections back to the front end, decodes the FAC and SDC through an FFT, channel estimate, soft demapper and Viterbi decoder, and keeps a SEC-DED protected table of receivable services that the SoC reads over a register ring. It is built flat in IHP SG13G2 at 106 MHz with eight SRAM macros.

![Routed low_power layout](runs/drm_scanner_low_power.png)

The picture shows `low_power` of release 1.3: the three 1,024-word SRAMs along the north edge, the survivor SRAMs framing the decoder in the east, the table, gain and deinterleaver SRAMs along the south edge, and the empty PLL keep-out in the north-east corner. The other revisions share this floorplan (`runs/drm_scanner_routed.png` is the base of the same build).

Six revisions are delivered (`doc/integration.rst`). `base` is the frozen RTL with the repairs of `runs/rtl_repairs.rst`, built from synthesis. `eco_a`, `eco_ab`, `eco_ab_spare` and `eco_abc` are ECOs on the routed layout of the revision before, the last one in metal only on spare cells. `low_power` has the function, pins and outline of `eco_abc`, built again from synthesis with a clock tree of small cells and a short RTL change, so that the SoC can take it in place of `eco_abc` (`doc/low_power.rst`, `runs/low_power.rst`). What each release closed is in `runs/releases.rst`.

## Targets and results

The table gives release 1.3 (`runs/releases.rst`): every revision built in one clean checkout with `make signoff SIGNOFF_FLAGS=--release` from f4e97e6, and `eco_ab_spare` and `eco_abc` built again and signed off at c939752. Sign-off figures are from each revision's `build/signoff/<configuration>/report.json`, the clock tree from the flow's clock report on the final layout (`flow/drm_scanner/clock_report.tcl`), and current density and the strict antenna deck from the project's own checks in the same run.

| Target | Specification | `base` | `eco_a` | `eco_ab` | `eco_ab_spare` | `eco_abc` | `low_power` |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | `--release` PASS, 31 checks, record 17 of 17; own checks 7 of 7 | `--release` PASS, 32 checks, record 17 of 17; own checks 7 of 7 | `--release` PASS, 32 checks, record 17 of 17; own checks 7 of 7 | `--release` PASS, 32 checks, record 17 of 17; own checks 7 of 7 | `--release` PASS, 32 checks, record 17 of 17; own checks 7 of 7 | `--release` PASS, 32 checks, record 17 of 17; own checks 9 of 9 |
| Power on the workload run | 16.4 mW for `low_power` | 20.63 mW | 20.63 mW | 20.70 mW | 20.71 mW | 20.72 mW | 11.65 mW |
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV | 106 MHz, no negative slack | +0.267 ns | +0.270 ns | +0.260 ns | +0.259 ns | +0.257 ns | +0.805 ns |
| Hold, worst mode and corner | no negative slack | +0.051 ns | +0.051 ns | +0.051 ns | +0.053 ns | +0.045 ns | +0.063 ns |
| Port registers of `core_clk` from their mean clock arrival, at slow | 0.5 ns, with 0.1 ns to spare | 0.135 ns | 0.138 ns | 0.127 ns | 0.126 ns | 0.124 ns | 0.112 ns |
| Clock tree at slow: insertion, skew, least SRAM lead | `doc/spec.rst`, Clock tree and scan | 4.125 ns, 0.854 ns; `deint_ram` lead 0.689 ns misses 0.700 ns | 4.122 ns, 0.854 ns; `deint_ram` lead 0.690 ns misses 0.700 ns | 4.124 ns, 0.864 ns; `deint_ram` lead 0.690 ns misses 0.700 ns | 4.125 ns, 0.867 ns; `deint_ram` lead 0.690 ns misses 0.700 ns | 4.126 ns, 0.867 ns; `deint_ram` lead 0.690 ns misses 0.700 ns | 3.648 ns; skew 1.015 ns misses 1.0 ns; `deint_ram` lead 0.757 ns |
| Outline, keep-out, pins, macros, supply layers | specification | 2,580 x 1,612 um, pass | pass | pass | pass | pass | pass |
| Frozen layout, as sign-off counts cells | at most 1% of the placed cells moved; none added or moved in `eco_abc` | not applicable | 0 moved, 21 added, 931 removed | 0 moved, 100 added, 38 removed | 0 moved, 1,890 added | 0 added, removed or moved; 98 nets rerouted | ports, pins, pin order and outline of `eco_abc` |
| Equivalence | routed netlist equal to synthesis and RTL | pass | pass | pass | pass | pass | pass; every register equal to `eco_abc`'s by proof and traces |
| Strict antenna deck on the GDS | no marker over 200 | 0 markers | 0 markers | 0 markers | 0 markers | 0 markers | 0 markers |
| Static IR drop, grid current density | 3% per rail, LEF limits | 0.13%, worst segment 0.22 of its limit | 0.13%, worst segment 0.22 of its limit | 0.13%, worst segment 0.22 of its limit | 0.13%, worst segment 0.22 of its limit | 0.13%, worst segment 0.22 of its limit | 0.08%, worst segment 0.12 of its limit |
| DRC, LVS | clean | pass | pass | pass | pass | pass | pass |
| Kit's extra DRC rules | clean | not run on the release 1.3 GDS | not run on the release 1.3 GDS | not run on the release 1.3 GDS | not run on the release 1.3 GDS | not run on the release 1.3 GDS | not run on the release 1.3 GDS |
| Size | about 32,000 cells (corrected to about 44,000) | 46,243 logic cells | 45,503 logic cells | 45,697 logic cells | 45,697 logic cells | 49,476 logic cells | 45,632 logic cells |
| Trellis throughput | at least 495 steps per 1,000 cycles | 500 | 500 | 500 | 500 | 500 | 500 |
| Testbench, coverage | every run passes, 90% of lines and branches | 12 of 12, 98.20%, 96.81% | 12 of 12, 98.20%, 96.81% | 12 of 12, 98.31%, 96.89% | 12 of 12, 98.31%, 96.89% | 12 of 12, 98.32%, 96.97% | 12 of 12, 98.35%, 97.08% |
| Mutants | 85% of 30, 70% of 20 in control logic | 90%, 95% | 90%, 95% | 90%, 95% | 90%, 95% | 90%, 95% | 90%, 95% |

`eco_abc`'s size is that of its synthesis onto the spare cell types alone, which its metal-only change maps onto.

## Open

- Two builds of the same commit at the same thread counts are not byte for byte equal. From the base's tree stage on, hold buffers were numbered in another order and the layouts differ by a few cells and wires (`runs/releases.rst`, Release 1.2). The sign-off configurations of `eco_a` and `eco_ab` therefore take their frozen exceptions from the build. The tree stage's `optimize_mirroring` decides it: run twice on the same database state inside the stage it gave two results, and in a session that read that state back from a file it gave one result in six runs, at 1 and 8 threads. Mirroring in a session of its own should make the stage repeatable; it is not yet built that way.
- The kit's extra DRC rules passed on the release 1.2 GDS of every revision and have not run on the release 1.3 GDS, which adds the SRAM diodes (`runs/decks.rst`). A run on `eco_abc`'s first 1.3 GDS passed, but that GDS was replaced when the spare stage routed a tie net again. The density deck fails on the block alone in every revision, on 14 rules with 122 markers in `eco_abc` and 126 in `low_power`, and the block has no metal fill; `doc/integration.rst` states what the SoC's fill must bring.
- The clock report misses one target in `base` to `eco_abc`: `deint_ram`'s clock leads its registers by 0.690 ns in release 1.3, against at least 0.700 ns at slow. In `low_power` the `core_clk` skew is 1.015 ns against the tree target of 1.0 ns.
- `low_power` (`runs/low_power.rst`): on the rebuild's tree database, balance cells on the ungated part of the `core_clk` tree come to 111 cells and 0.61 mW against the tree target of 0.1 mW. They are the tree builder's tapped delay lines in front of the root bank gates, which also feed leaves of ungated registers and SRAM clock taps; three trials found no change that moves their delay behind the gates and keeps the other targets. The power limit is met with 4.8 mW to spare.
- Sign-off's power check weights the SRAM clock-pin states by independent pin duties, so it counts too few reads in `low_power`, where the read enable is the select. In release 1.2 that was 11.64 mW as measured and about 13.49 mW with the reads counted (estimate, `make power-breakdown` on its sign-off run); the breakdown has not been run on release 1.3, which measures 11.65 mW.
- The `low_snr` bench run ends at 20.73 ms of its 22 ms watchdog in `eco_abc` and `low_power`, since it scans `carrier_three` and `low_scale` as well (`runs/mutants.rst`).
- Surviving mutants: 17 and 28 of the base (16 and 27 in the ECO revisions, 16 and 28 in `low_power`) are caught only by unit benches, which sign-off's `mutants` check does not run, and 25 and 90 of the base (24 and 110 in the ECO revisions, 24 and 90 in `low_power`) are equivalent at the block's ports (`runs/mutants.rst`).
- The spare flip-flop path of the metal-only stage ran once, on a trial change (`runs/eco_abc.rst`).
- The checks of each ECO run inside existing bench runs, since the bench allows 12 runs and the base uses 12.
- The `nosignal` run's ABORT sweeps rest on measured unit latencies and infer the race cycle from where the outcome changes, and the demapper's guard against a stale ready is reached by no run. Sign-off does not time a reset pin's clear to a port on `sample_clk` and `ring_clk` (`runs/rtl_repairs.rst`, What was not tested).

## Building and testing

You need Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK under `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off and is not part of this repository. `.ci/run` installs the Debian packages it needs.

The test command is `bash .ci/run`. It runs the sign-off checks of the lock, the design description and the testbench on every revision's RTL, the four-state run, the strict antenna check on planted layouts, the flow through global placement with its checks, and the early sign-off checks of the constraints, and ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make signoff` | builds the ECO chain in turn and `low_power` beside it, and signs off each revision once it is built, `RELEASE_SIGNOFF_JOBS` (4) at a time on `RELEASE_SIGNOFF_CORES` (3) cores each, with the project's own checks of each whatever its verdict (`flow/signoff_all.sh`); logs in `build/signoff/make_<revision>.log`, used memory in `build/signoff/memory.log` with its peak printed. `REVISION=` picks one, `SIGNOFF_FLAGS=--release` applies the release bars and `--record` renews `runs/signoff.csv`. `eco_a` and `eco_ab` are signed off from `build/signoff/config/`, their configuration filled with the frozen exceptions of their own build, and `low_power` once `eco_abc` is built. Four sign-offs side by side used 35.4 GB in release 1.2 |
| `make gds finish views REVISION=<revision>` | one revision's final database, GDS and views under `build/drm_scanner/` (`low_power` under `build/drm_scanner/low_power/`) |
| `make place report`, `make cts` | the base to placement or its tree, with timing and clock reports |
| `make check-antenna REVISION=<revision>` | the kit's antenna deck on the revision's GDS with a driver or diode counted only from the metal that joins it, the SRAMs' own metal and gates included (`flow/check/antenna_strict.sh`, about 20 minutes at 3 threads and 3 GB); it is also an own check of `make signoff` |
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
