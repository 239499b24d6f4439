# Global placement

source [file join [file dirname [info script]] config.tcl]
load_stage power
read_timing

# Take out the buffers that synthesis chose before the cells had places
remove_buffers

# Place the spare cells, fixed, so that the logic is placed around them
source [file join [file dirname [info script]] spares.tcl]

# Place for wire length and routes only
# Timing-driven placement is left off, because its repairs would run before the scan chains exist.
global_placement -density $place_density -routability_driven

# Draw the clock gate groups by place
if {$gate_group_bits > 0} {
    source [file join [file dirname [info script]] gate_places.tcl]
}

save_stage place_global
