# Global placement

source [file join [file dirname [info script]] config.tcl]
load_stage power
read_timing

# Take out the buffers that synthesis chose before the cells had places
remove_buffers

# Place the spare cells, fixed, so that the logic is placed around them
source [file join [file dirname [info script]] spares.tcl]

# Place for wire length and routes, and at four banks for timing too
# At four banks the lane paths through the origin table ran 2.5 mm between registers 210 um apart.
# Timing only weights the nets there, and the netlist is left alone, since its repairs would run before
# the scan chains exist.
if {$level eq "zaffre_rda_b4"} {
    global_placement -density $place_density -routability_driven -timing_driven -keep_resize_below_overflow 0
} else {
    global_placement -density $place_density -routability_driven
}

# Draw the clock gate groups by place
if {$gate_group_bits > 0} {
    source [file join [file dirname [info script]] gate_places.tcl]
}

save_stage place_global
