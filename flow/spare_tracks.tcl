# Free tracks around the spare groups

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] tracks.tcl]
set stage [setting TRACK_STAGE final]
set margin [setting SPARE_MARGIN 20]
set track_layers {Metal2 Metal3 Metal4 Metal5}
set report [file normalize [setting SPARE_TRACK_REPORT [file join $layout_dir reports spare_tracks.txt]]]
file mkdir [file dirname $report]
load_stage $stage
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find each group's outline from its cells
set outlines [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
        continue
    }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $outlines $group]} {
        lassign [dict get $outlines $group] x_low y_low x_high y_high
        set outline [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
            [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    }
    dict set outlines $group $outline
}
if {![dict size $outlines]} {
    error "spare_tracks: no spare cell in $stage"
}

# Grow each outline by the margin, within the core
set grow [ord::microns_to_dbu $margin]
set windows [dict create]
dict for {group outline} $outlines {
    lassign $outline x_low y_low x_high y_high
    dict set windows $group [list [expr {max($x_low - $grow, [$core xMin])}] [expr {max($y_low - $grow, [$core yMin])}] \
        [expr {min($x_high + $grow, [$core xMax])}] [expr {min($y_high + $grow, [$core yMax])}]]
}
puts "spare_tracks: [dict size $windows] groups, windows $margin um beyond their cells"

# Collect the shapes in the windows by owner
read_track_layers $track_layers
collect_track_shapes $windows
set signal_shapes 0
dict for {group window} $windows {
    incr signal_shapes [llength $track_shapes($group,signal)]
}
if {!$signal_shapes} {
    error "spare_tracks: read no signal wire near the spare groups in $stage"
}

# Sort the tracks through each window
set table {}
lappend table "Tracks through a window $margin um beyond each spare group in $stage, free where no shape takes them anywhere in it"
lappend table [format "%-9s %-31s %-7s %-10s %7s %7s %7s %12s %6s" \
    group window_um layer direction tracks signal supply obstruction free]
set signal_total 0
dict for {group window} $windows {
    set corners [join [lmap value $window {format %.1f [ord::dbu_to_microns $value]}] " "]
    foreach name $track_layers {
        set counts [count_tracks $group $name $window]
        if {[dict get $counts tracks] == 0} {
            error "spare_tracks: no $name track runs through the window of $group"
        }
        incr signal_total [dict get $counts signal]
        lappend table [format "%-9s %-31s %-7s %-10s %7d %7d %7d %12d %6d" $group $corners $name \
            [string tolower $track_direction($name)] {*}[dict values $counts]]
    }
}
if {$signal_total == 0} {
    error "spare_tracks: no track near the spare groups carries a signal wire, so no wire was read"
}
lappend table "window: west, south, east and north edges; tracks run north to south on vertical layers and east to west on horizontal ones"

# Print the table
set channel [open $report w]
puts $channel [join $table \n]
close $channel
puts [join $table \n]
puts "spare_tracks: wrote $report"
