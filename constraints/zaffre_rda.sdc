# Zaffre-RDA constraints

# Select the mode
set mode func
set signoff_session 0
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set mode $::SIGNOFF_MODE
    set signoff_session 1
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
    set signoff_session 1
}
if {$mode ni {func shift}} {
    error "zaffre_rda.sdc: unknown mode '$mode', expected func or shift"
}

# Take the core period from the revision
set core_period 8.70
if {[info exists ::CORE_PERIOD] && $::CORE_PERIOD ne ""} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
}
set rpt_period 10.0

# Bound the crossings at 90% of the shorter functional period of the level
set crossing_delay [expr {floor(90.0 * min($core_period, $rpt_period) + 0.001) / 100.0}]

set core_setup_uncertainty 0.261
set rpt_setup_uncertainty 0.30
if {$mode eq "shift"} {
    set core_period 40.0
    set rpt_period 40.0
    set core_setup_uncertainty 1.2
    set rpt_setup_uncertainty 1.2
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Report clock
create_clock -name rpt_clk -period $rpt_period [get_ports rpt_clk]
set_clock_uncertainty -setup $rpt_setup_uncertainty [get_clocks rpt_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rpt_clk]

# Hold scan_en at the mode's value in the sign-off modes only. The flow leaves it
# free, so that repair sees the shift paths and the capture paths in one pass.
if {$signoff_session} {
    # Scan enable is 1 in shift and 0 in func, which is how the tester drives it in each mode.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# Set ::INPUT_DRIVERS to 0 to leave the input drivers out. The hand-off timing views are written
# so, because a timing view counts an input's driver into every arc that starts at that input.
set input_drivers 1
if {[info exists ::INPUT_DRIVERS] && $::INPUT_DRIVERS ne ""} {
    set input_drivers $::INPUT_DRIVERS
}
if {$input_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set rpt_arrival [at_mean_arrival rpt_clk]

# Share of the period outside the block
set lane_share 0.65
set report_delay 4.5
if {$mode eq "shift"} {
    set lane_share 0.5
    set report_delay [expr {0.5 * $rpt_period}]
}

# Detection lanes
set lane_inputs [get_ports {det0_valid det0_data* det1_valid det1_data*}]
set lane_outputs [get_ports {det0_ready det1_ready}]
set_input_delay {*}$core_arrival -max [expr {$lane_share * $core_period}] $lane_inputs
set_input_delay {*}$core_arrival -min 0.0 $lane_inputs
set_output_delay {*}$core_arrival -max [expr {$lane_share * $core_period}] $lane_outputs
set_output_delay {*}$core_arrival -min 0.0 $lane_outputs

# Resets
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$rpt_arrival -max [expr {0.5 * $rpt_period}] [get_ports rpt_rst_n]
set_input_delay {*}$rpt_arrival -min 0.0 [get_ports rpt_rst_n]

# Report stream
set report_outputs [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]
set_input_delay {*}$rpt_arrival -max $report_delay [get_ports rpt_tready]
set_input_delay {*}$rpt_arrival -min 0.0 [get_ports rpt_tready]
set_output_delay {*}$rpt_arrival -max $report_delay $report_outputs
set_output_delay {*}$rpt_arrival -min 0.0 $report_outputs

# Scan enable, read in both domains
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
set_input_delay {*}$rpt_arrival -max [expr {0.5 * $rpt_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$rpt_arrival -min 0.0 -add_delay [get_ports scan_en]

# Outside sign-off scan_en is free and carries a budget on each clock. The
# sign-off modes hold it constant, so these two exceptions apply in the flow only.
if {!$signoff_session} {
    # Time the report clock's budget of scan_en only into the report domain, since the clocks are asynchronous.
    set_false_path -from [get_clocks rpt_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
    # Time the core clock's budget of scan_en only into the core domain, since the clocks are asynchronous.
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks rpt_clk]
}

# Scan chains 0 to 7 on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out

# Scan chain 8 on the report clock
set_input_delay {*}$rpt_arrival -max [expr {0.5 * $rpt_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$rpt_arrival -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$rpt_arrival -max [expr {0.5 * $rpt_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$rpt_arrival -min 0.0 [get_ports {scan_out[8]}]

# Report FIFO crossings
# The two clocks are asynchronous, and only the two-flop synchronizers of the
# report FIFO take signals across. Clock groups would leave these paths without
# a bound, so each crossing gets a maximum delay instead. The bound is 90% of the
# shorter functional period of the level, so it stays below the period of either
# source at every core period, in shift mode too, and a synchronizer never sees
# two Gray steps or two handshake edges of one source in flight. The 10% covers
# the skew between the launching flops, since clock latency is ignored here.

# Write pointer into the report domain
set write_gray [get_cells {u_report_fifo.wr_gray*}]
set write_gray_first [get_cells {u_report_fifo.u_write_pointer_sync.stage1*}]
# Bound the Gray write pointer below one core period, since the clocks have no fixed phase.
set_max_delay $crossing_delay -ignore_clock_latency -from $write_gray -to $write_gray_first
# Hold is void between asynchronous clocks, and the bound above keeps the crossing timed.
set_false_path -hold -from $write_gray -to $write_gray_first

# Read pointer into the core domain
set read_gray [get_cells {u_report_fifo.rd_gray*}]
set read_gray_first [get_cells {u_report_fifo.u_read_pointer_sync.stage1*}]
# Bound the Gray read pointer below one core period, since the clocks have no fixed phase.
set_max_delay $crossing_delay -ignore_clock_latency -from $read_gray -to $read_gray_first
# Hold is void between asynchronous clocks, and the bound above keeps the crossing timed.
set_false_path -hold -from $read_gray -to $read_gray_first

# Report reset request into the core domain
set reset_request [get_cells {u_report_fifo.request*}]
set reset_request_first [get_cells {u_report_fifo.u_request_sync.stage1*}]
# Bound the reset request below one core period, since the clocks have no fixed phase.
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_request -to $reset_request_first
# Hold is void between asynchronous clocks, and the bound above keeps the crossing timed.
set_false_path -hold -from $reset_request -to $reset_request_first

# Reset acknowledgement into the report domain
set reset_acknowledge [get_cells {u_report_fifo.acknowledge*}]
set reset_acknowledge_first [get_cells {u_report_fifo.u_acknowledge_sync.stage1*}]
# Bound the reset acknowledgement below one core period, since the clocks have no fixed phase.
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_acknowledge -to $reset_acknowledge_first
# Hold is void between asynchronous clocks, and the bound above keeps the crossing timed.
set_false_path -hold -from $reset_acknowledge -to $reset_acknowledge_first
