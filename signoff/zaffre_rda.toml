include = ["signoff/zaffre_rda.limits.toml", "signoff/zaffre_rda.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/zaffre_rda.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zaffre_rda.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zaffre_rda.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# Crossings are bound at 90% of the shorter functional period, as the constraints derive it
[timing]
max_delay_ns = 7.83
