# Clock gate groups by place

# Split a list of sinks into so many groups by halving along the longer side of their box
proc split_by_place {sinks count} {
    if {$count <= 1} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    set entries {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend entries [list $x $y $iterm]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set entries [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $entries]
    set first [expr {$count / 2}]
    set size [expr {int(round([llength $entries] * double($first) / $count))}]
    set low [lmap entry [lrange $entries 0 [expr {$size - 1}]] {lindex $entry 2}]
    set high [lmap entry [lrange $entries $size end] {lindex $entry 2}]
    return [concat [split_by_place $low $first] [split_by_place $high [expr {$count - $first}]]]
}

# Halve a group while its registers lie farther apart than the reach and each half keeps the least bits
proc split_by_reach {sinks reach least} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span <= $reach || [llength $sinks] < 2 * $least} {
        return [list $sinks]
    }
    lassign [split_by_place $sinks 2] low high
    return [concat [split_by_reach $low $reach $least] [split_by_reach $high $reach $least]]
}

# Collect the gates by enable and clock
set gate_sets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        set key [list [[$inst findITerm GATE] getNet] [[$inst findITerm CLK] getNet] [[$inst findITerm SCE] getNet]]
        dict lappend gate_sets $key $inst
    }
}

# Deal each enable's sinks out to gates by place, and put each gate amid its sinks
# A gate whose registers lie far apart needs a deep tree below it, which reaches them early against the
# free registers and costs wire and hold cells, so the groups are drawn by place once the cells have one.
set master [[ord::get_db] findMaster $clock_gate_master]
set gates_before 0
set gates_added 0
set gates_removed 0
set widest 0.0
foreach key [dict keys $gate_sets] {
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $gate_sets $key]]
    incr gates_before [llength $gates]
    set sinks {}
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] ne $gate} {
                lappend sinks $iterm
            }
        }
    }
    set count [expr {max(1, int(ceil([llength $sinks] / double($gate_group_bits))))}]
    set groups [split_by_place $sinks $count]
    if {$gate_reach > 0} {
        set groups [concat {*}[lmap group $groups {split_by_reach $group $gate_reach $gate_least_bits}]]
        set count [llength $groups]
    }

    # Add gates on the same enable, clock and test enable, or remove the spare ones
    lassign $key enable clock test
    set index 0
    while {[llength $gates] < $count} {
        set name [format "%s_place%d" [[lindex $gates 0] getName] [incr index]]
        set gate [odb::dbInst_create $block $master $name]
        [$gate findITerm GATE] connect $enable
        [$gate findITerm CLK] connect $clock
        [$gate findITerm SCE] connect $test
        [$gate findITerm GCLK] connect [odb::dbNet_create $block ${name}_gclk]
        lappend gates $gate
        incr gates_added
    }
    set spare [lrange $gates $count end]
    set gates [lrange $gates 0 [expr {$count - 1}]]

    # Move the sinks and the gates
    foreach group $groups gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        set xs {}
        set ys {}
        foreach iterm $group {
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            lappend xs $sink_x
            lappend ys $sink_y
        }
        $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $gate setPlacementStatus PLACED
        set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set widest [expr {max($widest, $span)}]
    }
    foreach gate $spare {
        set net [[$gate findITerm GCLK] getNet]
        if {[llength [$net getITerms]] != 1} {
            error "gate_places: [plain_name $gate] still drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr gates_removed
    }
}
puts [format "gate_places: %d clock gates on %d enables, %d added and %d removed by place, %d left, widest group %.0f um (half perimeter)" \
    $gates_before [dict size $gate_sets] $gates_added $gates_removed [expr {$gates_before + $gates_added - $gates_removed}] $widest]
