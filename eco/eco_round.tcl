# Timing ECO round on the routed database

source [file join [file dirname [info script]] .. flow config.tcl]
set start_dir [setting ECO_START_DIR build/layout]
set start_stage [setting ECO_START_STAGE final]
set round [setting ECO_ROUND 1]
set eco_dir $layout_dir
set reports [file join $eco_dir reports]
file mkdir $reports

# Open the start database with both corners
set layout_dir $start_dir
load_stage_corners $start_stage
set layout_dir $eco_dir
set block [ord::get_db_block]
set start_spef [file join $start_dir $start_stage.spef]

# Time the func mode at the revision's period on an extraction
# The parasitics are read ahead of the constraints, since the port budgets take their reference register
# from the clock arrivals, and again after them, since the constraints set the port loads.
proc time_extracted {spef {mode func}} {
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_corner_spefs $spef
    read_timing
    set_propagated_clock [all_clocks]
    read_corner_spefs $spef
}

# Report setup at the slow corner and hold at the fast corner in both modes, and end in func mode
proc report_round {label spef} {
    foreach mode {shift func} {
        time_extracted $spef $mode
        foreach scene [sta::scenes] {
            puts [format "eco: round %s, %s, %s mode, %s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" \
                $::round $label $mode [$scene name] \
                [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
                [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
                [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
                [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
        }
        report_classes "$label, $mode mode" 1.0
    }
}

# Name the class of a path by its ends
proc path_class {start end} {
    if {[regexp {^gen_bank\[\d+\]\.u_mem\w*\.u_macro/} $start]} {
        return "SRAM read of the banks"
    }
    if {[regexp {^u_(pool|free)_mem\w*\.u_macro/} $start]} {
        return "SRAM read of the pool and free list"
    }
    if {[regexp {u_\w*mem\w*\.u_macro/} $start]} {
        return "SRAM read of the report FIFO"
    }
    if {[regexp {u_\w*mem\w*\.u_macro/} $end]} {
        return "SRAM address and write data"
    }
    if {[regexp {^gen_bank\[\d+\]\.} $start] && [regexp {^u_pool\.} $end]} {
        return "bank to pool"
    }
    foreach {pattern class} {
        {^u_report_mux\.fifo_wr_data} "report multiplexer into FIFO write data"
        {^u_report_mux\.}             "report multiplexer, other"
        {^u_pool\.}                   "pool queue"
        {^gen_bank\[\d+\]\.u_bank\.} "bank merge loop"
        {^u_crossbar\.}               "crossbar"
        {^u_ingress\d\.}              "lane"
        {^u_config\.}                 "configuration"
        {^u_report_fifo\.}            "report FIFO"
    } {
        if {[regexp $pattern $end]} {
            return $class
        }
    }
    return "other"
}

# Group the setup endpoints near the margin by class, with what limits the worst path of each
# The skew is the launch clock's arrival less the capture clock's, so a positive figure works against the path.
proc report_classes {label window} {
    set classes [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max [expr {$::setup_margin + $window}] -sort_by_slack] {
        set start [get_full_name [$path_end startpoint]]
        set end [get_full_name [$path_end endpoint]]
        set class [path_class $start $end]
        set slack [expr {1e9 * [$path_end slack]}]
        if {![dict exists $classes $class]} {
            set stages 0
            set slowest {0 none}
            set previous ""
            foreach point [$path_end points] {
                set pin [$point pin]
                if {[get_property $pin direction] ne "output"} {
                } elseif {[incr stages] > 1} {
                    set delay [expr {1e9 * ([$point arrival] - $previous)}]
                    if {$delay > [lindex $slowest 0]} {
                        set slowest [list $delay [get_property [get_cells -of_objects $pin] ref_name]]
                    }
                }
                set previous [$point arrival]
            }
            set skew ""
            set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [$path_end startpoint]] -filter "is_clock==1"]
            if {[llength $clock_pin] == 1} {
                set skew [format "skew %+.3f ns" [expr {[get_property $clock_pin arrival_max_rise] - 1e9 * [$path_end target_clk_delay]}]]
            }
            dict set classes $class [list 0 0 $slack $stages $slowest $skew $start $end]
        }
        lassign [dict get $classes $class] inside failing
        dict set classes $class [lreplace [dict get $classes $class] 0 1 \
            [expr {$inside + ($slack < $::setup_margin)}] [expr {$failing + ($slack < 0)}]]
    }
    if {[dict size $classes] == 0} {
        puts [format "eco: round %s, %s: no setup endpoint within %.2f ns of the margin" $::round $label $window]
    }
    dict for {class figures} $classes {
        lassign $figures inside failing worst stages slowest skew start end
        puts [format "eco: round %s, %s, %s: %d endpoints inside %.2f ns, %d failing, worst %.3f ns over %d stages, slowest %s at %.3f ns, %s, %s to %s" \
            $::round $label $class $inside $::setup_margin $failing $worst $stages [lindex $slowest 1] [lindex $slowest 0] [expr {$skew eq "" ? "skew not timed" : $skew}] $start $end]
    }
}

proc is_fill {inst} {
    return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}

report_round start $start_spef
puts "eco: round $round from [file join $start_dir $start_stage].odb, core_clk at [get_property [get_clocks core_clk] period] ns"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 -fields {slew cap fanout} \
    > [file join $reports round${round}_start_setup.txt]

# Note every cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: round $round starts with [dict size $before] instances, fill aside"

remove_fillers

# Repair setup, then hold in both modes, on the routes as they stand
# Reading the constraints again keeps the extracted parasitics, and the repair estimates the nets it changes.
# Hold is repaired only in a mode that misses the margin, because the repair otherwise pads endpoints
# that already meet hold, which the frozen layout has signed off.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
foreach mode {shift func} {
    set ::SIGNOFF_MODE $mode
    read_timing
    set_propagated_clock [all_clocks]
    set worst_hold 1e9
    foreach scene [sta::scenes] {
        set worst_hold [expr {min($worst_hold, 1e9 * [sta::worst_slack_scene $scene min])}]
    }
    if {$worst_hold < $hold_margin} {
        puts [format "eco: round %s, %s mode misses the hold margin by %.3f ns, repairing" $round $mode [expr {$hold_margin - $worst_hold}]]
        repair_timing -hold -hold_margin $hold_margin
    } else {
        puts [format "eco: round %s, %s mode meets hold with %.3f ns" $round $mode $worst_hold]
    }
}

# Hold every cell that the repair left alone in place, so that only new and resized cells move
# Locking before the repair would keep it from resizing any cell.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find what the round added, removed, resized or moved
set added {}
set resized {}
set moved {}
set after [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set after $name 1
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        lappend resized $inst
    } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
        lappend moved $inst
    }
}
set removed 0
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        incr removed
    }
}
set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + $removed}]
puts [format "eco: round %s added %d, removed %d, resized %d, moved %d instances, %d of %d (%.2f%%)" \
    $round [llength $added] $removed [llength $resized] [llength $moved] $changed [dict size $before] \
    [expr {100.0 * $changed / [dict size $before]}]]

