include = "signoff/hdrparse.limits.toml"
design = "tests/cases/hdrparse/design.json"

[vars]
start_run = "start-p1340"
odb = "build/hdrparse/start-p1340/results/asap7/hdrparse_top/base/6_final.odb"

[files]
synth = "build/hdrparse/$start_run/results/asap7/hdrparse_top/base/1_2_yosys.v"
odb = "$odb"
gds = "build/hdrparse/$start_run/results/asap7/hdrparse_top/base/6_final.gds"

[[mode]]
name = "full_rate"
sdc = ["tests/cases/hdrparse/flow/full_rate.sdc"]

[[mode]]
name = "half_rate"
sdc = ["tests/cases/hdrparse/flow/half_rate.sdc"]

[frozen]
start = "build/hdrparse/$start_run/results/asap7/hdrparse_top/base/6_final.odb"
keep = ["clock_tree", "logic", "pins", "outline"]

[[macro]]
name = "fakeram7_256x34"
model = ["tests/cases/hdrparse/sim/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/cases/hdrparse/sim/fakeram7_128x64.v"]
