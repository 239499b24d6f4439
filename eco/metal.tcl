# Metal-only revision on the routed database

source [file join [file dirname [info script]] .. flow config.tcl]
set start_dir [setting METAL_START_DIR build/layout]
set inverter_masters [setting METAL_INVERTERS {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}]
set metal_dir $layout_dir
set reports [file join $metal_dir reports]
file mkdir $reports

# Open the released routed database with both corners
set layout_dir $start_dir
load_stage_corners final
set layout_dir $metal_dir
set block [ord::get_db_block]

# Time a mode on an extraction
# The parasitics are read ahead of the constraints, since the port budgets take their reference register
# from the clock arrivals, and again after them, since the constraints set the port loads.
proc time_extracted {spef mode} {
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_corner_spefs $spef
    read_timing
    set_propagated_clock [all_clocks]
    read_corner_spefs $spef
}

proc worst {scene kind} {
    return [expr {1e9 * [sta::worst_slack_scene $scene $kind]}]
}

proc report_block {label} {
    foreach scene [sta::scenes] {
        puts [format "metal: %s, %s mode, %s corner: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" \
            $label $::SIGNOFF_MODE [$scene name] [worst $scene max] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] [worst $scene min] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# Slack of the worst path through a pin
proc slack_through {pin kind corner} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -through [get_pins $pin] -group_path_count 1]
    if {[llength $paths] == 0} {
        error "metal: no $kind path through $pin at the $corner corner"
    }
    return [expr {1e9 * [[lindex $paths 0] slack]}]
}

proc pin_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Find the one register whose name matches
proc find_one {pattern what} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal: [llength $found] registers match $what ($pattern), one expected"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal: net [$net getName] has no driver"
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {inst others} {
    lassign [centre_of $inst] x y
    set sum 0.0
    foreach other $others {
        lassign [centre_of $other] other_x other_y
        set sum [expr {$sum + abs($x - $other_x) + abs($y - $other_y)}]
    }
    return $sum
}

# Tell whether a net reaches back to a register within a few gates
proc reaches {net register depth} {
    set driver [[driver_of $net] getInst]
    if {$driver eq $register} {
        return 1
    }
    if {$depth == 0 || [[$driver getMaster] findMTerm CLK] ne "NULL"} {
        return 0
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches [$iterm getNet] $register [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Find the register that takes the pooled bit
set register [find_one {u_report_mux.fifo_wr_data\[0\]$*} "the report word's bit 0"]
set data_pin [$register findITerm D]
set old_next [$data_pin getNet]
puts "metal: register [plain_name $register] ([[$register getMaster] getName]), D on [$old_next getName]"

# Find the nets that carry pop[BANK_COUNT] and its inverse
# The netlist names no pop net. The credit register of the pool source takes pop[BANK_COUNT] through
# its reset gate, a nor2 of the reset and the inverted pop, behind any buffers that repair put in, so
# that input is the inverted pop and its inverter's input is the pop net.
set credit [find_one "u_report_mux.src_credit\\\[$bank_count\\\]\$*" "the pool source's credit"]
set reset_register [find_one {core_rst_pin_q$*} "the core reset register"]
set reset_gate [[driver_of [[$credit findITerm D] getNet]] getInst]
while {[string match sg13g2_buf_* [[$reset_gate getMaster] getName]]} {
    set reset_gate [[driver_of [[$reset_gate findITerm A] getNet]] getInst]
}
if {![string match sg13g2_nor2_* [[$reset_gate getMaster] getName]]} {
    error "metal: the credit register's D comes from [[$reset_gate getMaster] getName], not a nor2"
}
set pop_net NULL
set not_pop_net NULL
foreach iterm [$reset_gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set net [$iterm getNet]
    set driver [[driver_of $net] getInst]
    if {[reaches $net $reset_register 6]} {
        puts "metal: [pin_name $iterm] is the reset, on [$net getName]"
    } else {
        set not_pop_net $net
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            set pop_net [[$driver findITerm A] getNet]
        }
    }
}
if {$not_pop_net eq "NULL"} {
    error "metal: both inputs of the credit register's reset gate come from the reset"
}
set not_pop_driver [driver_of $not_pop_net]
puts "metal: the inverted pop\[$bank_count\] is [$not_pop_net getName], driven by [pin_name $not_pop_driver] ([[[$not_pop_driver getInst] getMaster] getName])"
if {$pop_net ne "NULL"} {
    set pop_driver [driver_of $pop_net]
    puts "metal: pop\[$bank_count\] is [$pop_net getName], driven by [pin_name $pop_driver] ([[[$pop_driver getInst] getMaster] getName])"
} else {
    puts "metal: no net carries pop\[$bank_count\] itself, so only the inverted pop is tapped"
}

# List the unused spares of a master
# A spare has its output free and every input on a tie cell.
proc free_spares {master_names} {
    set spares {}
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ni $master_names} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
            if {[$iterm isInputSignal]} {
                if {[$iterm getNet] eq "NULL" || ![string match sg13g2_tie* [[[[driver_of [$iterm getNet]] getInst] getMaster] getName]]} {
                    set free 0
                }
            }
        }
        if {$free} {
            lappend spares $inst
        }
    }
    if {[llength $spares] == 0} {
        error "metal: no free spare of $master_names"
    }
    return $spares
}

