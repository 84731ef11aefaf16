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

# Neighbouring blocks, as the specification states them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Scan shift, 40% of the 5 ns clock on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
