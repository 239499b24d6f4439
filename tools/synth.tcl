# Zaffre-RDA synthesis

set root [file dirname [file dirname [file normalize [info script]]]]
if {[llength $argv] != 1} {
    error "usage: gatesyn tools/synth.tcl BUILD_FOLDER"
}
set out [file normalize [lindex $argv 0]]
file mkdir $out

set bank_count 4
if {[info exists env(BANK_COUNT)] && $env(BANK_COUNT) ne ""} {
    set bank_count $env(BANK_COUNT)
}
puts "synth: BANK_COUNT $bank_count into $out"

set_thread_count 4

# Read the slow corner, standard cells first since they set the units
# The cells come from the flow platform's Liberty, which layout and sign-off read too.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the wires of the process
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Leave scan flops, hold delays and fill to layout
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*}

# Read the RTL, from a patched copy for the metal-only revision
set rtl_dir $root/rtl
if {[info exists env(RTL_DIR)] && $env(RTL_DIR) ne ""} {
    set rtl_dir [file normalize $env(RTL_DIR)]
}
set sources [lsort [glob $rtl_dir/*.v]]
read_rtl -top zaffre_rda -parameter BANK_COUNT=$bank_count $sources

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Resolve unknowns where the RTL does. Some FIFO handshake registers have no
# reset, and without this the gates leave the report outputs unknown in a
# four-state simulation where the RTL has a value.
set_design_rules -needed_arms

# Read the func constraints, which source the sign-off helper
read_sdc -read_dir /opt/signoff $root/constraints/zaffre_rda.sdc

# Keep the instantiated clock gates, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Gate the clocks of enabled registers in the low-power level
# Enables that come from the pool's own merge_match in the same cycle keep their multiplexers, since
# the gate's earlier clock would take that time from the merge loop. Lane and report pin registers,
# synchronizer stages and reset registers stay on the free clock. Sets under 16 bits keep theirs too.
if {[info exists env(CLOCK_GATING)] && $env(CLOCK_GATING) ne ""} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 16 -except {
        u_pool.cur_bank u_pool.cur_item u_pool.hop_index u_pool.seen_same_key
        u_pool.last_body u_pool.last_bank u_pool.last_bucket u_pool.last_index
        u_pool.source_dies u_pool.source_peak u_pool.table_bucket u_pool.table_link
        u_pool.update_bucket_q u_pool.update_index_q
        u_ingress*.pin_* u_report_fifo.out_* u_report_fifo.u_*_sync.* u_report_fifo.rst_pin_q core_rst_pin_q
    }
    puts "synth: clock gating on"
}

# Synthesize, keeping the inner stages for the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages

# Write the netlist and the reference for the equivalence check
write_netlist $out/zaffre_rda.v
write_register_record -flat $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# Report results and the worst paths
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_wns -digits 3 > $out/timing.txt
report_tns -digits 3 >> $out/timing.txt
report_checks -path_count 20 -format end -digits 3 >> $out/timing.txt
report_checks -path_count 10 -digits 3 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# Count cells by kind
set counts [dict create cells 0 logic 0 buffers 0 ties 0 inverters 0 flops 0 gates 0 macros 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    dict incr counts cells
    if {$ref in $macros} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    set area [expr {$area + $cell_area}]
    if {[string match sg13g2_buf_* $ref]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $ref]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[string match sg13g2_inv_* $ref]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_df* $ref]} {
        dict incr counts flops
    } elseif {$ref eq "sg13g2_slgcp_1"} {
        dict incr counts gates
    }
}

# Name the unit of an instance by its path below the top
proc unit_of {name} {
    if {[regexp {^(gen_bank\[[0-9]+\])} $name -> bank]} {
        return $bank
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Give each gate to the first unit whose registers or macros it feeds
set owner [dict create]
set unit_flops [dict create]
set unit_logic [dict create]
set sinks [concat [all_registers -cells] [get_cells -filter "is_macro == true" *]]
foreach sink $sinks {
    set unit [unit_of [get_full_name $sink]]
    dict set owner [get_full_name $sink] $unit
    set inputs [get_pins -of_objects $sink -filter "direction == input"]
    foreach gate [get_fanin -to $inputs -only_cells] {
        set name [get_full_name $gate]
        if {![dict exists $owner $name]} {
            dict set owner $name $unit
        }
    }
}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $ref] || [string match sg13g2_tie* $ref] || $ref in $macros} {
        continue
    }
    set name [get_full_name $cell]
    set unit top
    if {[dict exists $owner $name]} {
        set unit [dict get $owner $name]
    }
    dict incr unit_logic $unit
    if {[string match sg13g2_df* $ref]} {
        dict incr unit_flops $unit
    }
}

# Write the counts
set report [open $out/counts.txt w]
puts $report "bank_count $bank_count"
foreach key {cells logic buffers ties inverters flops gates macros} {
    puts $report [format "%-16s %8d" $key [dict get $counts $key]]
}
puts $report [format "%-16s %10.1f" cell_area_um2 $area]
puts $report [format "%-16s %10.1f" macro_area_um2 $macro_area]
puts $report ""
puts $report "Logic cells by the unit of the registers or macros they feed"
puts $report [format "%-16s %8s %8s" unit logic flops]
foreach unit [lsort [dict keys $unit_logic]] {
    set flops 0
    if {[dict exists $unit_flops $unit]} {
        set flops [dict get $unit_flops $unit]
    }
    puts $report [format "%-16s %8d %8d" $unit [dict get $unit_logic $unit] $flops]
}
close $report
puts "synth: logic cells [dict get $counts logic], flops [dict get $counts flops], area [format %.0f $area] um2"
