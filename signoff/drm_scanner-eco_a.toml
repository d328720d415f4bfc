include = ["signoff/drm_scanner.limits.toml", "signoff/drm_scanner_power.toml"]
name = "drm_scanner-eco_a"

# The copy that eco/make_copy.sh eco_a builds
design = "build/src/eco_a/design.json"

[vars]
revision = "eco_a"

[[mode]]
name = "func"
sdc = ["constraints/drm_scanner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drm_scanner_shift.sdc"]

# Budgets for ports that the specification leaves free in a mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.774]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.245]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]

# The extra rules run on one core for over an hour on this die; a release run leaves them out as well
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the flow after synthesis; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.read_gray", "u_capture.u_write_pointer_sync.async_in", "u_corrections.acknowledge", "u_corrections.request", "u_ring_node.acknowledge", "u_ring_node.request"]
reason = "Gray pointers of the sample FIFO and the four-phase request and acknowledge of the corrections and register handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_capture.fifo_entry"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_corrections.held_*", "u_ring_node.held_*", "u_ring_node.read_value"]
reason = "held words are taken only after the synchronized request or acknowledge rises, and stay stable until the handshake has returned to idle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset, asynchronous at its port, reaches only the D input of two-stage synchronizers, which assert and release it at their second edge in every domain it reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "sample_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the port reset straight through, and the tester holds it released during shift"

# Throughput of the trellis over the bench's workload run
[[goal]]
figure = "bench_min_trellis_steps_per_kcycle"
min = 495

# Faults special to this design
[[fault]]
patch = "tests/faults/eco_a_ecc_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_a_no_start_advantage.patch"
fails = "bench"

[[fault]]
name = "event_last_unreset"
patch = "tests/faults/eco_a_event_last_unreset.patch"
command = "RTL_DIR=build/src/eco_a/rtl sh tests/fourstate/run.sh"
says = "FAIL m_axis_event_tlast"

# Netlist and layout of the revision
[files]
synth = "build/drm_scanner/$revision/synth.v"
odb = "build/drm_scanner/$revision/final.odb"
gds = "build/drm_scanner/$revision/final.gds"

# Layout held from the revision before
# The ECO stage writes the exceptions to build/drm_scanner/$revision/frozen_except.toml: every cell it removes
# (dropped registers, the logic that only they or the replaced inputs read, and a clock gate left without sinks
# with its buffers) and every register it adds, which is a new clock sink. New logic needs no entry. The hold buffers
# among them are numbered in another order by each build, so 'make signoff-checks' fills the list below from the
# build into build/signoff/config/ (flow/lib/frozen_except.py), leaving out the antenna diodes that the stage swept,
# whose removal the frozen check does not count. Run from this file alone, the frozen check fails.
[frozen]
start = "build/drm_scanner/base/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the functional ECO adds the patched logic and new registers in free sites and removes logic left without load; every other cell stays in place"

# At most 1% of the base's 62,357 placed cells may move; cells added and nets rerouted are recorded
[[goal]]
figure = "cells_moved"
max = 623

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
