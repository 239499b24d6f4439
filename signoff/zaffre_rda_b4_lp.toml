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

# Bars of the gating's own, below the specification's 75 mW
# The gates are expected to take the revision to about 48 mW (45 to 57) at the workload, against the
# derivative's 83.6 mW, mostly by the clock pins of idle registers. With every bank-stage and queue gate
# held open the revision would still stay near 60 mW, under the 75 mW goal, so these bars catch that.
[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "clock_power_mw"
max = 13.0

[[goal]]
figure = "sequential_power_mw"
max = 25.0

# Crossings are bound at 90% of the shorter functional period, as the constraints derive it
[timing]
max_delay_ns = 7.83
