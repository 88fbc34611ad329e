include = "signoff/core_ci.limits.toml"
design = "tests/cases/core/design_ci.json"

[vars]
period = "650"

[files]
synth = "build/core_ci/results/asap7/core_ci/p$period/1_2_yosys.v"
odb = "build/core_ci/results/asap7/core_ci/p$period/6_final.odb"
gds = "build/core_ci/results/asap7/core_ci/p$period/6_final.gds"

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
