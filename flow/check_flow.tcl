# Flow gate after global placement

source [file join [file dirname [info script]] config.tcl]
set stage [setting CHECK_STAGE scan_stitch]
load_stage $stage
set block [ord::get_db_block]
set failures 0

# Count a failure and say what it is
proc fail {message} {
    puts "check_flow: FAIL $message"
    incr ::failures
}

# Refuse constraints that match nothing
# Each object query of the constraints must find something, unless it is asked with -quiet.
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::loose_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
if {[catch {read_timing} message]} {
    fail "constraints: $message"
}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::loose_$command ::$command
}

# Refuse unconstrained endpoints, unclocked registers and loops
with_output_to_variable report {
    check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split $report \n] {
    if {[string trim $line] ne ""} {
        puts "check_flow: $line"
    }
}
if {[regexp -nocase {warning|error|unconstrained|no clock|loop} $report]} {
    fail "check_setup reports the lines above"
}

# Refuse a macro that is unplaced, loose, off the grid, outside the core or overlapping another
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [plain_name $other]"
        }
    }
    lappend macros $inst
}
puts "check_flow: [llength $macros] macros checked"

# Refuse a supply pin that is not on the grid
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                fail "[plain_name $inst]/[[$iterm getMTerm] getName] is on no $type net"
            }
        }
    }
}

# Legalize a copy in memory so that every cell's rails meet the grid, then trace the grid
# The cells of a global placement stand off the rows, where no rail can reach them.
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

if {$failures} {
    error "check_flow: $failures failures at $stage"
}
puts "check_flow: $stage passes: constraints match, every endpoint is constrained, macros are legal and every supply pin is connected"
