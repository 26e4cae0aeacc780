include = ["signoff/kwle.limits.toml", "signoff/kwle_power.toml", "signoff/kwle_checks.toml"]
design = "designs/kwle.json"

[vars]
top = "build/top"
abstract = "build/partition/views"
# the ECO stage reads this configuration's extraction of the routed database
odb = "build/top/final.odb"

[files]
synth = "$top/orfs/results/asap7/kwle/base/1_2_yosys.v"
odb = "$odb"
gds = "$top/final.gds"
