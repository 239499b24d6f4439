# Routing, fill and final timing

source [file join [file dirname [info script]] config.tcl]
load_stage_corners cts
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

# Time the func mode on the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Hold back routing capacity, most on the crowded lower layers
# Detailed routing slows down most where Metal2 is crowded, so Metal2 and Metal3 keep the widest share free.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Route globally and stop on any overflow
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
puts "route: global route has no overflow"

# Time the global routes at both corners
estimate_parasitics -global_routing
foreach scene [sta::scenes] {
    puts [format "route: global routes, func mode, %s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f ns" \
        [$scene name] [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

# Repair setup on the global routes, the first wires that load the nets as the router will
# The repairs before the tree saw only placement estimates, which left small drivers on long nets.
global_route -start_incremental
repair_timing -setup -setup_margin $layout_setup_margin
detailed_placement

# Repair hold on the global routes in both modes, with the wider margin at the macros
# The extra hold uncertainty on the macro clock pins stands for that margin.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
foreach mode {shift func} {
    set ::SIGNOFF_MODE $mode
    read_timing
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin - $hold_margin}] $macro_clock_pins
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
}
global_route -end_incremental -congestion_report_file [file join $reports congestion_repaired.rpt]
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach scene [sta::scenes] {
    puts [format "route: global routes after hold repair, func mode, %s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f ns" \
        [$scene name] [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

# Protect long nets against antenna charge
repair_antennas $antenna_master -ratio_margin $antenna_margin
check_antennas

# Route in detail between Metal2 and Metal5
detailed_route -output_drc [file join $reports route_drc.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -or_seed 1
detailed_route -check_only -output_drc [file join $reports route_check.rpt]
check_antennas

# Fill the rows with plain fill cells
# Decap cells break the kit's Metal1 spacing rule M1.b, so only fill cells are placed.
filler_placement $fill_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the layout before extraction, which drops the router's patches
write_verilog -remove_cells $fill_masters [file join $layout_dir ${design}_final.v]
save_stage final

# Time the extracted layout at both corners in both modes
# Take the macros' extra hold uncertainty off first, since reading the constraints again keeps it.
unset_clock_uncertainty -hold $macro_clock_pins
# Read the parasitics before the constraints, since the port budgets take their reference register from
# the extracted clock arrivals, and again after them, since the constraints set the port loads.
extract_layout
write_spef [file join $layout_dir final.spef]
write_corner_spefs [file join $layout_dir final.spef]
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_corner_spefs [file join $layout_dir final.spef]
    read_timing
    set_propagated_clock [all_clocks]
    read_corner_spefs [file join $layout_dir final.spef]
    foreach scene [sta::scenes] {
        puts [format "route: extracted, %s mode, %s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" \
            $mode [$scene name] \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
        > [file join $reports route_${mode}_setup_paths.txt]
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
        > [file join $reports route_${mode}_hold_paths.txt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "route: wrote the worst paths of each mode to $reports"
