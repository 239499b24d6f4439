# Hand-off views

source [file join [file dirname [info script]] config.tcl]
set handoff_dir [setting HANDOFF_DIR build/handoff/base]
set session [setting HANDOFF_SESSION physical]
file mkdir $handoff_dir
set spef [file join $layout_dir final.spef]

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

    # Copy the extracted parasitics and the GDS
    foreach extension {spef gds} {
        set target [file join $handoff_dir $design.$extension]
        file copy -force [file join $layout_dir final.$extension] $target
        report_written $target
    }
    exit
}

# Write the constraints of one mode as sign-off reads them
if {[regexp {^sdc-(func|shift)$} $session -> mode]} {
    # Load the slow corner alone
    # With two corners loaded the driver lines name the slow library, and a session of another corner
    # cannot read the file.
    set_thread_count $thread_count
    read_libraries
    read_db [file join $layout_dir final.odb]
    read_spef $spef

    # Read the constraints on the built tree
    # The parasitics are read first, so that the port budgets refer to the extracted clock arrival.
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    set sdc [file join $handoff_dir ${design}_$mode.sdc]
    write_sdc $sdc
    report_written $sdc
    exit
}

# Write the timing view of one corner
if {![regexp {^liberty-(slow|typical|fast)$} $session -> corner]} {
    error "handoff: unknown session '$session'"
}

# Load exactly one corner in the session
# With several corners loaded the fast view takes the slow corner's delays.
set typical_libs [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend typical_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set corner_views [dict create \
    slow    [list slow_1p08V_125C $slow_libs] \
    typical [list typ_1p20V_25C $typical_libs] \
    fast    [list fast_1p32V_m40C $fast_libs]]
lassign [dict get $corner_views $corner] suffix libs
set_thread_count $thread_count
foreach lib $libs {
    read_liberty $lib
}
read_db [file join $layout_dir final.odb]
read_spef $spef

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
