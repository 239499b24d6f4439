# Pin placement

source [file join [file dirname [info script]] config.tcl]
load_stage macros
set block [ord::get_db_block]

# Measure the die and the core
set die [$block getDieArea]
set die_llx [ord::dbu_to_microns [$die xMin]]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set middle [expr {0.5 * ([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]])}]

# Find the macro columns and the FIFO channel
set bank_right 0.0
set east_left $core_urx
set fifo_boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $bank_master && [regexp {^gen_bank} [plain_name $inst]]} {
        set bank_right [expr {max($bank_right, [ord::dbu_to_microns [$box xMax]])}]
    }
    if {$master eq $fifo_master} {
        set east_left [expr {min($east_left, [ord::dbu_to_microns [$box xMin]])}]
        lappend fifo_boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}
if {[llength $fifo_boxes] != 2 || $bank_right == 0.0} {
    error "pins: the bank and FIFO macros are not placed"
}
set fifo_boxes [lsort -real -index 0 $fifo_boxes]
set fifo_channel [expr {0.5 * ([lindex $fifo_boxes 0 1] + [lindex $fifo_boxes 1 0])}]

# Put a pin on an edge, on the nearest track
# Pins on the west and east edges are Metal3, those on the north edge Metal2.
set placed [dict create]
proc put_pin {name edge position} {
    if {$edge eq "north"} {
        set x [expr {round($position / $::track_pitch_x) * $::track_pitch_x}]
        place_pin -pin_name $name -layer Metal2 -location [list $x $::die_ury] -pin_size {0.2 0.8} -force_to_die_boundary
    } else {
        set y [expr {round($position / $::track_pitch_y) * $::track_pitch_y}]
        set x [expr {$edge eq "west" ? $::die_llx : $::die_urx}]
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    }
    dict set ::placed $name $edge
}

# Spread a list of pins from a start along an edge
proc put_row {names edge start step} {
    set position $start
    foreach name $names {
        put_pin $name $edge $position
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place the lanes on the west edge, lane 0 north of the core clock and lane 1 south
put_pin core_clk west $middle
put_row [concat det0_ready det0_valid [bus det0_data 96]] west [expr {$middle + $lane_pin_pitch}] $lane_pin_pitch
put_row [concat det1_ready det1_valid [bus det1_data 96]] west [expr {$middle - $lane_pin_pitch}] [expr {-$lane_pin_pitch}]

# Place the report stream on the east edge, centred on the FIFO channel
set report [concat rpt_tvalid rpt_tready rpt_tlast [bus rpt_tdata 64]]
set half [expr {[llength $report] / 2}]
put_pin rpt_clk east $fifo_channel
put_row [lrange $report 0 [expr {$half - 1}]] east [expr {$fifo_channel + $report_pin_pitch}] $report_pin_pitch
put_row [lrange $report $half end] east [expr {$fifo_channel - $report_pin_pitch}] [expr {-$report_pin_pitch}]

# Place the resets near the north corners
put_pin core_rst_n north [expr {$core_llx + $corner_inset}]
put_pin rpt_rst_n north [expr {$core_urx - $corner_inset}]

# Place scan enable above the east spine, which reaches both halves
put_pin scan_en north [expr {0.5 * ($bank_right + $east_left)}]

# Place chains 0 to 3 above the west spine and 4 to 8 above the east column
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < $core_chains + $report_chains} {incr chain} {
    if {$chain < $core_chains / 2} {
        lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
put_row $west_scan north [expr {$core_llx + $corner_inset + $north_pin_pitch}] $north_pin_pitch
put_row [lreverse $east_scan] north [expr {$core_urx - $corner_inset - $north_pin_pitch}] [expr {-$north_pin_pitch}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
        error "pins: port [$bterm getName] has no place on the edges"
    }
}
puts "pins: [dict size $placed] pins placed, core_clk and the lanes at [format %.1f $middle] um on the west edge, report stream at [format %.1f $fifo_channel] um on the east edge"

save_stage pins
