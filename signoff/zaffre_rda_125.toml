# Zaffre-RDA, 125 MHz revision by timing ECO

include = ["signoff/zaffre_rda.limits.toml", "signoff/zaffre_rda.common.toml"]
name = "zaffre_rda_125"
design = "design.json"
patience = 3

# The revision has no synthesis of its own, so its synthesized netlist is the block's, and
# equivalence is proved from there to the ECO layout
[files]
synth = "build/synth/zaffre_rda.v"
def = "build/eco_125/final.def"
gds = "build/eco_125/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zaffre_rda.sdc"]
vars = { CORE_PERIOD = "8.00" }

# The shift mode takes the core period too, since the crossings' bound comes from it
[[mode]]
name = "shift"
sdc = ["constraints/zaffre_rda.sdc"]
vars = { CORE_PERIOD = "8.00" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement of the frozen layout"

# The power workload runs the core clock at the revision's period
[power]
workload = "+test=workload +period_ns=8.00"

# Ports, clock tree, pins and outline stay as frozen, and the logic changes only by sizes and buffers
# Macro placement is compared by eco/check_eco.py, which also counts moved cells into the 5%.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "after netlist freeze the RTL, macro placement, pins and clock root stay fixed and no flops are added; cells may be resized, buffered, restructured and moved"

# Core clock of the revision
[[goal]]
figure = "period_ns"
max = 8.00

# At most 5% of the instances added or changed, fill aside; moves are counted by eco/check_eco.py
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized) / placed_cells"
max = 0.05

# Crossings are bound at 90% of the shorter functional period, as the constraints derive it
[timing]
max_delay_ns = 7.20
