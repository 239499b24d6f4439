# Spare cells

# Spare groups by bank count: name, band, centre as a share of the band's width and height, clock of the flops
# A band gets one group for about 2,100 cells that it held when placed without spares, and at least one,
# so that its spare logic comes to about 1% of its cells.
set spare_groups_3 {
    band0     band          0.17 0.25 core_clk
    band1     band          0.50 0.25 core_clk
    band2     band          0.83 0.25 core_clk
    band3     band          0.17 0.75 core_clk
    band4     band          0.50 0.75 core_clk
    band5     band          0.83 0.75 core_clk
    chan0     channel0      0.50 0.50 core_clk
    chan1a    channel1      0.30 0.50 core_clk
    chan1b    channel1      0.70 0.50 core_clk
    chan2     channel2      0.50 0.50 core_clk
    west      west_spine    0.50 0.30 core_clk
    eastpool  east_pool     0.50 0.50 core_clk
    eastfifo  east_fifo     0.50 0.50 core_clk
    pool0     pool_channel  0.30 0.50 core_clk
    pool1     pool_channel  0.70 0.50 core_clk
    north0    pool_north    0.17 0.40 core_clk
    north1    pool_north    0.50 0.36 core_clk
    north2    pool_north    0.74 0.10 core_clk
    fiforead  fifo_channel  0.75 0.50 rpt_clk
}
set spare_groups_4 {
    band0     band          0.17 0.50 core_clk
    band1     band          0.50 0.50 core_clk
    band2     band          0.83 0.50 core_clk
    chan0a    channel0      0.30 0.50 core_clk
    chan0b    channel0      0.70 0.50 core_clk
    chan1a    channel1      0.30 0.50 core_clk
    chan1b    channel1      0.70 0.50 core_clk
    chan2a    channel2      0.30 0.50 core_clk
    chan2b    channel2      0.70 0.50 core_clk
    chan3a    channel3      0.30 0.50 core_clk
    chan3b    channel3      0.70 0.50 core_clk
    west      west_spine    0.50 0.20 core_clk
    eastpool  east_pool     0.50 0.50 core_clk
    eastfifo  east_fifo     0.50 0.50 core_clk
    pool0     pool_channel  0.30 0.50 core_clk
    pool1     pool_channel  0.70 0.50 core_clk
    north0    pool_north    0.60 0.10 core_clk
    fiforead  fifo_channel  0.75 0.50 rpt_clk
}
if {![info exists spare_groups_$bank_count]} {
    error "spares: no spare groups are drawn for BANK_COUNT = $bank_count"
}
set spare_groups [set spare_groups_$bank_count]

# Cells of every group: kind, master, count
# The kit has no flop without reset. A spare flop keeps RESET_B on its tie-high where it stands in for one.
set spare_kinds {
    dfrbp   sg13g2_dfrbp_1   2
    dfrbpq  sg13g2_dfrbpq_1  2
    nand2   sg13g2_nand2_1   3
    nor2    sg13g2_nor2_1    3
    a21o    sg13g2_a21o_1    1
    a22oi   sg13g2_a22oi_1   1
    mux2    sg13g2_mux2_1    2
    inv1    sg13g2_inv_1     2
    inv2    sg13g2_inv_2     1
    inv4    sg13g2_inv_4     1
    buf1    sg13g2_buf_1     1
    buf2    sg13g2_buf_2     1
    buf4    sg13g2_buf_4     1
}
set spare_row_width 30.0
set spare_tie_fanout 8

# Measure the core and the rows
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set middle [expr {0.5 * ($core_lly + $core_ury)}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Find the macros by instance path
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_box([plain_name $inst]) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
    }]
}
proc macro {name} {
    if {![info exists ::macro_box($name)]} {
        error "spares: no macro $name in the floorplan"
    }
    return $::macro_box($name)
}

