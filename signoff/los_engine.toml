include = "signoff/los_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/los_engine.v"
def = "build/flow/final/los_engine.def"
gds = "build/flow/final/los_engine.gds"

[[mode]]
name = "fast"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "fast" }

[[mode]]
name = "slow"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "slow" }

[[mode]]
name = "shift"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
