include = "signoff/pktbuf.limits.toml"
design = "tests/cases/pktbuf/design.json"

[vars]
start_run = "start-p1420"
odb = "build/pktbuf/start-p1420/results/asap7/pktbuf_full/base/6_final.odb"

[files]
synth = "build/pktbuf/$start_run/results/asap7/pktbuf_full/base/1_2_yosys.v"
odb = "$odb"
gds = "build/pktbuf/$start_run/results/asap7/pktbuf_full/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/pktbuf/flow/func.sdc"]

[[mode]]
name = "derived"
sdc = ["tests/cases/pktbuf/flow/derived.sdc"]

[frozen]
start = "build/pktbuf/$start_run/results/asap7/pktbuf_full/base/6_final.odb"
keep = ["clock_tree", "logic", "pins", "outline"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/pktbuf/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tests/cases/pktbuf/sim/fakeram7_64x21.v"]
