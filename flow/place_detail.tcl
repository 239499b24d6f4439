# Detailed placement and repair

source [file join [file dirname [info script]] config.tcl]
load_stage scan_stitch

# Time the func mode, in which the constraints hold scan_en low
# Left free, scan_en would time shift-mode reset and enable paths against the 8.70 ns period.
set ::SIGNOFF_MODE func
read_timing
set reports [file join $layout_dir reports]
file mkdir $reports

# Legalize the stitched design
detailed_placement

# Give every constant input a tie cell of its own beside it
# The netlist drives all of the macros' test and mask pins from one tie cell of each kind.
repair_tie_fanout -separation 0 $tie_low_master/L_LO
repair_tie_fanout -separation 0 $tie_high_master/L_HI
detailed_placement

# Repair slew, load and fanout at the slow corner, keeping a fifth of each limit in hand
# Routing loads a net more than the placement estimate, and a driver repaired only to the limit was
# found driving 0.31 pF against 0.30 at the end, and at 1.2 ns of slew on the worst setup path.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# Repair setup at the slow corner, with the derates of the constraints
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report the worst paths and the totals
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $reports place_detail_paths.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 \
    > [file join $reports place_detail_ends.txt]
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "place_detail: wrote the ten worst paths of each clock to [file join $reports place_detail_paths.txt]"

# Write the placed netlist for the equivalence check
write_verilog [file join $layout_dir ${design}_placed.v]
save_stage place_detail
