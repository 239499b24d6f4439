# Scan stitching

source [file join [file dirname [info script]] config.tcl]
load_stage place_global
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan flops and clock gates
set scan_masters [dict values $scan_twins]
set flops {}
set gates {}
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {$kind in $scan_masters} {
        lappend flops $inst
    } elseif {$kind eq $clock_gate_master} {
        lappend gates $inst
    }
}
puts "scan_stitch: [llength $flops] scan flops, [llength $gates] clock gates"

# Find the cell or port that drives an input pin
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            return [list inst $other]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# Trace a clock pin back through gates and buffers to its port
set clock_of_net [dict create]
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return none
    }
    set key [$net getName]
    if {[dict exists $::clock_of_net $key]} {
        return [dict get $::clock_of_net $key]
    }
    set root none
    lassign [driver_of $iterm] kind driver
    if {$kind eq "port"} {
        set root $driver
    } elseif {$kind eq "inst"} {
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input ne "NULL"} {
            set root [clock_root $input]
        }
    }
    dict set ::clock_of_net $key $root
    return $root
}

# Group the flops by clock
set domain [dict create]
set members [dict create core_clk {} rpt_clk {}]
foreach flop $flops {
    set clock [clock_root [$flop findITerm CLK]]
    if {$clock ni {core_clk rpt_clk}} {
        error "scan_stitch: [plain_name $flop] is clocked from '$clock', not from core_clk or rpt_clk"
    }
    dict set domain [$flop getName] $clock
    dict lappend members $clock $flop
}
puts "scan_stitch: [llength [dict get $members core_clk]] flops on core_clk, [llength [dict get $members rpt_clk]] on rpt_clk"

# Mark the flops that sample the other clock's registers
# A chain must not end on one of these, since the scan output would then carry a crossing.
proc samples_other_clock {flop} {
    set own [dict get $::domain [$flop getName]]
    set frontier [list [$flop findITerm D]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach iterm $frontier {
            lassign [driver_of $iterm] kind driver
            if {$kind ne "inst"} {
                continue
            }
            set cell [$driver getInst]
            if {[dict exists $::domain [$cell getName]]} {
                if {[dict get $::domain [$cell getName]] ne $own} {
                    return 1
                }
                continue
            }
            if {[[$cell getMaster] isBlock]} {
                continue
            }
            foreach input [$cell getITerms] {
                if {[$input getIoType] eq "INPUT" && ![$input isSpecial]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    return 0
}
set crossing [dict create]
foreach flop $flops {
    if {[samples_other_clock $flop]} {
        dict set crossing [$flop getName] 1
    }
}
puts "scan_stitch: [dict size $crossing] flops sample the other clock"

# Order flops along a strip, south on its west half and back north on its east half
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {strip} {
    set placed {}
    foreach flop $strip {
        lappend placed [concat [location $flop] [list $flop]]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $placed $half end]]
    set order {}
    foreach entry [concat $down $up] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Cut a clock's flops into strips from west to east, one a chain
proc chains_of {flops count} {
    set placed {}
    foreach flop $flops {
        lappend placed [concat [location $flop] [list $flop]]
    }
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip {}
        foreach entry [lrange $placed $first $last] {
            lappend strip [lindex $entry 2]
        }
        lappend chains [serpentine $strip]
    }
    return $chains
}

# Move a crossing flop off the end of its chain
proc clear_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $::crossing [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: every flop of a chain samples the other clock"
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

set chains [concat [chains_of [dict get $members core_clk] $core_chains] [chains_of [dict get $members rpt_clk] $report_chains]]

# Get the net of an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan input to its scan output
# The scan outputs leave the ties that held them low and take the last flop's Q.
set index 0
foreach order $chains {
    set order [clear_end $order]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_${index}_scan"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach flop $order {
        set input [$flop findITerm SCD]
        $input disconnect
        $input connect $previous
        set previous [output_net [$flop findITerm Q]]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    if {$tie_net ne "NULL" && [$tie_net getName] eq [$bterm getName]} {
        $tie_net rename "scan_out_${index}_tie"
    }
    $bterm connect [output_net [[lindex $order end] findITerm Q]]
    set last [lindex $order end]
    puts "scan_stitch: chain $index on [dict get $domain [$last getName]], [llength $order] flops, ends at [plain_name $last]"
    incr index
}

# Drive every scan flop's and clock gate's test enable from scan_en
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}
set moved 0
foreach inst [concat $flops $gates] {
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_en getName]} {
        continue
    }
    if {$net ne "NULL"} {
        lassign [driver_of $enable] kind driver
        if {$kind ne "inst" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            error "scan_stitch: [plain_name $inst]/SCE is driven by logic, not by a tie or scan_en"
        }
        $enable disconnect
    }
    $enable connect $scan_en
    incr moved
}
puts "scan_stitch: $moved test enables joined to scan_en"

# Drop the tie cells that now drive nothing
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set used 1
        }
    }
    if {!$used} {
        puts "scan_stitch: removing [plain_name $inst], which drives nothing"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
    }
}


# Build a buffer tree for scan_en by location
# Each group of at most eight loads gets a buffer at its centre, and the buffers are grouped again.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set placed {}
    foreach iterm $loads {
        lappend placed [concat [location [$iterm getInst]] [list $iterm]]
    }
    set xs [lsort -integer [lmap entry $placed {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $placed {lindex $entry 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set placed [lsort -integer -index $axis $placed]
    set half [expr {[llength $placed] / 2}]
    set lower [lmap entry [lrange $placed 0 [expr {$half - 1}]] {lindex $entry 2}]
    set upper [lmap entry [lrange $placed $half end] {lindex $entry 2}]
    return [concat [split_loads $lower $limit] [split_loads $upper $limit]]
}

set buffer_master [$db findMaster $scan_buffer_master]
set loads {}
foreach iterm [$scan_en getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
    }
}
set level 0
set buffers 0
while {[llength $loads] > $scan_fanout} {
    set inputs {}
    set count 0
    foreach group [split_loads $loads $scan_fanout] {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [location [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set name "scan_en_buffer_${level}_$count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block scan_en_branch_${level}_$count]
        [$buffer findITerm X] connect $branch
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $branch
        }
        set input [$buffer findITerm A]
        $input connect $scan_en
        lappend inputs $input
        incr count
    }
    incr buffers $count
    puts "scan_stitch: scan_en tree level $level, $count buffers"
    set loads $inputs
    incr level
}
puts "scan_stitch: scan_en drives [llength $loads] buffers at its root, $buffers buffers in all"

global_connect
save_stage scan_stitch
