kind = "block"
kit = "asap7"
cells = 102000                     # planned size with margin; synthesis at LANES 18 gave 96,456

[timing]
max_delay_ns = 1.0                 # crossings between core_clk and cfg_clk, asynchronous resets

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# PORTS
[[timing.port]]
name = "in_*"                      # west sample input and in_ready
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"                     # east sample output
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"                     # north register port on cfg_clk
modes = ["func"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER
[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_throughput_msps"   # block rate within a picture; 2160p24 luma needs 199.07
min = 199.07

[[goal]]
figure = "bench_picture_gap_cycles"   # longest input hold at a picture end; 2160p24 leaves 194,667
max = 194000

# OUTLINE
[[goal]]
figure = "die_area_um2"            # die fixed at RTL freeze, 284.256 x 179.280 um at 54% starting utilization
max = 50962