proc nearest {spares others} {
    set best [lindex $spares 0]
    foreach inst $spares {
        if {[distance $inst $others] < [distance $best $others]} {
            set best $inst
        }
    }
    return $best
}

# Rank the ways to build the next state from spares
# The next state is the nand2 of the inverted old one and the inverted pop, which is the old one or pop.
# The nand2 and the old one's inverter go near the register and the old next state's driver. Both pop
# nets lie on paths near the block's worst and can run far from the register, so a spare near the pop
# logic repeats one of them into a net of the change's own: a buffer on the inverted pop, or an
# inverter on pop. The nand2 on the inverted pop itself, without a repeater, is tried last. Inverters of
# drive 2 and 4 are taken too, because a group's drive-1 inverters can lie under their neighbours' wires.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal: [$inst getName] has no output"
}

proc nearest_to_net {spares net skip} {
    set best ""
    set best_distance 1e12
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getInst]
    }
    foreach inst $spares {
        if {$inst in $skip} {
            continue
        }
        foreach pin $pins {
            set length [distance $inst [list $pin]]
            if {$length < $best_distance} {
                set best $inst
                set best_distance $length
            }
        }
    }
    return [list $best $best_distance]
}

set old_driver [[driver_of $old_next] getInst]
set pairs {}
foreach nand [free_spares sg13g2_nand2_1] {
    set nand_cost [distance $nand [list $old_driver $register]]
    foreach inverter [free_spares $inverter_masters] {
        lappend pairs [list [expr {$nand_cost + [distance $inverter [list $old_driver $nand]]}] $nand $inverter]
    }
}
set pairs [lrange [lsort -real -index 0 $pairs] 0 3]
set buffers [free_spares {sg13g2_buf_2 sg13g2_buf_4}]
set repeaters {}
set direct {}
foreach pair $pairs {
    lassign $pair cost nand inverter
    lassign [nearest_to_net $buffers $not_pop_net {}] buffer stub
    lappend repeaters [list $stub $cost $nand $inverter $buffer $not_pop_net]
    if {$pop_net ne "NULL"} {
        lassign [nearest_to_net [free_spares {sg13g2_inv_2 sg13g2_inv_4}] $pop_net [list $inverter]] repeater stub
        if {$repeater ne ""} {
            lappend repeaters [list $stub $cost $nand $inverter $repeater $pop_net]
        }
    }
    lappend direct [list [distance $nand [list [$not_pop_driver getInst]]] $cost $nand $inverter "" $not_pop_net]
}
set candidates [concat [lsort -real -index 0 $repeaters] $direct]

# Time the released layout
set start_spef [file join $start_dir final.spef]
foreach mode {shift func} {
    time_extracted $start_spef $mode
    report_block released
}
set released_setup [slack_through [pin_name $data_pin] max slow]
puts [format "metal: released, register D: setup %.3f ns at the slow corner, hold %.3f ns slow, %.3f ns fast" \
    $released_setup [slack_through [pin_name $data_pin] min slow] [slack_through [pin_name $data_pin] min fast]]

# Time a routed change on its extraction: the block, and the paths through the two new inputs
proc change_figures {nand inverter spef} {
    extract_layout
    write_corner_spefs $spef
    time_extracted $spef func
    set figures [dict create]
    foreach scene [sta::scenes] {
        if {[$scene name] eq "slow"} {
            dict set figures block_setup [worst $scene max]
        }
    }
    set pop_pin [pin_name [$nand findITerm B]]
    set old_pin [pin_name [$inverter findITerm A]]
    dict set figures pop_setup [slack_through $pop_pin max slow]
    dict set figures old_setup [slack_through $old_pin max slow]
    foreach corner {slow fast} {
        dict set figures pop_hold_$corner [slack_through $pop_pin min $corner]
        dict set figures old_hold_$corner [slack_through $old_pin min $corner]
    }
    return $figures
}