# List the changed instances for the layout picture and the record
set listing [open [file join $reports round${round}_changed.txt] w]
foreach {kind instances} [list added $added resized $resized moved $moved] {
    foreach inst $instances {
        puts $listing "$kind [$inst getName] [[$inst getMaster] getName]"
    }
}
close $listing

# Take the wires off every net whose pins were touched, and route them again
set touched [dict create]
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# Take in every net left without wires too, since a repair that took its change back may have cut them
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}
global_route -end_incremental -congestion_report_file [file join $reports round${round}_congestion.rpt]
if {[dict size $touched] > 0} {
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round routes [dict size $touched] nets again"
    detailed_route -output_drc [file join $reports round${round}_route_drc.rpt] \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -or_seed 1
} else {
    puts "eco: round $round changed no net, so the routes stand as they are"
}
detailed_route -check_only -output_drc [file join $reports round${round}_route_check.rpt]
check_antennas

# Fill the rows again and join the supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

write_verilog -remove_cells $fill_masters [file join $eco_dir ${design}_round${round}.v]
save_stage round$round

# Time the round's extraction
extract_layout
write_spef [file join $eco_dir round$round.spef]
write_corner_spefs [file join $eco_dir round$round.spef]
report_round extracted [file join $eco_dir round$round.spef]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 -fields {slew cap fanout} \
    > [file join $reports round${round}_setup.txt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 -fields {slew cap fanout} \
    > [file join $reports round${round}_hold.txt]
