include = "signoff/pktbuf_q34.limits.toml"
design = "tests/cases/pktbuf/design_q34.json"

[vars]
start_run = "start-p1880"
odb = "build/pktbuf_q34/start-p1880/results/asap7/pktbuf_q34/base/6_final.odb"

[files]
synth = "build/pktbuf_q34/$start_run/results/asap7/pktbuf_q34/base/1_2_yosys.v"
odb = "$odb"
gds = "build/pktbuf_q34/$start_run/results/asap7/pktbuf_q34/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/pktbuf/drop/func.sdc"]

[[mode]]
name = "derived"
sdc = ["tests/cases/pktbuf/drop/derived.sdc"]

[frozen]
start = "build/pktbuf_q34/$start_run/results/asap7/pktbuf_q34/base/6_final.odb"
keep = ["clock_tree", "logic", "pins", "outline"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/pktbuf/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tests/cases/pktbuf/sim/fakeram7_64x21.v"]
