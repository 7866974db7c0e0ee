# Metal revision 2 (release 2.2) at the 75 MHz grade: the metal-only ECO on release 2.1's layout,
# under the same limits
include = ["signoff/los_engine.limits.toml", "signoff/los_engine_rev2_common.toml"]
design = "build/rev2/design/los_engine_75mhz.json"

[[mode]]
name = "fast"
sdc = ["build/rev2/constraints/los_engine.sdc"]
vars = { MODE = "fast", GRADE = "75" }

[[mode]]
name = "slow"
sdc = ["build/rev2/constraints/los_engine.sdc"]
vars = { MODE = "slow", GRADE = "75" }

[[mode]]
name = "shift"
sdc = ["build/rev2/constraints/los_engine.sdc"]
vars = { MODE = "shift", GRADE = "75" }

# The faults for the own checks and tests are planted by the 90 MHz configuration's run, on the
# same layout and scripts.
