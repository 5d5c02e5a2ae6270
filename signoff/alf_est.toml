include = "signoff/alf_est.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/alf_est/base/1_2_yosys.v"
odb = "build/flow/results/asap7/alf_est/base/6_final.odb"
gds = "build/flow/results/asap7/alf_est/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
