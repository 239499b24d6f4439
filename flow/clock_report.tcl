# Clock tree report

source [file join [file dirname [info script]] config.tcl]
set stage [setting CLOCK_STAGE cts]
set spef [setting CLOCK_SPEF ""]
set report [file normalize [setting CLOCK_REPORT [file join $layout_dir reports clocks.txt]]]
file mkdir [file dirname $report]
load_stage_corners $stage
set block [ord::get_db_block]

# Time the func mode on the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_corner_spefs $spef
    puts "clock_report: $stage with the corner copies of $spef"
} else {
    estimate_parasitics -placement
    puts "clock_report: $stage with parasitics estimated from the placement"
}

# Refuse a clock whose sinks hang on its port net
# Without a tree every arrival would read zero, which is no skew at all.
set failures {}
set buffer_counts [dict create]
foreach clock {core_clk rpt_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
                continue
            }
            incr direct
        }
    }
    if {$direct > 0} {
        lappend failures "$clock: $direct register or gate clock pins hang on the port net, so no tree is built"
    }
}

# Count the tree's cells of each clock
proc tree_cells {net seen} {
    upvar $seen visited
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[info exists visited([$inst getName])]} {
            continue
        }
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || $name eq $::clock_gate_master} {
            set visited([$inst getName]) 1
            if {$name ne $::clock_gate_master} {
                incr count
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    incr count [tree_cells [$out getNet] visited]
                }
            }
        }
    }
    return $count
}
foreach clock {core_clk rpt_clk} {
    array unset visited
    set count [tree_cells [[$block findBTerm $clock] getNet] visited]
    dict set buffer_counts $clock $count
    if {$count == 0} {
        lappend failures "$clock: no buffer or inverter in its network"
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "clock_report: FAIL $failure"
    }
    error "clock_report: $stage has no usable clock tree"
}

# Read the arrival of the rising edge at a clock pin, midway between early and late
proc arrival_at {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock_report: no arrival of $clock at [get_full_name $pin] in scene $scene: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# Tell whether a clock reaches a pin, since a macro's other port may be on the other clock
proc reaches {pin clock} {
    with_output_to_variable text {report_arrival -scene [lindex [sta::scenes] 0] $pin}
    return [expr {[string first "($clock ^) r " $text] >= 0}]
}

# Mark the instances that a clock gate reaches through the tree below it
proc mark_gated {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    mark_gated [$out getNet]
                }
            }
        } else {
            set ::gated([string map {\\ {}} [$inst getName]]) 1
        }
    }
}
array set gated {}
set gate_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        mark_gated [[$inst findITerm GCLK] getNet]
        lappend gate_pins [get_pins [plain_name $inst]/GATE]
    }
}

# Sort the clock pins into registers, read-data registers, registers behind a gate or not, and macros
proc sink_groups {clock} {
    set groups [dict create registers {} read_data {} gated {} free {} macros {}]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $::macro_masters} {
            if {[reaches $pin $clock]} {
                dict lappend groups macros $pin
            }
            continue
        }
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        dict lappend groups registers $pin
        set name [get_full_name $cell]
        dict lappend groups [expr {[info exists ::gated($name)] ? "gated" : "free"}] $pin
        if {[regexp {^gen_bank\[[0-9]+\]\.u_bank\.read_data\[} $name] || [string match {u_pool.read_data\[*} $name]} {
            dict lappend groups read_data $pin
        }
    }
    return $groups
}

proc statistics {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $low $high $mean [expr {$high - $low}]]
}

# Measure every group at every corner
set corners [dict create]
foreach scene [sta::scenes] {
    dict set corners [$scene name] $scene
}
set lines {}
lappend lines "Clock arrivals at $stage, func mode, ns, midway between early and late"
lappend lines [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner group pins min max mean spread]
set corner_names {slow fast}
set scene_list [sta::scenes]
foreach clock {core_clk rpt_clk} {
    set groups [sink_groups $clock]
    if {[llength [dict get $groups registers]] == 0} {
        error "clock_report: $clock has no register clock pins"
    }
    foreach corner $corner_names scene $scene_list {
        set means [dict create]
        foreach group {registers read_data gated free macros} {
            set pins [dict get $groups $group]
            if {![llength $pins]} {
                continue
            }
            set values [lmap pin $pins {arrival_at $pin $scene $clock}]
            lassign [statistics $values] count low high mean spread
            if {$high <= 0.0} {
                error "clock_report: $clock at $corner reads no latency at its $group, so the tree is not timed"
            }
            dict set means $group $mean
            lappend lines [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $group $count $low $high $mean $spread]
        }
        if {[dict exists $means gated] && [dict exists $means free]} {
            lappend lines [format "%-9s %-6s registers behind gates trail the free ones by %.3f ns" $clock $corner \
                [expr {[dict get $means gated] - [dict get $means free]}]]
        }
        if {[dict exists $means macros] && [dict exists $means read_data]} {
            lappend lines [format "%-9s %-6s macros lead the read-data registers by %.3f ns" $clock $corner \
                [expr {[dict get $means read_data] - [dict get $means macros]}]]
        }
    }
    puts "clock_report: measured $clock"
}
foreach clock {core_clk rpt_clk} {
    lappend lines "$clock: [dict get $buffer_counts $clock] buffers and inverters in the tree"
}

# Add the worst setup and hold slack at the gates' enables
if {[llength $gate_pins]} {
    foreach scene $scene_list corner $corner_names {
        set setup [lindex [find_timing_paths -to $gate_pins -path_delay max -scene $scene] 0]
        set hold [lindex [find_timing_paths -to $gate_pins -path_delay min -scene $scene] 0]
        if {$setup eq "" || $hold eq ""} {
            error "clock_report: no timed path reaches the clock gate enables at $corner"
        }
        lappend lines [format "gate enables at %s: %d gates, worst setup slack %.3f ns at %s, worst hold slack %.3f ns" \
            $corner [llength $gate_pins] [expr {1e9 * [$setup slack]}] [get_full_name [$setup endpoint]] [expr {1e9 * [$hold slack]}]]
    }
}

# Add the timer's own skew figures
foreach scene $scene_list corner $corner_names {
    with_output_to_variable text {report_clock_skew -scenes $scene -digits 3}
    lappend lines "report_clock_skew, setup, $corner:" {*}[lmap line [split [string trim $text] \n] {string cat "  " $line}]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "clock_report: wrote $report"
