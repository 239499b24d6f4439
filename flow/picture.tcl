# Layout picture

source [file join [file dirname [info script]] config.tcl]
set stage [setting PICTURE_STAGE place_detail]
set picture [file normalize [setting PICTURE [file join $layout_dir $stage.png]]]
set show_spares [setting PICTURE_SPARES 0]

# Read the kit and the stage's DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def [file join $layout_dir $stage.def]

# Find the spare groups' outlines in microns
set spare_outlines [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
        continue
    }
    set cell [$inst getBBox]
    set box [lmap value [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] {ord::dbu_to_microns $value}]
    if {[dict exists $spare_outlines $group]} {
        lassign [dict get $spare_outlines $group] x_low y_low x_high y_high
        set box [list [expr {min($x_low, [lindex $box 0])}] [expr {min($y_low, [lindex $box 1])}] \
            [expr {max($x_high, [lindex $box 2])}] [expr {max($y_high, [lindex $box 3])}]]
    }
    dict set spare_outlines $group $box
}
if {$show_spares && ![dict size $spare_outlines]} {
    error "picture: PICTURE_SPARES is set, but $stage holds no spare cells"
}

# Draw cells, macros and pins, with the supply grid and rows left out
# Spare cells are drawn in the red highlight and each group is named at its north-east corner.
proc draw {} {
    if {$::show_spares} {
        select -type Inst -name spare_* -highlight 4
        gui::clear_selections
        dict for {group box} $::spare_outlines {
            add_label -position [lrange $box 2 3] -anchor "bottom left" -color white -size 9 $group
        }
        puts "picture: [dict size $::spare_outlines] spare groups marked"
    }
    save_image -width [setting PICTURE_WIDTH 1000] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} -display_option {Rows/* false} \
        $::picture
}

# Draw in a hidden window when the session has none
# Highlights and labels are kept only by the graphical session.
if {$show_spares && ![gui::enabled]} {
    gui::show draw false
} else {
    draw
}
puts "picture: wrote $picture"
