# Macro placement

source [file join [file dirname [info script]] config.tcl]
load_stage floorplan
set block [ord::get_db_block]

# Refuse a bank count that this floorplan is not drawn for
# Three banks put bank 0 south of the band and banks 1 and 2 north of it, so that the band's
# north edge meets the lane pins at mid-height and banks 0 and 2 lie equally far from the crossbar.
if {![dict exists $bank_layouts $bank_count]} {
    error "macros: the floorplan is drawn for BANK_COUNT = [join [dict keys $bank_layouts] { or }], not $bank_count; draw and review one for this count"
}
set south_count [dict get $bank_layouts $bank_count south]
set west_spine_share [dict get $bank_layouts $bank_count west_share]
set west_spine_density [dict get $bank_layouts $bank_count west_density]
set banks {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    lappend banks $bank
}

# Find the macros by master and instance path
set bank_macros [dict create]
set unit_macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    if {$master eq $bank_master && [regexp {^gen_bank\[([0-9]+)\]\.u_mem_(hi|lo)\.u_macro$} $name -> bank half]} {
        dict set bank_macros $bank $half $inst
    } elseif {$master eq $bank_master && [regexp {^u_pool_mem_(hi|lo)\.u_macro$} $name -> half]} {
        dict set unit_macros pool_$half $inst
    } elseif {$master eq $free_master && $name eq "u_free_mem.u_macro"} {
        dict set unit_macros free $inst
    } elseif {$master eq $fifo_master && [regexp {^u_fifo_mem_(hi|lo)\.u_macro$} $name -> half]} {
        dict set unit_macros fifo_$half $inst
    } else {
        error "macros: $name ($master) has no place in the floorplan"
    }
}
if {[lsort -integer [dict keys $bank_macros]] ne $banks} {
    error "macros: found banks [lsort [dict keys $bank_macros]] in the netlist, BANK_COUNT = $bank_count needs $banks"
}
foreach bank $banks {
    if {[llength [dict keys [dict get $bank_macros $bank]]] != 2} {
        error "macros: bank $bank lacks one of its two macros"
    }
}
foreach key {pool_hi pool_lo free fifo_hi fifo_lo} {
    if {![dict exists $unit_macros $key]} {
        error "macros: no $key macro in the netlist"
    }
}
puts "macros: [expr {2 * $bank_count}] bank macros and 5 pool, free-list and FIFO macros found"

# Give each gate to the unit of the nearest register or macro that it feeds
proc unit_of {name} {
    if {[regexp {^gen_bank\[([0-9]+)\]\.} $name -> bank]} {
        return bank$bank
    }
    if {[regexp {^(u_pool|u_pool_mem_hi|u_pool_mem_lo)\.} $name]} {
        return pool
    }
    if {[regexp {^(u_report_fifo|u_fifo_mem_hi|u_fifo_mem_lo)\.} $name]} {
        return fifo
    }
    return other
}

set owner [dict create]
set frontier {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    if {[$master isBlock] || [dict exists $scan_twins $kind]} {
        set unit [unit_of [plain_name $inst]]
        dict set owner [$inst getName] $unit
        lappend frontier $inst
    }
}
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set unit [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [string match *CLK [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {[$driver getIoType] ne "OUTPUT"} {
                    continue
                }
                set source [$driver getInst]
                if {![dict exists $owner [$source getName]]} {
                    dict set owner [$source getName] $unit
                    lappend next $source
                }
            }
        }
    }
    set frontier $next
}
set unit_area [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set unit other
    if {[dict exists $owner [$inst getName]]} {
        set unit [dict get $owner [$inst getName]]
    }
    dict set unit_area $unit [expr {[placed_area $inst] + ([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0)}]
}
foreach unit [lsort [dict keys $unit_area]] {
    puts [format "macros: %-6s %9.0f um2 of cells" $unit [dict get $unit_area $unit]]
}

# Measure the core and the macros
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $fifo_master] fifo_width fifo_height

