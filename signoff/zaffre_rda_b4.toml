# Zaffre-RDA four-bank derivative

include = ["signoff/zaffre_rda_b4.limits.toml", "signoff/zaffre_rda.common.toml"]
name = "zaffre_rda_b4"
design = "designs/zaffre_rda_b4.json"
patience = 3

[files]
synth = "build/b4/synth/zaffre_rda.v"
def = "build/b4/layout/final.def"
gds = "build/b4/layout/final.gds"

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
