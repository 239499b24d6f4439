include = "signoff/zaffre_rda.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/zaffre_rda.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_report_fifo.request", "u_report_fifo.acknowledge"]
reason = "report-reset handshake: the request from rpt_clk and its acknowledgement from core_clk are levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_fifo.wr_gray", "u_report_fifo.rd_gray"]
gated_by = ["u_report_fifo.u_request_sync.stage2", "u_report_fifo.rst_pin_q", "u_report_fifo.pending", "u_report_fifo.request", "u_report_fifo.u_acknowledge_sync.stage2"]
reason = "Gray-coded FIFO pointers change one bit a step; each side's pointer synchronizer is cleared while that side is held by the report-reset handshake, whose registers are listed here"