# Size each channel for its unit's logic
# A channel keeps most of its unit's cells at the channel density, plus a halo against each macro.
# It is then widened until the pair spans whole rows, so that pairs stack on the row grid.
proc channel_for {area width height least} {
    set logic [expr {$::channel_share * $area / ($width * $::channel_density)}]
    set channel [expr {max($logic + 2 * $::macro_halo, $least)}]
    set pitch [expr {ceil((2 * $height + $channel) / $::row_height - 1e-6) * $::row_height}]
    return [expr {$pitch - 2 * $height}]
}
proc unit_area_of {unit} {
    return [expr {[dict exists $::unit_area $unit] ? [dict get $::unit_area $unit] : 0.0}]
}
set bank_area 0.0
foreach bank $banks {
    set bank_area [expr {max($bank_area, [unit_area_of bank$bank])}]
}
set bank_channel [channel_for $bank_area $bank_width $bank_height 0.0]
set pool_channel [channel_for [unit_area_of pool] $bank_width $bank_height 0.0]
set fifo_channel [channel_for [unit_area_of fifo] $fifo_width $fifo_height $fifo_channel_min]
puts [format "macros: derived bank channel %.2f um, pool channel %.2f um, FIFO channel %.2f um" \
    $bank_channel $pool_channel $fifo_channel]

# Keep the channels of the frozen floorplan
foreach name {bank_channel pool_channel fifo_channel} {
    if {[dict exists $frozen_floorplan $name]} {
        set $name [dict get $frozen_floorplan $name]
    }
}
set bank_pitch [expr {2 * $bank_height + $bank_channel}]
set north_count [expr {$bank_count - $south_count}]
set pair_gaps [expr {max(0, $south_count - 1) + max(0, $north_count - 1)}]
set band [expr {$core_height - $bank_count * $bank_pitch - $pair_gaps * $pair_gap}]
puts [format "macros: bank channel %.2f um, pool channel %.2f um, FIFO channel %.2f um, mid-height band %.2f um" \
    $bank_channel $pool_channel $fifo_channel $band]
if {$band < $band_min} {
    error [format "macros: the %d banks leave a band of %.1f um, under %.1f um" $bank_count $band $band_min]
}

# Share the width left by the two macro columns between the spines
set spines [expr {$core_width - $bank_width - $fifo_width}]
if {$spines < 6 * $macro_halo} {
    error [format "macros: the macro columns leave %.1f um for the spines" $spines]
}
set west_spine [expr {floor($west_spine_share * $spines / $site_width) * $site_width}]
set bank_x [expr {$core_llx + $west_spine}]
puts [format "macros: west spine %.2f um, east spine %.2f um" $west_spine [expr {$spines - $west_spine}]]

# Snap a position to the sites and rows
proc snap_x {x} {
    return [expr {$::core_llx + floor(($x - $::core_llx) / $::site_width + 1e-6) * $::site_width}]
}
proc snap_y {y} {
    return [expr {$::core_lly + floor(($y - $::core_lly) / $::row_height + 1e-6) * $::row_height}]
}

# Place a macro and fix it
proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Place the banks as pairs facing across their channels, stacked from the south and north edges
# The lower macro of a pair is mirrored so that its pin edge faces up into the channel.
foreach bank $banks {
    if {$bank < $south_count} {
        set base [snap_y [expr {$core_lly + $bank * ($bank_pitch + $pair_gap)}]]
    } else {
        set above [expr {$bank_count - $bank}]
        set base [snap_y [expr {$core_ury - $above * $bank_pitch - ($above - 1) * $pair_gap}]]
    }
    put_macro [dict get $bank_macros $bank lo] $bank_x $base MX
    put_macro [dict get $bank_macros $bank hi] $bank_x [expr {$base + $bank_height + $bank_channel}] R0
}
set band_south [expr {$core_lly + $south_count * $bank_pitch + max(0, $south_count - 1) * $pair_gap}]
puts [format "macros: band from %.2f to %.2f um, mid-height at %.2f um" \
    $band_south [expr {$band_south + $band}] [expr {$core_lly + 0.5 * $core_height}]]

