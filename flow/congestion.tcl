# Global-route congestion of the routed layout

source [file join [file dirname [info script]] config.tcl]
set stage [setting CONGESTION_STAGE final]
set reports [file join $layout_dir reports]
set grid_file [file join $reports congestion_grid.txt]
file mkdir $reports
load_stage $stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Drop the detailed wires in this session, so that every net is routed globally again
# The database is never written, so the routed layout stays as it is.
set dropped 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
if {$dropped == 0} {
    error "congestion: $stage holds no routed net"
}
puts "congestion: dropped the detailed wires of $dropped nets in this session"

# Route globally with the flow's layers and held-back capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file [file join $reports congestion_final.rpt] -verbose

# Write the capacity and usage of every gcell and layer, with the held-back tracks counted as used
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "congestion: the global route left no gcell grid"
}
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
set channel [open $grid_file w]
puts $channel "# global route of $stage, gcells in um, capacity and usage in tracks by layer, held-back tracks as used"
puts $channel "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
puts $channel "layers [join [lmap layer $layers {string cat [$layer getName] : [string tolower [$layer getDirection]]}]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel [format "macro %s %.2f %.2f %.2f %.2f" [plain_name $inst] [ord::dbu_to_microns [$box xMin]] \
            [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set capacity_total 0
set overflow [dict create]
for {set column 0} {$column < [llength $grid_x] - 1} {incr column} {
    for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
        set values {}
        foreach layer $layers {
            set capacity [expr {int([$grid getCapacity $layer $column $row])}]
            set usage [expr {int([$grid getUsage $layer $column $row])}]
            lappend values $capacity $usage
            incr capacity_total $capacity
            if {$usage > $capacity} {
                dict incr overflow [$layer getName] [expr {$usage - $capacity}]
            }
        }
        puts $channel [format "gcell %.2f %.2f %.2f %.2f %s" \
            [ord::dbu_to_microns [lindex $grid_x $column]] [ord::dbu_to_microns [lindex $grid_y $row]] \
            [ord::dbu_to_microns [lindex $grid_x $column+1]] [ord::dbu_to_microns [lindex $grid_y $row+1]] $values]
    }
}
close $channel
if {$capacity_total == 0} {
    error "congestion: the gcell grid holds no capacity"
}
foreach layer $layers {
    set name [$layer getName]
    puts "congestion: $name [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}] tracks over the held-back capacity"
}
puts "congestion: wrote $grid_file"
