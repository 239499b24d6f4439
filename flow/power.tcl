# Power grid

source [file join [file dirname [info script]] config.tcl]
load_stage scan_swap
set block [ord::get_db_block]

# Join the supply pins to VDD and VSS
# The SRAM's array supply is the core supply in this kit.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre a VSS and a VDD strap over the rows west of the bank macros
# Those rows end at the macros' halo, 44 um from the core edge. Over one net's strap alone, the grid
# generator adds a channel strap of the other net beside each macro, in pieces that the chip must
# reach one by one. With both nets there, every TopMetal1 strap runs the height of the core.
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set macro_west [ord::dbu_to_microns [lindex [lsort -integer [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] xMin
}]] 0]]
set sliver_width [expr {$macro_west - $macro_halo - $core_west}]
set pair_width [expr {0.5 * $top_strap_pitch + $top_strap_width}]
if {$sliver_width < $pair_width} {
    error "power: the rows west of the macros are $sliver_width um wide, too narrow for a strap pair"
}
set top_strap_offset [expr {0.5 * ($sliver_width - $pair_width) + 0.5 * $top_strap_width}]
puts [format "power: TopMetal1 straps from %.2f um east of the core edge, rows west of the macros %.2f um wide" \
    $top_strap_offset $sliver_width]

# Build the core grid: rails and TopMetal1 straps, which are the block's pins
# The rails join TopMetal1 through via stacks. Metal5 straps would run along the rails
# and block those stacks, so Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each SRAM's Metal4 supply stripes with Metal5 straps east to west
# The outer VDD! stripes reach only 47 um in from the pin edge. The 20 um offset and 45 um pitch
# put a VDD strap within that reach at both ends, so mirrored and upright macros are both fed.
# The grid's halo is half that of the rows, so that the last rail before a macro keeps its via stack.
set grid_halo [expr {0.5 * $macro_halo}]
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin reaches the block's pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "power: [plain_name $inst]/[[$iterm getMTerm] getName] is on no supply net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "power: $unconnected supply pins unconnected"
}
puts "power: every supply pin is on VDD or VSS"

save_stage power
