include = "signoff/chroma_lane.limits.toml"
design = "designs/chroma_lane_metal.json"

# Release 1.3: the metal ECO'd partition, with scan_en delayed behind its port by the scan-enable hold ECO.  The design
# file names the patched sources in build/metal/src, which make metal-source writes, whatever the folder.

# Build folder, so that a trial build can be judged in place: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/chroma_lane_metal/synth.v"
def = "$build/chroma_lane_scan/final.def"
gds = "$build/chroma_lane_scan/final.gds"

# Buffers added to the metal ECO'd layout, which make rebuilds
[frozen]
start = "$build/chroma_lane_metal/final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chroma_lane_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/chroma_lane_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chroma_lane_shift.sdc"]

# Port budgets: the top's plus 30 ps (35 on fetch) for the top's port buffer and wire, and on fetch the clock spread
[[timing.port]]
name = "luma_*"
modes = ["func", "mbist"]
input_ns = [0, 0.4508]
output_ns = [0, 0.4508]

[[timing.port]]
name = "wb_*"
modes = ["func", "mbist"]
input_ns = [0, 0.3667]
output_ns = [0, 0.3667]

[[timing.port]]
name = "fetch_*"
modes = ["func", "mbist"]
input_ns = [0, 0.5821]
output_ns = [0, 0.5821]

# Scan outputs in the functional modes, where a chain's last lockup latch launches at the falling edge
[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Ring and MBIST hops: 60% outside the lane on each side, so that the top's wire between two lanes keeps a share
[[timing.port]]
name = "link_*"
modes = ["func", "mbist"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Reset, scan, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Register names
[[retimed]]
registers = ["u_cclm_unit.delta_c*", "u_cclm_unit.describe3_positions*", "u_cclm_unit.difference*", "u_cclm_unit.division*", "u_cclm_unit.greater*", "u_cclm_unit.magnitude*", "u_cclm_unit.max_c*", "u_cclm_unit.max_y*", "u_cclm_unit.min_c*", "u_cclm_unit.min_y*", "u_cclm_unit.pick_c*", "u_cclm_unit.pick_y*", "u_cclm_unit.product*", "u_cclm_unit.quotient*", "u_cclm_unit.result*", "u_cclm_unit.rounding*", "u_cclm_unit.scaled*", "u_cclm_unit.segment_index*", "u_cclm_unit.shift_k*", "u_cclm_unit.shift_s*", "u_cclm_unit.shift_v*", "u_cclm_unit.slope*", "u_cclm_unit.slot_sample*", "u_cclm_unit.slot_segment*", "u_cclm_unit.sticky*"]
reason = "synthesis names each bit of the CCLM unit's register arrays by both array indices, where the RTL reader folds the inner index into the bit number, so these registers pair with nothing by name; the equivalence check of this configuration's routed netlist (make lane-scan-equivalence, which make signoff runs) proves the partition equal to its RTL"

[[retimed]]
registers = ["u_fetch_pipe.dm_valid*"]
reason = "the register is the spare flop spare_c05_02_dffhqn_0, whose name the metal ECO keeps, since the command counts a rename as a cell removed and a cell added; the project's equivalence check of this layout (make lane-scan-equivalence, which make signoff runs) proves the partition equal to its RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree and at the end of each chain"

# The scan-enable ECO's own targets (doc/plan.rst, section Scan-enable hold ECO)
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
max = 6

[[goal]]
figure = "nets_rerouted"
max = 12
