# Free tracks across the east spine

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] tracks.tcl]
set stage [setting TRACK_STAGE final]
set cut_lines [setting CUT_LINES {1350 1450 1550}]
set track_layers {Metal2 Metal3 Metal4 Metal5}
set report [file normalize [setting TRACK_REPORT [file join $layout_dir reports free_tracks.txt]]]
file mkdir [file dirname $report]
load_stage $stage
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the spine and the margin between the bank and pool macros
# The spine runs from bank 1's east edge to the pool's west edge, and the margin from the pool's east edge to the die edge.
set bank_east {}
set pool_west {}
set pool_east {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match {gen_bank\[1\].*} [plain_name $inst]]} {
        lappend bank_east [$box xMax]
    } elseif {[string match u_pool_mem_* [plain_name $inst]]} {
        lappend pool_west [$box xMin]
        lappend pool_east [$box xMax]
    }
}
if {![llength $bank_east] || ![llength $pool_west]} {
    error "free_tracks: no bank 1 or pool macro in $stage"
}
set segments [list \
    spine [tcl::mathfunc::max {*}$bank_east] [tcl::mathfunc::min {*}$pool_west] \
    margin [tcl::mathfunc::max {*}$pool_east] [$die xMax]]
foreach {name low high} $segments {
    if {$high <= $low} {
        error "free_tracks: the $name is empty, from x = [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um"
    }
    puts [format "free_tracks: %s from x = %.2f to %.2f um" $name [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# Take one row around each line, so that every line meets the supply vias of exactly one rail
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_window [expr {$row_height / 2}]
set lines {}
foreach line $cut_lines {
    set y [ord::microns_to_dbu $line]
    if {$y - $half_window < [$die yMin] || $y + $half_window > [$die yMax]} {
        error "free_tracks: the cut line y = $line um lies outside the die (0 to [ord::dbu_to_microns [$die yMax]] um)"
    }
    lappend lines $y
}
set region_low [expr {[tcl::mathfunc::min {*}$lines] - $half_window}]
set region_high [expr {[tcl::mathfunc::max {*}$lines] + $half_window}]
set region_west [lindex $segments 1]

# Collect the shapes near the lines by owner
read_track_layers $track_layers
collect_track_shapes [dict create lines [list $region_west $region_low [$die xMax] $region_high]]
foreach kind {signal supply obstruction} {
    puts "free_tracks: [llength $track_shapes(lines,$kind)] $kind shapes on $track_layers near the lines"
}
if {![llength $track_shapes(lines,signal)]} {
    error "free_tracks: read no signal wire near the lines in $stage"
}

# Sort every track that crosses a line, within one row of it
# Metal3 and Metal5 run along the lines, so only the nets of their wires that cross are counted.
set rows {}
set signal_total 0
foreach y $lines {
    set y_low [expr {$y - $half_window}]
    set y_high [expr {$y + $half_window}]
    foreach {segment low high} $segments {
        foreach name $track_layers {
            set crossing [dict create]
            foreach item $track_shapes(lines,signal) {
                lassign $item owner layer x_low shape_low x_high shape_high
                if {$layer eq $name && $shape_low < $y && $shape_high > $y && $x_high > $low && $x_low < $high} {
                    dict set crossing $owner 1
                }
            }
            if {$track_direction($name) eq "VERTICAL"} {
                set counts [count_tracks lines $name [list $low $y_low $high $y_high]]
                if {[dict get $counts tracks] == 0} {
                    error "free_tracks: no $name track crosses the $segment at y = [ord::dbu_to_microns $y] um"
                }
            } else {
                set counts [dict create tracks 0 signal 0 supply 0 obstruction 0 free 0]
            }
            incr signal_total [dict get $counts signal]
            lappend rows [list [ord::dbu_to_microns $y] $segment $name [string tolower $track_direction($name)] \
                [dict size $crossing] {*}[dict values $counts]]
        }
    }
}
if {$signal_total == 0} {
    error "free_tracks: no track near the lines carries a signal wire, so no wire was read"
}

# Print the table
set table {}
lappend table "Tracks across the east spine and margin in $stage, within one row ([ord::dbu_to_microns $row_height] um) of each line"
lappend table [format "%-8s %-7s %-7s %-10s %6s %7s %7s %7s %12s %6s" y_um segment layer direction nets tracks signal supply obstruction free]
foreach row $rows {
    lassign $row y segment name orientation nets count signal supply obstruction free
    if {$orientation eq "horizontal"} {
        lappend table [format "%-8.1f %-7s %-7s %-10s %6d %7s %7s %7s %12s %6s" $y $segment $name $orientation $nets - - - - -]
    } else {
        lappend table [format "%-8.1f %-7s %-7s %-10s %6d %7d %7d %7d %12d %6d" $y $segment $name $orientation $nets \
            $count $signal $supply $obstruction $free]
    }
}
lappend table "nets: signal nets whose wires on the layer cross the line; horizontal layers have no track across it"
set channel [open $report w]
puts $channel [join $table \n]
close $channel
puts [join $table \n]
puts "free_tracks: wrote $report"
