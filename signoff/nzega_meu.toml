# Sign-off of the base revision at 125 MHz

include = ["signoff/nzega_meu.limits.toml", "signoff/nzega_meu.power.toml", "signoff/nzega_meu.common.toml"]

[vars]
build = "build"

[files]
synth = "$build/synth/nzega_meu.v"
def = "$build/layout/8_final.def"
gds = "$build/layout/nzega_meu.gds"

# Workload power at most release 2.0's aim of 147 mW, which was release 1.3's
# 145.5 mW plus 1%, within the goal of 162 mW
[[goal]]
figure = "power_mw"
max = 147.0

[[mode]]
name = "func"
sdc = ["constraints/nzega_meu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nzega_meu_shift.sdc"]
