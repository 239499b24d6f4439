# Routing track occupancy

# Read the track grid and clearance of each layer
# A layer's tracks are its grid across its direction, x for a vertical layer and y for a horizontal one.
proc read_track_layers {layers} {
    global track_direction track_clearance track_positions
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "tracks: no layer $name in the technology"
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "tracks: no track grid on $name"
        }
        set track_direction($name) [$layer getDirection]
        set track_clearance($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        if {$track_direction($name) eq "VERTICAL"} {
            set track_positions($name) [$grid getGridX]
        } else {
            set track_positions($name) [$grid getGridY]
        }
    }
}

# Keep a shape for every area that it reaches
proc keep_track_shape {kind owner layer x_low y_low x_high y_high} {
    global track_areas track_shapes track_direction
    if {![info exists track_direction($layer)]} {
        return
    }
    dict for {area box} $track_areas {
        lassign $box area_x_low area_y_low area_x_high area_y_high
        if {$y_high < $area_y_low || $y_low > $area_y_high || $x_high < $area_x_low || $x_low > $area_x_high} {
            continue
        }
        lappend track_shapes($area,$kind) [list $owner $layer $x_low $y_low $x_high $y_high]
    }
}

# Test a bounding box against every area
proc near_areas {box} {
    dict for {area limits} $::track_areas {
        lassign $limits x_low y_low x_high y_high
        if {[$box yMax] >= $y_low && [$box yMin] <= $y_high && [$box xMax] >= $x_low && [$box xMin] <= $x_high} {
            return 1
        }
    }
    return 0
}

# Collect the shapes on the track layers near each area, by owner
# Areas are a dict of boxes in database units. Signal wires and vias, supply shapes, and the pins and
# obstructions of cells and macros are kept apart.
proc collect_track_shapes {areas} {
    global track_areas track_shapes
    set track_areas $areas
    array unset track_shapes
    dict for {area box} $areas {
        foreach kind {signal supply obstruction} {
            set track_shapes($area,$kind) {}
        }
    }
    set block [ord::get_db_block]

    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        foreach via_box [$box getViaBoxes] {
                            keep_track_shape supply [$net getName] [[$via_box getTechLayer] getName] \
                                [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
                        }
                    } else {
                        keep_track_shape supply [$net getName] [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || ![near_areas [$wire getBBox]]} {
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
                        keep_track_shape signal [$net getName] [$layer getName] [expr {$x + [$box xMin]}] \
                            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                    }
                }
            } else {
                keep_track_shape signal [$net getName] [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }

    # Add the pins and obstructions of the cells and macros
    foreach inst [$block getInsts] {
        if {![near_areas [$inst getBBox]]} {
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
            keep_track_shape obstruction [$inst getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
}

# Sort the tracks of a layer that run through a window by what takes them
# A track is taken where a shape, grown by the layer's spacing and half its width, covers it anywhere in
# the window. Signal wires are counted first, then supply shapes, then obstructions.
proc count_tracks {area name window} {
    global track_direction track_clearance track_positions track_shapes
    lassign $window x_low y_low x_high y_high
    if {$track_direction($name) eq "VERTICAL"} {
        lassign [list $x_low $x_high $y_low $y_high] across_low across_high along_low along_high
    } else {
        lassign [list $y_low $y_high $x_low $x_high] across_low across_high along_low along_high
    }
    set positions [lmap position $track_positions($name) {
        expr {$position > $across_low && $position < $across_high ? $position : [continue]}
    }]
    set owners [dict create]
    foreach kind {signal supply obstruction} {
        foreach item $track_shapes($area,$kind) {
            lassign $item owner layer shape_x_low shape_y_low shape_x_high shape_y_high
            if {$layer ne $name} {
                continue
            }
            if {$track_direction($name) eq "VERTICAL"} {
                lassign [list $shape_x_low $shape_x_high $shape_y_low $shape_y_high] low high start end
            } else {
                lassign [list $shape_y_low $shape_y_high $shape_x_low $shape_x_high] low high start end
            }
            if {$start >= $along_high || $end <= $along_low} {
                continue
            }
            set low [expr {$low - $track_clearance($name)}]
            set high [expr {$high + $track_clearance($name)}]
            if {$high <= $across_low || $low >= $across_high} {
                continue
            }
            foreach position $positions {
                if {$position > $low && $position < $high && ![dict exists $owners $position]} {
                    dict set owners $position $kind
                }
            }
        }
    }
    set counts [dict create tracks [llength $positions] signal 0 supply 0 obstruction 0]
    dict for {position kind} $owners {
        dict incr counts $kind
    }
    dict set counts free [expr {[llength $positions] - [dict size $owners]}]
    return $counts
}
