include = "signoff/core.limits.toml"
design = "tests/cases/core/drop/design.json"

[vars]
period = "1100"

[files]
synth = "build/core_drop/results/asap7/core/p$period/1_2_yosys.v"
odb = "build/core_drop/results/asap7/core/p$period/6_final.odb"
gds = "build/core_drop/results/asap7/core/p$period/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/core/flow/func.sdc"]
vars = { PERIOD = "$period" }

[[mode]]
name = "alt"
sdc = ["tests/cases/core/flow/alt.sdc"]
vars = { PERIOD = "$period" }

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/core/tb/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tests/cases/core/tb/fakeram7_64x21.sv"]
