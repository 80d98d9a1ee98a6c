include = ["signoff/wqm.limits.toml", "signoff/wqm_function.toml"]
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/wqm/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/wqm/base/6_final.odb"
gds = "build/flow/results/sky130hd/wqm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqm_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