# Derive the bands from the macro places
# A band is the rows between macros, clear of their halos.
proc edge {name side} {
    return [lindex [macro $name] [lsearch -exact {west south east north} $side]]
}
set bank_west $core_urx
set bank_east $core_llx
set band_south $core_lly
set band_north $core_ury
for {set bank 0} {[info exists macro_box(gen_bank\[$bank\].u_mem_lo.u_macro)]} {incr bank} {
    set lower gen_bank\[$bank\].u_mem_lo.u_macro
    set upper gen_bank\[$bank\].u_mem_hi.u_macro
    set bank_west [expr {min($bank_west, [edge $lower west])}]
    set bank_east [expr {max($bank_east, [edge $lower east])}]
    if {[edge $upper north] < $middle} {
        set band_south [expr {max($band_south, [edge $upper north] + $macro_halo)}]
    } else {
        set band_north [expr {min($band_north, [edge $lower south] - $macro_halo)}]
    }
    set bands(channel$bank) [list [edge $lower west] [expr {[edge $lower north] + $macro_halo}] \
        [edge $lower east] [expr {[edge $upper south] - $macro_halo}]]
}
set bands(band) [list $bank_west $band_south $bank_east $band_north]
set bands(west_spine) [list $core_llx $band_south [expr {$bank_west - $macro_halo}] $band_north]
set bands(east_pool) [list [expr {$bank_east + $macro_halo}] [edge u_pool_mem_lo.u_macro south] \
    [expr {[edge u_pool_mem_lo.u_macro west] - $macro_halo}] [edge u_pool_mem_hi.u_macro north]]
set bands(east_fifo) [list [expr {$bank_east + $macro_halo}] [edge u_fifo_mem_lo.u_macro south] \
    [expr {[edge u_fifo_mem_lo.u_macro west] - $macro_halo}] [edge u_fifo_mem_hi.u_macro north]]
set bands(pool_channel) [list [edge u_pool_mem_lo.u_macro west] [expr {[edge u_pool_mem_lo.u_macro north] + $macro_halo}] \
    $core_urx [expr {[edge u_pool_mem_hi.u_macro south] - $macro_halo}]]
set bands(pool_north) [list [edge u_fifo_mem_lo.u_macro west] [expr {[edge u_pool_mem_hi.u_macro north] + $macro_halo}] \
    $core_urx $core_ury]
set bands(fifo_channel) [list [edge u_fifo_mem_lo.u_macro west] [expr {[edge u_fifo_mem_lo.u_macro north] + $macro_halo}] \
    $core_urx [expr {[edge u_fifo_mem_hi.u_macro south] - $macro_halo}]]

# Find the row that holds a cell of this width at this place
proc row_at {x y width} {
    set x_low [ord::microns_to_dbu $x]
    set x_high [ord::microns_to_dbu [expr {$x + $width}]]
    set y_low [ord::microns_to_dbu $y]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y_low && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
            return $row
        }
    }
    return NULL
}

# Refuse a place that a blockage or another group covers
set taken {}
proc check_clear {group box} {
    lassign $box x_low y_low x_high y_high
    foreach blockage [$::block getBlockages] {
        set area [$blockage getBBox]
        if {[ord::dbu_to_microns [$area xMin]] < $x_high && [ord::dbu_to_microns [$area xMax]] > $x_low &&
            [ord::dbu_to_microns [$area yMin]] < $y_high && [ord::dbu_to_microns [$area yMax]] > $y_low} {
            error "spares: group $group at ($x_low, $y_low) meets a placement blockage"
        }
    }
    foreach {other other_box} $::taken {
        lassign $other_box other_x_low other_y_low other_x_high other_y_high
        if {$other_x_low < $x_high && $other_x_high > $x_low && $other_y_low < $y_high && $other_y_high > $y_low} {
            error "spares: groups $other and $group overlap"
        }
    }
    lappend ::taken $group $box
}

# Make an instance for a spare
proc spare_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "spares: $name exists already"
    }
    return [odb::dbInst_create $::block $master $name]
}

# Tie a list of input pins to new tie cells, at most the fanout limit on each
proc tie_pins {group level pins} {
    set master [expr {$level eq "low" ? $::tie_low_master : $::tie_high_master}]
    set output [expr {$level eq "low" ? "L_LO" : "L_HI"}]
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set index [llength $ties]
        set tie [spare_inst spare_${group}_tie${level}_$index $master]
        set net [odb::dbNet_create $::block spare_${group}_${level}_$index]
        if {$net eq "NULL"} {
            error "spares: net spare_${group}_${level}_$index exists already"
        }
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }
    return $ties
}

