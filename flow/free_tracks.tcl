# Free tracks across the east spine

source [file join [file dirname [info script]] config.tcl]
set stage [setting TRACK_STAGE final]
set cut_lines [setting CUT_LINES {1350 1450 1550}]
set track_layers {Metal2 Metal3 Metal4 Metal5}
set report [file normalize [setting TRACK_REPORT [file join $layout_dir reports free_tracks.txt]]]
file mkdir [file dirname $report]
load_stage $stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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

# Read the track grid and clearance of each layer
foreach name $track_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "free_tracks: no layer $name in the technology"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "free_tracks: no track grid on $name"
    }
    set direction($name) [$layer getDirection]
    set clearance($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {$direction($name) eq "VERTICAL"} {
        set tracks($name) [$grid getGridX]
    } else {
        set tracks($name) {}
    }
}

# Collect the shapes near the lines by owner
proc keep_shape {kind owner layer x_low y_low x_high y_high} {
    global shapes track_layers region_low region_high region_west
    if {[lsearch -exact $track_layers $layer] < 0 || $y_high < $region_low || $y_low > $region_high || $x_high < $region_west} {
        return
    }
    lappend shapes($kind) [list $owner $layer $x_low $y_low $x_high $y_high]
}

array set shapes {signal {} supply {} obstruction {}}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    foreach via_box [$box getViaBoxes] {
                        keep_shape supply [$net getName] [[$via_box getTechLayer] getName] \
                            [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
                    }
                } else {
                    keep_shape supply [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set bounds [$wire getBBox]
    if {[$bounds yMax] < $region_low || [$bounds yMin] > $region_high || [$bounds xMax] < $region_west} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    keep_shape signal [$net getName] [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                }
            }
        } else {
            keep_shape signal [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}

# Add the pins and obstructions of the cells and macros
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] < $region_low || [$box yMin] > $region_high || [$box xMax] < $region_west} {
        continue
    }
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set transform [$inst getTransform]
    foreach master_box $boxes {
        set layer [$master_box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        set rect [odb::Rect]
        $rect init [$master_box xMin] [$master_box yMin] [$master_box xMax] [$master_box yMax]
        $transform apply $rect
        keep_shape obstruction [$inst getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}
foreach kind {signal supply obstruction} {
    puts "free_tracks: [llength $shapes($kind)] $kind shapes on $track_layers near the lines"
}
if {![llength $shapes(signal)]} {
    error "free_tracks: read no signal wire near the lines in $stage"
}

# Sort every track that crosses a line
# A track is taken where a shape, grown by the layer's spacing and half its width, covers it within the row.
# Signal wires are counted first, then supply shapes, then obstructions.
set rows {}
set signal_total 0
foreach y $lines {
    set y_low [expr {$y - $half_window}]
    set y_high [expr {$y + $half_window}]
    foreach {segment low high} $segments {
        foreach name $track_layers {
            set positions [lmap x $tracks($name) {expr {$x > $low && $x < $high ? $x : [continue]}}]
            set owners [dict create]
            set crossing [dict create]
            foreach kind {signal supply obstruction} {
                foreach item $shapes($kind) {
                    lassign $item owner layer x_low shape_low x_high shape_high
                    if {$layer ne $name || $shape_low >= $y_high || $shape_high <= $y_low} {
                        continue
                    }
                    if {$kind eq "signal" && $shape_low < $y && $shape_high > $y && $x_high > $low && $x_low < $high} {
                        dict set crossing $owner 1
                    }
                    set west [expr {$x_low - $clearance($name)}]
                    set east [expr {$x_high + $clearance($name)}]
                    if {$east <= $low || $west >= $high} {
                        continue
                    }
                    foreach x $positions {
                        if {$x > $west && $x < $east && ![dict exists $owners $x]} {
                            dict set owners $x $kind
                        }
                    }
                }
            }
            set counts [dict create tracks [llength $positions] signal 0 supply 0 obstruction 0]
            dict for {x kind} $owners {
                dict incr counts $kind
            }
            dict set counts free [expr {[llength $positions] - [dict size $owners]}]
            if {$direction($name) eq "VERTICAL" && [llength $positions] == 0} {
                error "free_tracks: no $name track crosses the $segment at y = [ord::dbu_to_microns $y] um"
            }
            incr signal_total [dict get $counts signal]
            lappend rows [list [ord::dbu_to_microns $y] $segment $name [string tolower $direction($name)] \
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
