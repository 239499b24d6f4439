# Hand-off views

source [file join [file dirname [info script]] config.tcl]
set handoff_dir [setting HANDOFF_DIR build/handoff/base]
set session [setting HANDOFF_SESSION physical]
file mkdir $handoff_dir

# Corners of the views
set typical_libs [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set corner_views [dict create \
    slow    [list slow_1p08V_125C $slow_libs] \
    typical [list typ_1p20V_25C $typical_libs] \
    fast    [list fast_1p32V_m40C $fast_libs]]

# Name the hand-off parasitics of a corner
proc handoff_spef {corner} {
    return [file join $::handoff_dir ${::design}_[lindex [dict get $::corner_views $corner] 0].spef]
}

# Name the hand-off constraints of a mode at a corner
# The slow corner's keep the mode's plain name, which the integration tables read.
proc handoff_sdc {mode corner} {
    set name ${::design}_$mode
    if {$corner ne "slow"} {
        append name _[lindex [dict get $::corner_views $corner] 0]
    }
    return [file join $::handoff_dir $name.sdc]
}

# Read the technology, cell and SRAM abstracts, for the sessions that run in OpenROAD
proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef $::kit/sg13g2_sram/lef/$master.lef
    }
}

# Report a written view and its size
proc report_written {path} {
    puts [format "handoff: wrote %s (%.1f MB)" $path [expr {[file size $path] / 1e6}]]
}

# Write the abstract, the netlists, the parasitics and the GDS
if {$session eq "physical"} {
    set_thread_count $thread_count
    read_libraries
    read_db [file join $layout_dir final.odb]

    # Block every layer that the block uses over its whole area
    # The chip routes over the block on TopMetal2 only, so nothing below it is left open.
    set lef [file join $handoff_dir $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    report_written $lef

    # Write the netlist without fill cells, then with supply connections
    set plain_netlist [file join $handoff_dir $design.v]
    write_verilog -remove_cells $fill_masters $plain_netlist
    report_written $plain_netlist
    set power_netlist [file join $handoff_dir ${design}_pg.v]
    write_verilog -include_pwr_gnd -remove_cells $fill_masters $power_netlist
    report_written $power_netlist

    # Copy the GDS
    set gds [file join $handoff_dir $design.gds]
    file copy -force [file join $layout_dir final.gds] $gds
    report_written $gds

    # Copy the extraction as the typical corner's parasitics
    set spef [file join $layout_dir final.spef]
    file copy -force $spef [handoff_spef typical]
    report_written [handoff_spef typical]

    # Copy the slow and fast corner copies of the extraction
    # A layout whose copies are missing (the ECO round writes them under its round's name) gets them
    # scaled here, as the flow scales them. A copy older than the extraction is refused.
    foreach {corner factor} $corner_capacitance {
        set source [corner_spef $spef $corner]
        if {![file exists $source]} {
            puts [exec python3 [file join $flow_dir scale_spef.py] $spef [handoff_spef $corner] $factor]
        } elseif {[file mtime $source] < [file mtime $spef]} {
            error "handoff: $source is older than $spef"
        } else {
            file copy -force $source [handoff_spef $corner]
        }
        report_written [handoff_spef $corner]
    }
    exit
}

# Write the constraints of one mode at one corner as sign-off reads them
if {[regexp {^sdc-(func|shift)-(slow|typical|fast)$} $session -> mode corner]} {
    # Load the corner alone, with its own parasitics, from the routed DEF
    # Each corner gets a file of its own, because sign-off counts the port budgets from a register
    # at the mean clock arrival of the corner that it times. Registers at the slow corner's mean sit
    # up to 0.027 ns off the fast corner's. With two corners loaded the driver lines would also name
    # one corner's library, which a session of another corner cannot read.
    # This session runs in OpenROAD, as sign-off's timing does. The arrival helper has another reading
    # for the router, built from its public commands, which counted 19 more registers and on the
    # four-bank layout picked a typical-corner register whose arrival is 0.013 ns off sign-off's.
    lassign [dict get $corner_views $corner] suffix libs
    set_thread_count $thread_count
    read_lefs
    foreach lib $libs {
        read_liberty $lib
    }
    read_def [file join $layout_dir final.def]
    read_spef [handoff_spef $corner]

    # Read the constraints on the built tree
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # Report the register that each clock's budgets count from
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [lindex [at_mean_arrival $name] 3]
        puts [format "handoff: %s mode, %s, %s budgets from %s, mean arrival %.4f ns" \
            $mode $suffix $name [get_full_name $reference] [mean_clock_arrival $name]]
    }

    set sdc [handoff_sdc $mode $corner]
    write_sdc $sdc
    report_written $sdc
    exit
}

# Time the hand-off netlist at one corner in one mode
if {[regexp {^timing-(func|shift)-(slow|typical|fast)$} $session -> mode corner]} {
    # Load the corner's libraries alone, as for its view
    # This session runs in OpenROAD, as an integrator's timing would. The router's timer read the
    # four-bank block's lane ready output 0.028 ns worse at the fast corner than OpenROAD and sign-off,
    # on the same views, constraints and parasitics.
    lassign [dict get $corner_views $corner] suffix libs
    set_thread_count $thread_count
    read_lefs
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog [file join $handoff_dir $design.v]
    link_design $design

    # Read the mode's constraints, then the corner's parasitics, so that the port loads count
    read_sdc [handoff_sdc $mode $corner]
    read_spef [handoff_spef $corner]

    # Write the worst slacks
    set setup [format %.4f [worst_slack -max]]
    set hold [format %.4f [worst_slack -min]]
    set timing_dir [file join $handoff_dir timing]
    file mkdir $timing_dir
    set figures [file join $timing_dir ${mode}_$suffix.txt]
    set report [open $figures w]
    puts $report "mode $mode\ncorner $suffix\nparasitics [file tail [handoff_spef $corner]]"
    puts $report "constraints [file tail [handoff_sdc $mode $corner]]"
    puts $report "setup_slack_ns $setup\nhold_slack_ns $hold"
    close $report
    puts "handoff: $mode mode, $suffix, [file tail [handoff_sdc $mode $corner]], [file tail [handoff_spef $corner]]: setup $setup ns, hold $hold ns"

    # Write the worst paths beside them
    set paths [file join $timing_dir ${mode}_${suffix}_paths.rpt]
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $paths
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $paths
    report_written $figures
    exit
}

# Write the timing view of one corner
if {![regexp {^liberty-(slow|typical|fast)$} $session -> corner]} {
    error "handoff: unknown session '$session'"
}

# Load exactly one corner in the session, with its own parasitics
# With several corners loaded the fast view takes the slow corner's delays.
lassign [dict get $corner_views $corner] suffix libs
set_thread_count $thread_count
foreach lib $libs {
    read_liberty $lib
}
read_db [file join $layout_dir final.odb]
read_spef [handoff_spef $corner]

# Read the func constraints with scan_en free and no input drivers
# Left free, scan_en keeps its own arcs and those of the scan inputs in the view. A driver on an
# input would be counted into every arc that starts there, and the chip's own driver then twice.
unset -nocomplain ::SIGNOFF_MODE ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set ::INPUT_DRIVERS 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set liberty [file join $handoff_dir ${design}_$suffix.lib]
write_timing_model -library_name ${design}_$suffix -cell_name $design $liberty
report_written $liberty
