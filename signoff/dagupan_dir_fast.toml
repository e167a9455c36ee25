# Dagupan-DIR sign-off configuration, 1.1 GHz speed grade
include = ["signoff/dagupan_dir_fast.limits.toml", "signoff/dagupan_dir_common.toml"]
design = "build/design_fast.json"

# The routed database can be another build's, with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909", MAX_DELAY_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { MAX_DELAY_PS = "909" }

# Runs are named after their plusargs, so the workload's name carries the fabric period.
[power]
workload = "test=workload,fabric_period_ns=2.5"
