# Zaffre-RDA, metal-only revision with the pooled bit

include = ["signoff/zaffre_rda.limits.toml", "signoff/zaffre_rda.common.toml"]
name = "zaffre_rda_metal"
design = "eco/metal/design.json"
patience = 3

# Equivalence is proved against the synthesis of the patched RTL
[files]
synth = "build/metal/synth/zaffre_rda.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, in the released layout that the revision keeps"

[power]
workload = "test=workload"

# Placement, base layers, clock tree, ports and pins stay as released, and only metal and via
# layers below TopVia1 change
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the released block: three spare cells are rewired and only the touched nets are routed again"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Report word bit 0 held at 0 in the patched RTL
[[fault]]
patch = "tests/faults/metal_pooled_low.patch"
fails = "bench"

# Crossings are bound at 90% of the shorter functional period, as the constraints derive it
[timing]
max_delay_ns = 7.83