# Place the pool pair at mid-height against the east edge
set pool_x [snap_x [expr {$core_urx - $bank_width}]]
set pool_pitch [expr {2 * $bank_height + $pool_channel}]
set pool_y [snap_y [expr {$core_lly + 0.5 * ($core_height - $pool_pitch)}]]
put_macro [dict get $unit_macros pool_lo] $pool_x $pool_y MX
put_macro [dict get $unit_macros pool_hi] $pool_x [expr {$pool_y + $bank_height + $pool_channel}] R0

# Place the free list north of the pool beside the east spine
set east_x [snap_x [expr {$core_urx - $fifo_width}]]
set free_y [snap_y [expr {$pool_y + $pool_pitch + $east_gap + $row_height}]]
put_macro [dict get $unit_macros free] $east_x $free_y R0

# Place the FIFO pair south of the pool, its channel open to the east edge
set fifo_pitch [expr {2 * $fifo_height + $fifo_channel}]
set fifo_y [snap_y [expr {$pool_y - $east_gap - $fifo_pitch}]]
put_macro [dict get $unit_macros fifo_lo] $east_x $fifo_y MX
put_macro [dict get $unit_macros fifo_hi] $east_x [expr {$fifo_y + $fifo_height + $fifo_channel}] R0

# Check that every macro lies in the core, on the grid, and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [plain_name $inst] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macros: [plain_name $inst] is off the manufacturing grid"
    }
    foreach other $placed {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macros: [plain_name $inst] overlaps [plain_name $other]"
        }
    }
    lappend placed $inst
    puts [format "macros: %-32s %-3s at (%.2f, %.2f)" [plain_name $inst] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Keep a halo free of rows around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin out the cells at each channel's mouths so that routes can enter
proc open_mouths {left right bottom top} {
    set bottom [expr {$bottom + $::macro_halo}]
    set top [expr {$top - $::macro_halo}]
    foreach {x1 x2} [list [expr {$left - $::mouth_depth}] $left $right [expr {$right + $::mouth_depth}]] {
        set x1 [expr {max($x1, $::core_llx)}]
        set x2 [expr {min($x2, $::core_urx)}]
        if {$x2 - $x1 < $::site_width} {
            continue
        }
        set blockage [odb::dbBlockage_create $::block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $bottom] \
            [ord::microns_to_dbu $x2] [ord::microns_to_dbu $top]]
        $blockage setMaxDensity $::mouth_density
    }
}
foreach bank $banks {
    set lower [[dict get $bank_macros $bank lo] getBBox]
    open_mouths $bank_x [expr {$bank_x + $bank_width}] \
        [ord::dbu_to_microns [$lower yMax]] [expr {[ord::dbu_to_microns [$lower yMax]] + $bank_channel}]
}
open_mouths $pool_x [expr {$pool_x + $bank_width}] [expr {$pool_y + $bank_height}] [expr {$pool_y + $bank_height + $pool_channel}]
open_mouths $east_x [expr {$east_x + $fifo_width}] [expr {$fifo_y + $fifo_height}] [expr {$fifo_y + $fifo_height + $fifo_channel}]

# Thin out the west spine beside each bank pair
if {$west_spine_density < 100} {
    foreach bank $banks {
        set lower [[dict get $bank_macros $bank lo] getBBox]
        set upper [[dict get $bank_macros $bank hi] getBBox]
        set blockage [odb::dbBlockage_create $block [$core xMin] [$lower yMin] \
            [ord::microns_to_dbu [expr {$bank_x - $macro_halo}]] [$upper yMax]]
        $blockage setMaxDensity $west_spine_density
    }
    puts "macros: west spine beside the bank pairs held to $west_spine_density% of its rows"
}

save_stage macros
