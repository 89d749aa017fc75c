include = ["signoff/lsu.limits.toml", "signoff/lsu.design.toml", "signoff/bumps.toml", "signoff/power_$load.toml"]
name = "lsu-eco"

# The metal-only change of eco/metal_trial.tsv on the release's final database (make metal-eco)
[vars]
load = "func"

[files]
synth = "build/flow/results/asap7/lsu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lsu/metal_trial/6_final.odb"
gds = "build/flow/results/asap7/lsu/metal_trial/6_final.gds"

# The change reconnects spare cells by metal alone. Every cell, fill cell and tap stays where the
# release put it, the supply layers above the signal layers stay as they were, and the logic may
# differ only by the spliced inverter pair.
[frozen]
start = "build/flow/results/asap7/lsu/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change with spare cells on the release's final database, whose signals stay on M1 to M7 under the supply straps of M8 and M9"
