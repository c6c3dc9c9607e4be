# Sign-off of the moment bus ECO at 133 MHz

# This revision's stream budgets come first, written by scripts/eco_limits.py
# from the locked limits of the grade, because the first port entry that
# matches binds. The locked limits follow and give every other limit and goal.
include = ["signoff/nzega_meu_eco_133.limits.toml", "signoff/nzega_meu_133.limits.toml", "signoff/nzega_meu.power.toml", "signoff/nzega_meu.common.toml"]
name = "nzega_meu_eco_133"

[vars]
build = "build"

[files]
synth = "$build/synth/nzega_meu.v"
def = "$build/eco/8_final.def"
gds = "$build/eco/nzega_meu.gds"

# Workload power at most release 2.0's 146.36 mW at 8.0 ns scaled to 7.5 ns
# (156.12 mW) plus 0.5%, within the goal of 162 mW
[[goal]]
figure = "power_mw"
max = 157.0

# Run the workload at this grade's period, since the bench takes the design's
# 8.0 ns unless it is told otherwise
[power]
workload = "test=workload +period_ns=7.5"

[[mode]]
name = "func"
sdc = ["eco/constraints/nzega_meu_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/nzega_meu_shift.sdc"]

# The base layout, of which only the moment pins and the metal and via layers may change
[frozen]
start = "$build/layout/8_final.def"
keep = ["ports", "logic", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["mom_*"]
reason = "the ECO moves the moment bus from the east edge to the north edge above the east region, with spare buffers of the base as its repeaters"
