# Zaffre-RDA four-bank derivative, 128 MHz grade by timing ECO

include = ["signoff/zaffre_rda_b4.limits.toml", "signoff/zaffre_rda.common.toml"]
name = "zaffre_rda_b4_128"
design = "designs/zaffre_rda_b4.json"
patience = 3

# The grade has no synthesis of its own, so its synthesized netlist is the derivative's, and
# equivalence is proved from there to the ECO layout
[files]
synth = "build/b4/synth/zaffre_rda.v"
def = "build/b4/eco_128/final.def"
gds = "build/b4/eco_128/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zaffre_rda.sdc"]
vars = { CORE_PERIOD = "7.81" }

# The shift mode takes the core period too, since the crossings' bound comes from it
[[mode]]
name = "shift"
sdc = ["constraints/zaffre_rda.sdc"]
vars = { CORE_PERIOD = "7.81" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement of the frozen layout"

# The power workload runs the core clock at the grade's period
[power]
workload = "+test=workload +period_ns=7.81"

# Ports, clock tree, pins and outline stay as frozen, and the logic changes only by sizes, buffers and moves
# Macro placement is compared by eco/check_eco.py, which also counts moved cells into the 5%.
[frozen]
start = "build/b4/layout/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "after netlist freeze the RTL, macro placement, pins and clock root stay fixed and no flops are added; cells may be resized, buffered, restructured and moved"

# Core clock of the grade
[[goal]]
figure = "period_ns"
max = 7.81

# At most 5% of the instances added or changed, fill aside; moves are counted by eco/check_eco.py
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized) / placed_cells"
max = 0.05

# Crossings are bound at 90% of the shorter functional period, as the constraints derive it
[timing]
max_delay_ns = 7.02
