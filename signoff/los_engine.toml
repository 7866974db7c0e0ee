include = ["signoff/los_engine.limits.toml", "signoff/los_engine_common.toml",
  "build/flow/los_engine_sources.toml"]
design = "build/design/los_engine_75mhz.json"

[[mode]]
name = "fast"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "fast", GRADE = "75" }

[[mode]]
name = "slow"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "slow", GRADE = "75" }

[[mode]]
name = "shift"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "shift", GRADE = "75" }

# The faults for the own checks and tests are planted by the 90 MHz configuration's run, on the
# same layout and scripts.
