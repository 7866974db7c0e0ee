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

# the flow's copy of the abstract, with a gate area on each input pin for antenna checks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# SRAM pins whose own slew limit no cell meets
[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the macro asks 0.04 ns on its address and mask pins, which no kit cell meets, so they are held to the design's 1.5 ns limit, the cells' own, with a register beside each pin"

# scan lockup latch where a chain passes from the sys flops to the core flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last sys flop's bit for half a scan clock so that the clock skew between the two trees cannot shift a bit twice"