# Name the first figure below its margin, or none
proc first_miss {figures} {
    dict for {name slack} $figures {
        if {[string match *setup $name] && $slack < $::setup_margin || [string match *hold* $name] && $slack < 0} {
            return [format "%s is %.3f ns" $name $slack]
        }
    }
    return ""
}

# Note every cell's master and place before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Change the logic with the first way whose pins the router can reach and that meets timing
# A spare's pin can lie under the held wires of its neighbours, and the router then finds no access
# point. A change is then taken back, the touched nets get their wires again, and the next way is tried.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set chosen {}
foreach candidate $candidates {
    lassign $candidate stub cost nand inverter repeater tap_net
    set spares [list $nand $inverter]
    if {$repeater ne ""} {
        lappend spares $repeater
        puts [format "metal: trying %s and %s, %.1f um of distance, with %s on %s, %.1f um from it" [$nand getName] \
            [$inverter getName] $cost [$repeater getName] [$tap_net getName] $stub]
    } else {
        puts [format "metal: trying %s and %s, %.1f um of distance, %.1f um from the inverted pop's driver" \
            [$nand getName] [$inverter getName] $cost $stub]
    }
    global_route -start_incremental

    # Note the nets on the pins that change
    set changed_pins [list [$inverter findITerm A] [$inverter findITerm Y] \
                           [$nand findITerm A] [$nand findITerm B] [$nand findITerm Y] $data_pin]
    if {$repeater ne ""} {
        lappend changed_pins [$repeater findITerm A] [output_of $repeater]
    }
    set nets_before {}
    foreach iterm $changed_pins {
        lappend nets_before [$iterm getNet]
    }

    # Free the spares' inputs from their ties
    set touched [dict create]
    set ties {}
    foreach inst $spares {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                dict set touched [$net getName] $net
                lappend ties $net
                $net setDoNotTouch 0
                $iterm disconnect
            }
        }
    }

    # Make the register's next state the old one or pop
    $data_pin disconnect
    set old_inverted [odb::dbNet_create $block eco_pooled_old_n]
    set next [odb::dbNet_create $block eco_pooled_next]
    set new_nets [list $old_inverted $next]
    [$inverter findITerm A] connect $old_next
    [$inverter findITerm Y] connect $old_inverted
    [$nand findITerm A] connect $old_inverted
    if {$repeater ne ""} {
        set pop_inverted [odb::dbNet_create $block eco_pooled_pop_n]
        lappend new_nets $pop_inverted
        [$repeater findITerm A] connect $tap_net
        [output_of $repeater] connect $pop_inverted
        [$nand findITerm B] connect $pop_inverted
    } else {
        [$nand findITerm B] connect $tap_net
    }
    [$nand findITerm Y] connect $next
    $data_pin connect $next
    foreach net [concat [list $old_next $tap_net] $new_nets] {
        dict set touched [$net getName] $net
    }

    # Take the wires off the touched nets, keeping them for a retry
    set taken {}
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend taken $net $wire
        }
    }
    global_route -end_incremental -congestion_report_file [file join $reports congestion.rpt]

    # Hold every other net's wiring as fixed special wiring
    # The router otherwise rips up and reroutes neighbours to clear its own shorts. Each held net's wire
    # is detached and its shapes copied into special boxes, which the router only avoids.
    set held {}
    set shape_count 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shape_count
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire $special
    }
    puts "metal: holding [expr {[llength $held] / 3}] nets with $shape_count shapes"

    # Route the touched nets
    puts "metal: routing [dict size $touched] nets again: [lsort [dict keys $touched]]"
    set refused [catch {
        detailed_route -output_drc [file join $reports route_drc.rpt] \
            -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            -top_routing_layer [lindex [split $signal_layers -] 1] \
            -or_seed 1
    } message]

    # Give the held nets their wires back
    foreach {net wire special} $held {
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
    if {$refused} {
        set message "the router refused them: $message"
    } else {
        set figures [change_figures $nand $inverter [file join $metal_dir trial.spef]]
        puts [format "metal: block setup %.3f ns, pop into D %.3f ns, old next state into D %.3f ns" \
            [dict get $figures block_setup] [dict get $figures pop_setup] [dict get $figures old_setup]]
        set message [first_miss $figures]
    }
    if {$message eq ""} {
        foreach {net wire} $taken {
            odb::dbWire_destroy $wire
        }
        set chosen $spares
        break
    }

    # Take the change back
    puts "metal: refused [join [lmap inst $spares {$inst getName}] {, }], since $message"
    foreach net $new_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach iterm $changed_pins net $nets_before {
        $iterm disconnect
        if {$net ne "NULL"} {
            $iterm connect $net
        }
    }
    foreach net $new_nets {
        odb::dbNet_destroy $net
    }
    foreach {net wire} $taken {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
}
if {$chosen eq ""} {
    error "metal: none of the [llength $candidates] ways was routed and met timing"
}

# Keep the used spares and the ties untouched by repair
foreach inst $chosen {
    $inst setDoNotTouch 1
    puts [format "metal: spare %s (%s) at (%.2f, %.2f), %.1f um from the register" [$inst getName] \
        [[$inst getMaster] getName] {*}[centre_of $inst] [distance $inst [list $register]]]
}
foreach net $ties {
    $net setDoNotTouch 1
}

# List the change: cell, pin, net before, net after
set listing [open [file join $reports changes.txt] w]
foreach iterm $changed_pins net_before $nets_before {
    set line [format "%-44s %-18s %-4s %-24s %s" [plain_name [$iterm getInst]] [[[$iterm getInst] getMaster] getName] \
        [[$iterm getMTerm] getName] [expr {$net_before eq "NULL" ? "-" : [$net_before getName]}] [[$iterm getNet] getName]]
    puts $listing $line
    puts "metal: change $line"
}
close $listing
set listing [open [file join $reports rerouted.txt] w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
detailed_route -check_only -output_drc [file join $reports route_check.rpt]
check_antennas
check_placement -verbose

# Refuse a change that added, removed, moved or resized a cell
set after [dict create]
foreach inst [$block getInsts] {
    dict set after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
if {$after ne $before} {
    error "metal: the cells differ from the released layout"
}
puts "metal: [dict size $after] instances, none added, removed, moved or resized"

write_verilog -remove_cells $fill_masters [file join $metal_dir ${design}_final.v]
save_stage final

# Time the extraction
extract_layout
write_spef [file join $metal_dir final.spef]
write_corner_spefs [file join $metal_dir final.spef]
foreach mode {shift func} {
    time_extracted [file join $metal_dir final.spef] $mode
    report_block revision
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
        > [file join $reports ${mode}_setup_paths.txt]
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
        > [file join $reports ${mode}_hold_paths.txt]
}

# Read the new paths and the block before accepting the route
set pop_pin [pin_name [$nand findITerm B]]
set figures [dict create]
foreach scene [sta::scenes] {
    if {[$scene name] eq "slow"} {
        dict set figures block_setup [worst $scene max]
    }
}
dict set figures pop_setup [slack_through $pop_pin max slow]
dict set figures old_setup [slack_through [pin_name [$inverter findITerm A]] max slow]
foreach corner {slow fast} {
    dict set figures pop_hold_$corner [slack_through $pop_pin min $corner]
    dict set figures old_hold_$corner [slack_through [pin_name [$inverter findITerm A]] min $corner]
}
puts [format "metal: revision, pop into D: setup %.3f ns at the slow corner, hold %.3f ns slow, %.3f ns fast" \
    [dict get $figures pop_setup] [dict get $figures pop_hold_slow] [dict get $figures pop_hold_fast]]
puts [format "metal: revision, old next state into D: setup %.3f ns at the slow corner (released %.3f), hold %.3f ns slow, %.3f ns fast" \
    [dict get $figures old_setup] $released_setup [dict get $figures old_hold_slow] [dict get $figures old_hold_fast]]
foreach corner {slow fast} {
    report_checks -path_delay max -through [get_pins $pop_pin] -corner $corner -fields {slew cap fanout} -digits 3 \
        > [file join $reports pop_setup_$corner.txt]
    report_checks -path_delay min -through [get_pins $pop_pin] -corner $corner -fields {slew cap fanout} -digits 3 \
        > [file join $reports pop_hold_$corner.txt]
}
set miss [first_miss $figures]
if {$miss ne ""} {
    error "metal: $miss, so the route is refused"
}

# Frame the change for the close-up picture, 40 um around the register and the spares
set corners {}
foreach inst [concat $chosen [list $register]] {
    lappend corners {*}[centre_of $inst]
}
set xs [lmap {x y} $corners {set x}]
set ys [lmap {x y} $corners {set y}]
set frame [open [file join $reports picture_area.txt] w]
puts $frame [format "%.0f %.0f %.0f %.0f" [expr {[tcl::mathfunc::min {*}$xs] - 40}] [expr {[tcl::mathfunc::min {*}$ys] - 40}] \
    [expr {[tcl::mathfunc::max {*}$xs] + 40}] [expr {[tcl::mathfunc::max {*}$ys] + 40}]]
close $frame
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "metal: accepted"
