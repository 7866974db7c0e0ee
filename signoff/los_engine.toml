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

# logic power on the workload, without the SRAM macros: release 2.2's 70.9 mW less 15%
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 60.2
