# Layout settings

# Read a setting from the environment, else take the default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and inputs
set design zaffre_rda
set netlist [setting NETLIST build/synth/zaffre_rda.v]
set sdc_file [setting SDC constraints/zaffre_rda.sdc]
set layout_dir [setting LAYOUT_DIR build/layout]
set bank_count [setting BANK_COUNT 3]
set level [setting LEVEL [expr {$bank_count == 3 ? "zaffre_rda" : "zaffre_rda_b$bank_count"}]]
set thread_count [setting THREADS 8]
file mkdir $layout_dir

# Kit views, read in place
# The technology and cell LEFs and the cells' timing views come from the flow's platform, since sign-off
# reads those. The kit's own technology LEF names the TopVia1 array rule viaTop1Array where the platform's
# has viagen56, and sign-off cannot read a DEF whose supply vias name a rule that its technology lacks.
# The kit's cell Liberty is a later revision (0.1.4 against 0.1.3) whose delays run 2 to 4% longer, and
# timing with it left the flow's slack about 0.1 ns below sign-off's.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set free_master RM_IHPSG13_1P_512x16_c2_bm_bist
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $bank_master $free_master $fifo_master]
set slow_libs [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
    lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_script [setting RC_SCRIPT $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Scan twins of the kit's flops
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_master sg13g2_slgcp_1

# Register bits behind one clock gate
# Synthesis splits each enabled set into gates of eight bits at most, one gate for each leaf of the
# tree. The low-power level joins the gates of one enable into gates of up to 32 bits, with a tree below
# each, so that fewer gates load the free tree, and after global placement deals each enable's registers
# out to its gates by place. The derivative's configuration gates are dealt out by place the same way:
# one gate of 640 origin bits, from the edge of their 0.8 mm square, gave them a tree of its own five
# levels deep, which clocked them 0.17 ns after the free registers. Zero leaves the gates as synthesized.
set gate_group_levels {zaffre_rda_b4_lp 32 zaffre_rda_b4 32}
set gate_group_bits [expr {[dict exists $gate_group_levels $level] ? [dict get $gate_group_levels $level] : 0}]

# Reach of a gate's group
# Where an enable's registers lie farther apart than this, its group is halved by place until each part
# lies within the reach or would fall below the least bits a gate. A far-flung group needs a deep tree
# below its gate, which the tree builder balances against the free tree only on average.
set gate_reach_levels {zaffre_rda_b4_lp {200 16} zaffre_rda_b4 {200 16}}
lassign [expr {[dict exists $gate_reach_levels $level] ? [dict get $gate_reach_levels $level] : {0 0}}] \
    gate_reach gate_least_bits

set tie_low_master sg13g2_tielo
set tie_high_master sg13g2_tiehi

# Floorplan
set start_utilization 0.53
set aspect_ratio 1.6

# Outline and channels frozen at each level's netlist freeze
# The floorplan derives them from the synthesized cell areas, which move with every netlist. The
# outline, macro placement, pins and clock roots stay as first drawn (three banks with release 1.0,
# four with release 2.0, the low-power revision with release 3.0), so these sizes stand. A level
# without an entry takes the derived sizes.
set frozen_floorplans {
    zaffre_rda {
        core_width 1570.56 core_height 2513.70
        bank_channel 180.38 pool_channel 267.32 fifo_channel 81.38
    }
    zaffre_rda_b4 {
        core_width 1720.80 core_height 2755.62
        bank_channel 180.38 pool_channel 331.58 fifo_channel 81.38
    }
    zaffre_rda_b4_lp {
        core_width 1679.52 core_height 2687.58
        bank_channel 150.14 pool_channel 290.00 fifo_channel 81.38
    }
}
set frozen_floorplan [expr {[dict exists $frozen_floorplans $level] ? [dict get $frozen_floorplans $level] : {}}]
set core_margin_x 10.08
set core_margin_y 11.34
set site_name CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macros
set macro_halo 10.0
# Stacked bank pairs stand one row apart, because the SRAMs' Metal2 and NWell reach their edges and
# abutted macros break the kit's spacing rules M2.b and NW.b1 (1.8 um between NWells).
set pair_gap 3.78
set channel_share 0.8
set channel_density 0.6
set fifo_channel_min 80.0
set east_gap 40.0
set band_min 100.0
set mouth_depth 20.0
set mouth_density 50

# Bank layouts by bank count: banks south of the band, the west spine's share of the spine width,
# and the most that the placer may fill of the west spine beside the bank pairs, in percent
# The east spine carries about three times the west spine's north-south wires (157 against 50 for
# each bank), so it takes 70% of the width at both counts. At four banks the band is too short for
# the lane and configuration logic, which then packs the strip beside the pairs next to it and
# overflows it north to south, so that strip is held to 30%.
set bank_layouts {
    3 {south 1 west_share 0.30 west_density 100}
    4 {south 2 west_share 0.30 west_density 30}
}

# The low-power revision's outline is 41 um narrower than the derivative's, while its spines carry the
# same wires between the columns. At 30% its first global route went over the held-back capacity by
# 4,101 tracks, most of them in the east spine, and at 22% by 2,165, so it gives the east spine more.
set level_bank_layouts {
    zaffre_rda_b4_lp {south 2 west_share 0.22 west_density 30}
}
if {[dict exists $level_bank_layouts $level]} {
    dict set bank_layouts $bank_count [dict get $level_bank_layouts $level]
}

# Pins
set lane_pin_pitch 2.52
set report_pin_pitch 0.84
set north_pin_pitch 4.8
set corner_inset 20.0

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 45.0
set macro_strap_offset 20.0

# Placement and repair
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density [setting PLACE_DENSITY 0.60]
set repair_slew_margin 20
set repair_cap_margin 20

# Clock trees and repair
set clock_cluster_size 8
set clock_skew_limit 0.15

# Registers clocked ahead of the free ones, by level: name pattern and lead in ns
# At four banks the lane paths of the 128 MHz grade start at the live origin registers, which capture only
# the one-gate copy from the shadow origins. An earlier clock there moves slack from that copy onto the
# lane paths. The tree builds the lead as skew, as it does the macros'.
set early_register_levels {zaffre_rda_b4 {u_config.live_origin_bank* 0.20}}
set early_registers [expr {[dict exists $early_register_levels $level] ? [dict get $early_register_levels $level] : {}}]
set macro_clock_lead 0.42

# Clock tree cells
# The low-power level's trees below the gates were built of drive 1 and 2 cells, whose delay moved most
# with the wire load that routing adds, so its tree takes cells of drive 4 and up.
set clock_cell_levels {zaffre_rda_b4_lp {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}}
set clock_tree_cells [expr {[dict exists $clock_cell_levels $level] ? [dict get $clock_cell_levels $level] : {}}]

set setup_margin 0.15

# The derivative's 128 MHz grade is made by ECO on the derivative's routed layout, so the derivative's
# own repairs aim at the grade's period: 0.15 ns at 7.81 ns is 1.04 ns at 8.70 ns
set layout_setup_margins {zaffre_rda_b4 1.04}
set layout_setup_margin [expr {[dict exists $layout_setup_margins $level] ? [dict get $layout_setup_margins $level] : $setup_margin}]
set hold_margin 0.03
set macro_hold_margin 0.10

# Routing
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_master sg13g2_antennanp
set antenna_margin 30
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan chains
set core_chains 8
set report_chains 1
set scan_buffer_master sg13g2_buf_4
set scan_fanout 8

# Read the libraries and wire values for timing
proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_timing {} {
    read_sdc $::sdc_file
    source $::rc_script
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Open the database of an earlier stage
proc load_stage {stage} {
    set_thread_count $::thread_count
    read_libraries
    read_db [file join $::layout_dir $stage.odb]
}

# Open a stage with the slow and the fast corner loaded
proc load_stage_corners {stage} {
    set_thread_count $::thread_count
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db [file join $::layout_dir $stage.odb]
}

# Write an extraction's corner copies, and read them
# The kit's extraction rules are nominal only. As in sign-off, the slow corner takes 1.12 times the
# extracted capacitance and the fast corner 0.88 times, so that port paths and long nets time alike.
set corner_capacitance {slow 1.12 fast 0.88}
set flow_dir [file dirname [file normalize [info script]]]

proc corner_spef {spef corner} {
    return "[file rootname $spef]_$corner.spef"
}

# Put the layout's extraction in place of the session's, then scale it
proc write_corner_spefs {spef} {
    if {![info exists ::extracted_spef]} {
        error "write_corner_spefs: no extraction of the layout, since extract_layout has not run"
    }
    file copy -force $::extracted_spef $spef
    unset ::extracted_spef
    puts "write_corner_spefs: $spef is the extraction of extract_layout"
    foreach {corner factor} $::corner_capacitance {
        puts [exec python3 [file join $::flow_dir scale_spef.py] $spef [corner_spef $spef $corner] $factor]
    }
}

proc read_corner_spefs {spef} {
    foreach {corner factor} $::corner_capacitance {
        read_spef -corner $corner [corner_spef $spef $corner]
    }
}

# Extract the routed layout as sign-off does
# The session's own extraction, on the same DEF, rules and via resistances, gave 2.9% more wire
# capacitance than sign-off (11% on short nets, around vias and pin contacts), and read the worst setup
# slack 0.10 ns low at the slow corner. None of its options closed that. The layout is therefore also
# extracted by OpenROAD's extractor from a DEF of the session, with the LEFs that sign-off reads, and
# write_corner_spefs writes that extraction. The session's extraction is kept only for write_spef.
proc extract_layout {} {
    extract_parasitics -ext_model_file $::extraction_rules

    # Write the layout and the extraction script
    set work [file join $::layout_dir extraction]
    file mkdir $work
    set def [file join $work layout.def]
    set spef [file join $work layout.spef]
    file delete -force $spef
    write_def $def
    set lefs [list $::tech_lef $::cell_lef]
    foreach master $::macro_masters {
        lappend lefs $::kit/sg13g2_sram/lef/$master.lef
    }
    set script [file join $work extract.tcl]
    set out [open $script w]
    puts $out "foreach lef [list $lefs] { read_lef \$lef }"
    puts $out [list read_def $def]
    puts $out [list extract_parasitics -ext_model_file $::extraction_rules]
    puts $out [list write_spef $spef]
    close $out

    # Extract in a session of its own
    set log [file join $work extract.log]
    if {[catch {exec openroad -no_splash -no_init -threads $::thread_count -exit $script > $log 2>@1} message]} {
        error "extract_layout: extraction failed ($message), log in $log"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extract_layout: no parasitics in $spef, log in $log"
    }
    set summary [exec grep -h "RCX-0045" $log]
    puts "extract_layout: [string trim $summary], into $spef"
    file delete $def
    set ::extracted_spef $spef
}

# Write the database and its DEF
proc save_stage {stage} {
    write_db [file join $::layout_dir $stage.odb]
    write_def [file join $::layout_dir $stage.def]
    puts "$stage: wrote [file join $::layout_dir $stage].odb and .def"
}

# Measure a master in square microns
proc area_of {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Measure a cell as it will be placed, a flop as its scan twin
proc placed_area {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $::scan_twins $name]]
    }
    return [area_of $master]
}

# Strip the escapes that a netlist reader may keep in a name
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}
