# Power recovery

source [file join [file dirname [info script]] classes.tcl]

# Sum the worst setup slack and the endpoint count of each class at the slow corner
proc class_slacks {} {
    set classes [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 100.0] {
        set class [class_of [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
        set slack [expr {1e9 * [$path_end slack]}]
        if {[dict exists $classes $class]} {
            lassign [dict get $classes $class] count worst
            dict set classes $class [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set classes $class [list 1 $slack]
        }
    }
    return $classes
}

# Keep the cells of the merge loops, the gate enables and the port paths
# Both merge loops close in one cycle, and each gate's enable has to arrive before the gate's earlier
# clock, so these keep the sizes that the repair gave them. So do the lane and report paths, whose
# budgets follow the clock tree. A loop is the logic into its registers: each bank's merge and result
# registers, and the pool's registers that load on its own match (the registers that synthesis keeps
# ungated for that reason, with the current item's and the table's state beside them). Other paths
# inside a bank or the pool keep only the cells that they share with a loop.
set loop_registers {gen_bank*.u_bank.merge_* gen_bank*.u_bank.result_* u_pool.cur_* u_pool.hop_index*
    u_pool.seen_same_key* u_pool.last_* u_pool.source_* u_pool.table_* u_pool.update_bucket_q*
    u_pool.update_index_q*}
set loop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*df*" $loop_registers] -filter "name == D"]
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name == $clock_gate_master" *] -filter "name == GATE"]
set input_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk rpt_clk scan_en}} {
        lappend input_ports $port
    }
}
set kept [dict create]
foreach cell [concat [get_fanin -to $loop_pins -only_cells] [get_fanin -to $enable_pins -only_cells] \
        [get_fanin -to [all_outputs] -only_cells] [get_fanout -from $input_ports -only_cells]] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_* $master] && ![string match sg13g2_*df* $master] && $master ne $clock_gate_master} {
        dict set kept [get_full_name $cell] $cell
    }
}
puts [format "power_recovery: %d merge-loop register inputs, %d gate enables, %d cells kept at their size" \
    [llength $loop_pins] [llength $enable_pins] [dict size $kept]]

# Record the sizes, power and class slack before
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set classes_before [class_slacks]
set power_before [sta::design_power [sta::cmd_scene]]

# Downsize cells above the slack that the 8.33 ns pipeline leaves at 8.70 ns
# Pins are not swapped: the recovery only downsizes, as the specification asks.
set_dont_touch [dict values $kept]
repair_timing -recover_power 100 -setup_margin $power_recovery_slack -skip_pin_swap
unset_dont_touch [dict values $kept]
detailed_placement

# Report the cells changed, the power and the slack by class
set resized 0
set removed 0
foreach {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set power_after [sta::design_power [sta::cmd_scene]]
puts [format "power_recovery: %d cells resized, %d removed, at a setup margin of %.2f ns" \
    $resized $removed $power_recovery_slack]
puts [format "power_recovery: power with default activities %.2f mW before, %.2f mW after" \
    [expr {1e3 * [lindex $power_before 3]}] [expr {1e3 * [lindex $power_after 3]}]]
set classes_after [class_slacks]
puts [format "power_recovery: %-34s %9s %9s %9s" class endpoints before_ns after_ns]
foreach class [lsort [dict keys $classes_after]] {
    lassign [dict get $classes_after $class] count after
    set before -
    if {[dict exists $classes_before $class]} {
        set before [format %.3f [lindex [dict get $classes_before $class] 1]]
    }
    puts [format "power_recovery: %-34s %9d %9s %9.3f" $class $count $before $after]
}
