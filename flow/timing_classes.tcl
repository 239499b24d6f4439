# Setup paths by class

source [file join [file dirname [info script]] config.tcl]
set stage [setting CLASS_STAGE place_detail]
set spef [setting CLASS_SPEF ""]
set slack_limit [setting CLASS_SLACK 3.0]
set report [file normalize [setting CLASS_REPORT [file join $layout_dir reports ${stage}_classes.txt]]]
file mkdir [file dirname $report]
load_stage_corners $stage

# Time the func mode, on the tree and extraction where the stage has them
set ::SIGNOFF_MODE func
if {$spef ne ""} {
    set ::clock_tree_built 1
    read_timing
    set_propagated_clock [all_clocks]
    read_corner_spefs $spef
    set source "$stage, propagated clocks, corner copies of [file tail $spef]"
} else {
    read_timing
    estimate_parasitics -placement
    set source "$stage, ideal clocks, parasitics estimated from the placement"
}

source [file join [file dirname [info script]] classes.tcl]

# Collect the endpoints up to the slack limit, at the slow corner
set classes [dict create]
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]
foreach path_end $path_ends {
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    set class [class_of $start $end]
    set slack [expr {1e9 * [$path_end slack]}]
    if {![dict exists $classes $class]} {
        set stages 0
        foreach point [$path_end points] {
            if {[get_property [$point pin] direction] eq "output"} {
                incr stages
            }
        }
        dict set classes $class [list 0 $slack $stages $start $end]
    }
    dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
}
if {![llength $path_ends]} {
    error "timing_classes: no setup endpoint below $slack_limit ns of slack in $stage"
}

# Write the classes, worst first
set channel [open $report w]
puts $channel "# setup at the slow corner, func mode, core_clk [get_property [get_clocks core_clk] period] ns, $source"
puts $channel [format "%-34s %9s %9s %7s  %s" class endpoints worst_ns stages "worst path"]
foreach {class figures} [lsort -stride 2 -index {1 1} -real [dict get $classes]] {
    lassign $figures count worst stages start end
    puts $channel [format "%-34s %9d %9.3f %7d  %s -> %s" $class $count $worst $stages $start $end]
}
close $channel
puts "timing_classes: [llength $path_ends] endpoints below $slack_limit ns of slack in [dict size $classes] classes, in $report"
