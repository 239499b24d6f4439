# Zaffre-RDA four-bank low-power revision

include = ["signoff/zaffre_rda_b4_lp.limits.toml", "signoff/zaffre_rda.common.toml"]
name = "zaffre_rda_b4_lp"
design = "designs/zaffre_rda_b4_lp.json"
patience = 3

[files]
synth = "build/b4_lp/synth/zaffre_rda.v"
def = "build/b4_lp/layout/final.def"
gds = "build/b4_lp/layout/final.gds"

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
