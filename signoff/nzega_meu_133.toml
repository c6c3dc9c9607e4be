# Sign-off of the base revision at 133 MHz

include = ["signoff/nzega_meu_133.limits.toml", "signoff/nzega_meu.power.toml", "signoff/nzega_meu.common.toml"]
name = "nzega_meu_133"

[vars]
build = "build"

[files]
synth = "$build/synth/nzega_meu.v"
def = "$build/layout/8_final.def"
gds = "$build/layout/nzega_meu.gds"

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
sdc = ["constraints/nzega_meu_133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nzega_meu_shift.sdc"]
