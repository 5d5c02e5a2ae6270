include = "signoff/alf_est.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/alf_est/base/1_2_yosys.v"
odb = "build/flow/results/asap7/alf_est/base/6_final.odb"
gds = "build/flow/results/asap7/alf_est/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/alf_est.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alf_est_shift.sdc"]

# MACROS
# The kit's fakeram model ORs a write into the old word, so the project's own models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into 16 chains after global placement"

# PORT BUDGETS OUTSIDE THE FUNCTIONAL MODE
# Shifting keeps the functional budgets, which the 10 ns clocks meet with room.
# The scan ports are timed like the sample ports in both modes.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.450]
