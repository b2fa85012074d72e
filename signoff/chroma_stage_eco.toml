# Release 1.2: the top of release 1.1 with its ECO, which adds FAILSUM and the new ID
include = "signoff/chroma_stage.limits.toml"
design = "designs/chroma_stage_eco.json"

# Build folder, so that a trial build can be judged in place: -D build=FOLDER.  The design file names the
# patched sources in build/eco/src, which make eco-source writes, whatever the folder.
[vars]
build = "build"

[files]
synth = "$build/chroma_stage_eco/synth.v"
def = "$build/chroma_stage_eco/final.def"
gds = "$build/chroma_stage_eco/final.gds"

# The change of function and the spare cells, added to the routed layout of release 1.1, which make rebuilds
[frozen]
start = "$build/chroma_stage/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_mbist_ctrl.fail_*", "spare_*"]
reason = "the fourteen FAILSUM flops (u_mbist_ctrl.fail_count and fail_first) are new sinks of the core clock, on the leaf net of the MBIST controller's flop that follows them in their scan chain; the spare flops (spare_*_dffhqn_*) are unused cells with clock and data tied low, outside the scan chains and the clock tree"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chroma_stage_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chroma_stage_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chroma_stage_shift.sdc"]

# Scan outputs in the functional modes, where a chain's last lockup latch launches at the falling edge
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MBIST status, scan, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros
# The bench's own models, which take planted faults from the bench's fault table
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "chroma_lane"
lef = "$build/chroma_lane_eco/chroma_lane.lef"
gds = "$build/chroma_lane_eco/final.gds"
lib = { slow = "$build/chroma_lane_eco/chroma_lane_SS.lib", typical = "$build/chroma_lane_eco/chroma_lane_TT.lib", fast = "$build/chroma_lane_eco/chroma_lane_FF.lib" }
report = "$build/signoff/chroma_lane_eco/report.json"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "each reset port enters its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_target.access_request"]
reason = "register request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.access_acknowledge"]
reason = "core acknowledge back to the register side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_reset"]
reason = "core-in-reset flag to the register side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_target.access_write", "u_reg_target.access_addr", "u_reg_target.access_wdata", "u_reg_file.access_rdata"]
reason = "held stable by the four-phase handshake while the synchronized request or acknowledge that loads it is high"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_end"]
to = ["scan_out"]
modes = ["shift"]
reason = "in shift the tester runs clk_core and clk_reg in phase and the constraints time them together; each chain's last lockup latch, on the register clock's tree, launches at the falling edge into its scan_out port, which the output budget times against the core clock"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the top's own segment of each chain then follows the last partition's scan output, which the RTL joins to the port"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree and at the end of each chain"

# Faults, rebuilt into the patched sources by make eco-source
[[fault]]
patch = "tests/faults/crossing_false_path.patch"
fails = "constrained:crossings/func"

[[fault]]
patch = "tests/faults/merge_buffer_seven.patch"
build = "make eco-source"
fails = "bench:run/test=mixed_order,seed=16"

[[fault]]
patch = "tests/faults/mbist_fail_never_set.patch"
build = "make eco-source"
fails = "bench:run/test=mbist_faults,seed=2"

[[fault]]
patch = "tests/faults/lane_flags_not_sticky.patch"
build = "make eco-source"
fails = "bench:run/test=mbist_faults,seed=2"

[[fault]]
patch = "tests/faults/edge_cr_compare_lost.patch"
build = "make eco-source"
fails = "bench:run/test=mbist_faults,seed=2"

[[fault]]
patch = "tests/faults/flags_collected_late.patch"
build = "make eco-source"
fails = "bench:run/test=mbist_faults,seed=2"

[[fault]]
patch = "tests/faults/ring_status_dropped.patch"
build = "make eco-source"
fails = "bench:run/test=mbist_faults,seed=2"

[[fault]]
patch = "tests/faults/march_down_ascending.patch"
build = "make eco-source"
fails = "bench:run/test=mbist_faults,seed=2"

[[fault]]
patch = "tests/faults/reset_answer_lost.patch"
build = "make eco-source"
fails = "bench:run/test=handshake_resets,seed=5"

[[fault]]
patch = "tests/faults/failsum_first_highest.patch"
build = "make eco-source"
fails = "bench:run/test=mbist_faults,seed=2"

# The ECO's own targets (doc/plan.rst, sections Change of function and Spare cells)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 711

[[goal]]
figure = "nets_rerouted"
max = 480
