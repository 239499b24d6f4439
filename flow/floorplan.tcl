# Floorplan

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# Read the kit and the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]

# Join the clock gates of each enable into larger groups
if {$gate_group_bits > 0} {
    source [file join [file dirname [info script]] gate_groups.tcl]
}

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
set tie_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    incr cell_count
    if {[string match sg13g2_tie* [$master getName]]} {
        incr tie_count
    }
}
puts [format "floorplan: %d cells of %.0f um2, %d macros of %.0f um2" \
    $cell_count $cell_area $macro_count $macro_area]

# Size the core at the starting utilization, west and east being the long edges
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width [expr {sqrt($core_target / $aspect_ratio)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect_ratio * $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: derived core %.2f x %.2f um, %.3f mm2, height %.3f x width, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    [expr {$core_height / $core_width}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the frozen outline, and report how this netlist alone would size it
if {[dict exists $frozen_floorplan core_width]} {
    set core_width [dict get $frozen_floorplan core_width]
    set core_height [dict get $frozen_floorplan core_height]
} else {
    puts "floorplan: no outline frozen for $level, the derived one stands"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: frozen core %.2f x %.2f um, die %.2f x %.2f um, %.4f mm2, utilization %.1f%% at start" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Lay the tracks on the cells' grid
# The kit's own pitches miss the cell pins, so Metal1 to Metal5 take the site width and a ninth of the row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Keep the netlist's tie cells
# The kit has no well taps, so no tap cells are placed.
puts "floorplan: $tie_count tie cells from synthesis, no tap cells"

save_stage floorplan
