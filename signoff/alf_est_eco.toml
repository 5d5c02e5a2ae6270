include = "signoff/alf_est_eco.limits.toml"
design = "design.json"

# The ECO's database is judged against the closed database that it started
# from. The development run on the clock-tree database is judged with
# -D eco=build/eco_dev -D start=4_cts.
[vars]
flow = "build/flow"
eco = "build/eco"
start = "6_final"

[files]
synth = "$flow/results/asap7/alf_est/base/1_2_yosys.v"
odb = "$eco/results/asap7/alf_est/base/6_final.odb"
gds = "$eco/results/asap7/alf_est/base/6_final.gds"

# FROZEN DATABASE
# The Vt swap changes masters only. The flavours share footprints and pins,
# so every cell keeps its place and every wire, via and pin stays.
# A swap counts as a resize, which logic allows, so nothing is excepted.
[frozen]
start = "$flow/results/asap7/alf_est/base/$start.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "threshold-voltage ECO on the closed database: logic cells swapped to their RVT twins by slack"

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

# UNIT BENCH
# The solver's bench drives the dropped-start race and result reads whose address moves under
# them, which the top's bench does not reach. The mutant check mutates only the flattened top, so
# this bench runs the solver as written and counts for coverage alone.
[[extra_bench]]
top = "alf_solver_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram_256x64.v", "tb/alf_solver_tb.sv"]
plusargs = ["+test=start_drop", "+test=result_hold"]
timescale = "1ns/1ps"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into 16 chains after global placement"

# LOCKUP LATCH
[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch of scan chain 15, between its cfg_clk flops and its core_clk flops"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "the core reset pin enters through the two-flop synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.meta", "u_cfg_reset_core.meta"]
modes = ["func"]
reason = "the register reset pin enters through the two-flop synchronizer of the configuration domain, and through one of the core domain that shows the core the configuration side in reset from power-up"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset.sync", "u_cfg_reset.late"]
modes = ["func"]
reason = "the configuration domain's reset reaches the core domain through a two-flop synchronizer, so the core sees the configuration side in reset"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_reset_held"]
modes = ["func"]
reason = "the core reset, registered once in the core domain, reaches the configuration domain through a two-flop synchronizer, so the register port sees the core in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_fresh", "u_regs.core_fresh_ack", "u_regs.frame_req", "u_regs.frame_ack", "u_regs.read_ack",
        "u_regs.read_busy", "u_regs.read_level", "u_regs.release_toggle", "u_regs.snap_ack", "u_regs.snap_level",
        "u_solver.u_pic.wait_release"]
reason = "request, acknowledge, busy and toggle levels of the settings snapshot, result reads, framing-error report, release and status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_ctrl", "u_regs.held_lambda", "u_regs.held_clip"]
reason = "settings held in the configuration domain from the snapshot request until the core has taken them under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.res_addr"]
reason = "result address held by the host's access while the core reads it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_solver.res_data"]
reason = "result word held in the core domain until the configuration domain takes it under the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while the chains shift; the tester holds both resets and no captured value is used"
