# Scan flop swap

source [file join [file dirname [info script]] config.tcl]
load_stage pins
set block [ord::get_db_block]
set db [ord::get_db]

# Tie the new scan inputs low until the chains are stitched
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_tie_low]
[$tie findITerm L_LO] connect $tie_net

# Swap every flop for its mux-D twin under the same name
# The masters differ in their pin lists, so each flop is rebuilt and its nets moved across.
set swapped [dict create]
set latches 0
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {![dict exists $scan_twins $kind]} {
        if {[regexp {^sg13g2_s?df} $kind] && $kind ni [dict values $scan_twins]} {
            error "scan_swap: $kind has no scan twin ([plain_name $inst])"
        }
        if {[regexp {^sg13g2_dl} $kind]} {
            incr latches
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $kind]] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCD] connect $tie_net
    [$twin findITerm SCE] connect $tie_net
    dict incr swapped $kind
}
dict for {kind count} $swapped {
    puts "scan_swap: $count $kind swapped for [dict get $scan_twins $kind]"
}
if {$latches} {
    puts "scan_swap: $latches latches stay outside the chains"
}

save_stage scan_swap
