# SRAM read ceiling

source [file join [file dirname [info script]] config.tcl]
set period [setting CEILING_PERIOD 8.70]
set out_dir [file normalize [setting CEILING_DIR [file join $layout_dir reports]]]
set records [file join $out_dir read_paths.txt]
file mkdir $out_dir
file delete $records

# Refuse a missing database or extraction
set database [file join $layout_dir final.odb]
set spef [file join $layout_dir final.spef]
foreach path [list $database [corner_spef $spef slow] [corner_spef $spef fast]] {
    if {![file isfile $path] || [file size $path] == 0} {
        error "sram_ceiling: $path is missing or empty"
    }
}

# Time the func mode at the given period on the extraction, as an ECO round does
# The parasitics are read before the constraints, whose port budgets take the clock arrivals, and
# again after them, since the constraints set the port loads.
set ::CORE_PERIOD $period
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
load_stage_corners final
read_corner_spefs $spef
read_timing
set_propagated_clock [all_clocks]
read_corner_spefs $spef
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - $period) > 1e-6} {
    error "sram_ceiling: core_clk is at $core_period ns, not at $period ns"
}
foreach scene [sta::scenes] {
    if {[$scene name] eq "slow"} {
        set slow $scene
    }
}
puts "sram_ceiling: $database with [corner_spef $spef slow], func mode, core_clk at $core_period ns"

# Find the macros
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set expected [expr {2 * $bank_count + 5}]
if {[llength $macros] != $expected} {
    error "sram_ceiling: found [llength $macros] macros, expected $expected at $bank_count banks"
}

# Read the late rise arrival and the rise slew of a clock at a macro pin, at the slow corner
proc clock_at {pin} {
    with_output_to_variable text {report_arrival -scene $::slow -digits 6 $pin}
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "sram_ceiling: no rising clock arrival in '$text' at [get_full_name $pin]"
    }
    with_output_to_variable text {report_slews -scenes $::slow -digits 6 $pin}
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v} $text -> least greatest]} {
        error "sram_ceiling: no rise slew in '$text' at [get_full_name $pin]"
    }
    return [list $clock $early $late $greatest]
}

# Write every read path of every macro, worst path to each endpoint, at the slow corner
set partial $records.partial
set channel [open $partial w]
puts $channel "database $database"
puts $channel "extraction [corner_spef $spef slow] [corner_spef $spef fast]"
puts $channel "period core_clk $core_period"
puts $channel "period rpt_clk [get_property [get_clocks rpt_clk] period]"
# Take the setup uncertainties that the constraints set at global scope, to check each path's share
set uncertainty [dict create core_clk $core_setup_uncertainty rpt_clk $rpt_setup_uncertainty]
set read_count 0
foreach cell $macros {
    set instance [get_full_name $cell]
    set master [get_property $cell ref_name]
    set path_ends [find_timing_paths -from $cell -path_delay max -scenes slow -group_path_count 100000 \
        -endpoint_path_count 1]
    if {![llength $path_ends]} {
        error "sram_ceiling: no read path from $instance"
    }
    foreach path_end $path_ends {
        set points [$path_end points]
        set output [[lindex $points 0] pin]
        set output_name [get_property $output lib_pin_name]
        if {[get_full_name [$output instance]] ne $instance || ![regexp {^([AB])_DOUT\[\d+\]$} $output_name -> port]} {
            error "sram_ceiling: a path from $instance starts at [get_full_name $output]"
        }
        lassign [clock_at [get_pins $instance/${port}_CLK]] clock macro_early macro_late clock_slew
        set capture_clock [get_name [$path_end target_clk]]
        if {$capture_clock ne $clock} {
            error "sram_ceiling: $instance launches on $clock and [get_full_name [$path_end endpoint]] captures on $capture_clock"
        }

        # Name the cells between the macro pin and the register, with their delays
        set cells {}
        set previous [[lindex $points 0] arrival]
        foreach point [lrange $points 1 end-1] {
            set pin [$point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend cells [format "%s:%.6f" [get_property [$pin instance] ref_name] [expr {1e9 * ([$point arrival] - $previous)}]]
            }
            set previous [$point arrival]
        }

        # Split the zero-slack period into its terms
        set output_arrival [expr {1e9 * [[lindex $points 0] arrival]}]
        set arrival [expr {1e9 * [$path_end data_arrival_time]}]
        set edge_time [expr {1e9 * [$path_end target_clk_time]}]
        set capture [expr {1e9 * [$path_end target_clk_delay]}]
        set crpr [expr {1e9 * [$path_end check_crpr]}]
        set setup [expr {1e9 * [$path_end margin]}]
        set required [expr {1e9 * [$path_end data_required_time]}]
        set slack [expr {1e9 * [$path_end slack]}]
        set path_uncertainty [expr {$edge_time + $capture + $crpr - $setup - $required}]
        if {abs($path_uncertainty - [dict get $uncertainty $clock]) > 0.0005} {
            error "sram_ceiling: [get_full_name [$path_end endpoint]] leaves $path_uncertainty ns for uncertainty, the constraints set [dict get $uncertainty $clock] ns"
        }
        set net [get_nets -of_objects $output]
        set load [expr {1e12 * [$net capacitance $slow max]}]
        puts $channel [format "read %s %s %s %s %s %s %.6f %.6f %.6f %.6f %.6f %.6f %.6f %.6f %.6f %.6f %.6f %s" \
            $instance $master $clock $output_name [get_full_name [$path_end endpoint]] [[lindex $points 0] edge] \
            $clock_slew $load $macro_early $macro_late [expr {$output_arrival - $macro_late}] \
            [expr {$arrival - $output_arrival}] $setup $path_uncertainty $capture $crpr $slack \
            [expr {[llength $cells] ? [join $cells ,] : "-"}]]
        incr read_count
    }
}
puts "sram_ceiling: $read_count read paths from [llength $macros] macros"

# Write the pulse-width checks of the macro clock pins at the slow corner
set clock_pins {}
foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
            lappend clock_pins [get_full_name $pin]
        }
    }
}
set row_limit 100000
with_output_to_variable text {
    report_check_types -min_pulse_width -max_count $row_limit -scenes slow -digits 4 -no_line_splits
}
set rows 0
set found {}
foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^\s*(Required|Pin)\s} $line]} {
        continue
    }
    if {![regexp {^(\S+) \((high|low)\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line \
              -> pin sense required actual pulse_slack]} {
        error "sram_ceiling: unparsed pulse-width line '$line'"
    }
    incr rows
    if {$pin in $clock_pins} {
        set pulse_clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
        puts $channel "pulse $pin $pulse_clock $sense $required $actual $pulse_slack"
        lappend found $pin
    }
}
if {$rows >= $row_limit} {
    error "sram_ceiling: the pulse-width report reached its limit of $row_limit rows"
}
foreach pin $clock_pins {
    if {$pin ni $found} {
        error "sram_ceiling: no pulse-width check at $pin"
    }
}
close $channel
file rename -force $partial $records
puts "sram_ceiling: [llength $found] pulse-width checks at [llength $clock_pins] macro clock pins, in $records"
