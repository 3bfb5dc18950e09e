include = "signoff/foe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/foe_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/foe_shift.sdc"]

# macros
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]