# Lay a group out in rows around its centre and fix it
# Cells fill rows of about 30 um from the south-west corner, flops first and ties last.
proc lay_out {group cells centre_x centre_y} {
    set rows {}
    set row {}
    set width 0.0
    set widest 0.0
    foreach inst $cells {
        set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {[llength $row] && $width + $cell_width > $::spare_row_width} {
            lappend rows $row
            set widest [expr {max($widest, $width)}]
            set row {}
            set width 0.0
        }
        lappend row $inst
        set width [expr {$width + $cell_width}]
    }
    lappend rows $row
    set widest [expr {max($widest, $width)}]
    set x_low [expr {$::core_llx + round(($centre_x - 0.5 * $widest - $::core_llx) / $::site_width) * $::site_width}]
    set y_low [expr {$::core_lly + round(($centre_y - 0.5 * [llength $rows] * $::row_height - $::core_lly) / $::row_height) * $::row_height}]
    set box [list $x_low $y_low [expr {$x_low + $widest}] [expr {$y_low + [llength $rows] * $::row_height}]]
    check_clear $group $box
    set y $y_low
    foreach row $rows {
        set x $x_low
        foreach inst $row {
            set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
            set site_row [row_at $x $y $cell_width]
            if {$site_row eq "NULL"} {
                error [format "spares: group %s has no row for %s at (%.2f, %.2f)" $group [$inst getName] $x $y]
            }
            $inst setOrient [$site_row getOrient]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus FIRM
            set x [expr {$x + $cell_width}]
        }
        set y [expr {$y + $::row_height}]
    }
    return $box
}

# Name the kind of a spare for the table
proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern kind} {sg13g2_df* flop sg13g2_nand2* nand2 sg13g2_nor2* nor2 sg13g2_a2* and-or
                            sg13g2_mux2* mux2 sg13g2_inv* inv sg13g2_buf* buf sg13g2_tie* tie} {
        if {[string match $pattern $master]} {
            return $kind
        }
    }
    error "spares: no kind for $master"
}

# Make, tie, clock and place each group
set table [list [format "%-9s %-13s %-8s %9s %9s %5s %5s %5s %6s %5s %5s %5s %5s %6s" \
    group band clock x_um y_um flop nand2 nor2 and-or mux2 inv buf tie total]]
set totals [dict create flop 0 nand2 0 nor2 0 and-or 0 mux2 0 inv 0 buf 0 tie 0]
foreach {group band across up clock} $spare_groups {
    if {![info exists bands($band)]} {
        error "spares: group $group names band $band, which the floorplan lacks"
    }
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} {
        error "spares: $clock drives no net"
    }
    set cells {}
    set low_pins {}
    set high_pins {}
    foreach {kind master count} $spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set inst [spare_inst spare_${group}_${kind}_$index $master]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK     {$iterm connect $clock_net}
                    RESET_B {lappend high_pins $iterm}
                    default {lappend low_pins $iterm}
                }
            }
            lappend cells $inst
        }
    }
    set cells [concat $cells [tie_pins $group low $low_pins] [tie_pins $group high $high_pins]]

    # Keep repair off the logic and ties
    # The flops stay free, because the tree builder must move their clock pins onto its leaf nets.
    set counts [dict create flop 0 nand2 0 nor2 0 and-or 0 mux2 0 inv 0 buf 0 tie 0]
    foreach inst $cells {
        set kind [kind_of $inst]
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
        dict incr counts $kind
        dict incr totals $kind
    }

    lassign $bands($band) x_low y_low x_high y_high
    set box [lay_out $group $cells [expr {$x_low + $across * ($x_high - $x_low)}] [expr {$y_low + $up * ($y_high - $y_low)}]]
    lassign $box x_low y_low x_high y_high
    lappend table [format "%-9s %-13s %-8s %9.2f %9.2f %5d %5d %5d %6d %5d %5d %5d %5d %6d" \
        $group $band $clock [expr {0.5 * ($x_low + $x_high)}] [expr {0.5 * ($y_low + $y_high)}] \
        {*}[dict values $counts] [llength $cells]]
}
set spare_count [tcl::mathop::+ {*}[dict values $totals]]
lappend table [format "%-9s %-13s %-8s %9s %9s %5d %5d %5d %6d %5d %5d %5d %5d %6d" \
    all - - - - {*}[dict values $totals] $spare_count]
foreach line $table {
    puts "spares: $line"
}

# Join the new cells to the supply nets
global_connect

# Report the share of the cells now in the block
set cell_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cell_count
    }
}
puts [format "spares: %d groups, %d cells (%d logic, %d ties), %.2f%% of the %d standard cells in the block" \
    [expr {[llength $spare_groups] / 5}] $spare_count [expr {$spare_count - [dict get $totals tie]}] \
    [dict get $totals tie] [expr {100.0 * $spare_count / $cell_count}] $cell_count]
