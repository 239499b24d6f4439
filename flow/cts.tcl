# Clock trees and timing repair

source [file join [file dirname [info script]] config.tcl]
load_stage_corners place_detail
set block [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

# Time the func mode with ideal clocks for the tree builder
set ::SIGNOFF_MODE func
read_timing
estimate_parasitics -placement

# Put a buffer on every port that switches
# The lane and report pins are registered right at the ports, so without a buffer a register would drive
# the outside load, and an outside driver a register. Clock ports get theirs from the tree, and scan_en,
# which the constraints hold constant, keeps its own buffer tree.
buffer_ports
detailed_placement
estimate_parasitics -placement

# Collect the macros' clock pins
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend macro_clock_pins [get_pins [plain_name $inst]/$pin]
        }
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins"

# Clock the macros ahead of the registers
# The read data leaves a macro 6.9 ns after its clock, and its data inputs need 1.0 ns of hold, so the
# macro pins are fed early. The tree builds a pin latency as skew and then removes the latency.
set_clock_latency -$macro_clock_lead $macro_clock_pins

# Clock the level's early registers ahead of the rest by their lead
foreach {pattern lead} $early_registers {
    set early_pins [get_pins -of_objects [get_cells $pattern] -filter "is_clock==1"]
    puts "cts: [llength $early_pins] register clock pins of $pattern clocked $lead ns early"
    set_clock_latency -$lead $early_pins
}

# Build both trees within the kit's fanout limit
set tree_options {}
if {[llength $clock_tree_cells]} {
    lappend tree_options -buf_list $clock_tree_cells
}
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_skew_limit -latency_as_skew {*}$tree_options

# Give a clock net left on its port a buffer
foreach clock {core_clk rpt_clk} {
    set net [[$block findBTerm $clock] getNet]
    set loads [llength [$net getITerms]]
    if {$loads > $clock_cluster_size} {
        error "cts: $clock drives $loads pins from its port after the tree"
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            puts "cts: $clock reaches [plain_name [$iterm getInst]] with no tree, buffering its net"
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${clock}_root -net_name ${clock}_root
            break
        }
    }
}

# Source the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: after the tree, func mode"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew, load and fanout on the tree's nets and their neighbours
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $layout_setup_margin
detailed_placement

# Repair hold at both corners, with a wider margin at the macros
# The extra hold uncertainty on the macro clock pins stands for the margin that the SRAM data inputs need,
# and is gone once the constraints are read again.
proc repair_hold {} {
    set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin - $::hold_margin}] $::macro_clock_pins
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    read_timing
    set_propagated_clock [all_clocks]
}
repair_hold

# Repair hold in shift mode, where the scan paths are timed
set ::SIGNOFF_MODE shift
read_timing
set_propagated_clock [all_clocks]
repair_hold

# Check both modes
foreach mode {shift func} {
    set ::SIGNOFF_MODE $mode
    read_timing
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "cts: $mode mode"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > [file join $reports cts_setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > [file join $reports cts_hold_paths.txt]
puts "cts: wrote the worst setup and hold paths to $reports"

# Check that scan_en still fans out through a tree
# Repair may have rebuilt the tree with inverter pairs, so inverters count as tree cells too.
set level [list [[$block findBTerm scan_en] getNet]]
set scan_levels 0
set scan_cells 0
set scan_pins 0
set widest 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                incr scan_cells
                set output [$inst findITerm X]
                if {$output eq "NULL"} {
                    set output [$inst findITerm Y]
                }
                lappend next [$output getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr scan_pins
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    incr scan_levels
    set level $next
}
puts "cts: scan_en reaches $scan_pins test enables through $scan_cells buffers and inverters in $scan_levels levels, at most $widest loads a net"
if {$scan_cells == 0 || $widest > $scan_fanout} {
    error "cts: scan_en has lost its buffer tree"
}

global_connect
check_placement -verbose
save_stage cts
