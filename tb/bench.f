+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
tests/models/sg13g2_slgcp_1.v
rtl/rda_sync.v
rtl/rda_clock_gate.v
rtl/rda_sram_2p512x32.v
rtl/rda_sram_2p256x32.v
rtl/rda_sram_1p512x16.v
rtl/rda_merge.v
rtl/rda_lane_ingress.v
rtl/rda_config.v
rtl/rda_crossbar.v
rtl/rda_bank.v
rtl/rda_pool.v
rtl/rda_free_list.v
rtl/rda_sweep.v
rtl/rda_report_mux.v
rtl/rda_report_fifo.v
rtl/zaffre_rda.v
tb/rda_model.sv
tb/zaffre_rda_tb.sv
