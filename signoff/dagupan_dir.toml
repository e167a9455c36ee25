# Dagupan-DIR sign-off configuration
include = ["signoff/dagupan_dir.limits.toml", "signoff/dagupan_dir_common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000", MAX_DELAY_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { MAX_DELAY_PS = "1000" }

[power]
workload = "test=workload"
