include = "signoff/alic.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/alic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/alic/base/6_final.odb"
gds = "build/flow/results/asap7/alic/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alic_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
