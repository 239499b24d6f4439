# Clock gate groups

# Collect the gates by enable and clock
set gate_sets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set key [list [[[$inst findITerm GATE] getNet] getName] [[[$inst findITerm CLK] getNet] getName] \
        [[[$inst findITerm SCE] getNet] getName]]
    dict lappend gate_sets $key $inst
}

# Join the gates of each enable into as few gates as the group size allows
# Sinks are dealt out in name order, so that a group holds neighbouring bits of one word.
set gates_before 0
set gates_removed 0
set largest_group 0
foreach key [dict keys $gate_sets] {
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $gate_sets $key]]
    incr gates_before [llength $gates]
    set named {}
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] ne $gate} {
                lappend named [list [[$iterm getInst] getName] $iterm]
            }
        }
    }
    set sinks {}
    foreach pair [lsort -dictionary -index 0 $named] {
        lappend sinks [lindex $pair 1]
    }
    set count [expr {int(ceil([llength $sinks] / double($gate_group_bits)))}]
    if {$count >= [llength $gates]} {
        set largest_group [expr {max($largest_group, [llength $sinks] / [llength $gates])}]
        continue
    }

    # Move every sink onto the kept gates, then remove the others with their clock nets
    set kept [lrange $gates 0 [expr {$count - 1}]]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]
    set index 0
    foreach iterm $sinks {
        set gate [lindex $kept [expr {$index / $size}]]
        set net [[$gate findITerm GCLK] getNet]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
        incr index
    }
    foreach gate [lrange $gates $count end] {
        set net [[$gate findITerm GCLK] getNet]
        if {[llength [$net getITerms]] != 1} {
            error "gate_groups: [plain_name $gate] still drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr gates_removed
    }
    set largest_group [expr {max($largest_group, $size)}]
}
puts [format "gate_groups: %d clock gates on %d enables, %d joined away, %d left, at most %d bits a gate" \
    $gates_before [dict size $gate_sets] $gates_removed [expr {$gates_before - $gates_removed}] $largest_group]
