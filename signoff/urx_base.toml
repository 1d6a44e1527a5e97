include = "signoff/urx_base.limits.toml"
design = "designs/urx_base.json"
patience = 4

[files]
synth = "build/urx_base/synth.v"
odb = "build/urx_base/final.odb"
gds = "build/urx_base/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[power]
workload = "test=workload"
