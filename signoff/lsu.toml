include = ["signoff/lsu.limits.toml", "signoff/lsu.design.toml", "signoff/bumps.toml", "signoff/power_$load.toml"]
name = "lsu-$load"

# The functional peak is the main run. The shift peak runs power and IR alone:
# signoff run signoff/lsu.toml -D load=shift --only power,ir
[vars]
load = "func"

[files]
synth = "build/flow/results/asap7/lsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lsu/base/6_final.odb"
gds = "build/flow/results/asap7/lsu/base/6_final.gds"
