# Macros and crossings of both revisions

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_fifo.request", "u_report_fifo.acknowledge"]
reason = "report-reset handshake: the request from rpt_clk and its acknowledgement from core_clk are levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_fifo.wr_gray", "u_report_fifo.rd_gray"]
gated_by = ["u_report_fifo.u_request_sync.stage2", "u_report_fifo.rst_pin_q", "u_report_fifo.pending", "u_report_fifo.request", "u_report_fifo.u_acknowledge_sync.stage2"]
reason = "Gray-coded FIFO pointers change one bit a step; each side's pointer synchronizer is cleared while that side is held by the report-reset handshake, whose registers are listed here"
