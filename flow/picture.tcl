# Layout picture

source [file join [file dirname [info script]] config.tcl]
set stage [setting PICTURE_STAGE place_detail]
set picture [file normalize [setting PICTURE [file join $layout_dir $stage.png]]]
set show_spares [setting PICTURE_SPARES 0]
set mark_file [setting PICTURE_MARK ""]
set net_file [setting PICTURE_NETS ""]
set area [setting PICTURE_AREA ""]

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

# Read the instances to mark, one "kind name master" line each, as an ECO round lists them
set marks {}
if {$mark_file ne ""} {
    set listing [open $mark_file]
    while {[gets $listing line] >= 0} {
        lassign $line kind name
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "picture: $name of $mark_file is not in $stage"
        }
        lappend marks $kind $inst
    }
    close $listing
    if {![llength $marks]} {
        error "picture: $mark_file lists no instance"
    }
}

# Read the nets to highlight, one name a line
set nets {}
if {$net_file ne ""} {
    set listing [open $net_file]
    while {[gets $listing line] >= 0} {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
            error "picture: net $name of $net_file is not in $stage"
        }
        lappend nets $name
    }
    close $listing
    if {![llength $nets]} {
        error "picture: $net_file lists no net"
    }
}

# Check the area to draw, in microns
# Labels stand off their cells by the same share of the picture's width in a part as in the whole.
set die [[ord::get_db_block] getDieArea]
set view [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set label_offset 35
if {$area ne ""} {
    if {[llength $area] != 4 || [lsearch -exact -not [lmap value $area {string is double -strict $value}] 1] >= 0} {
        error "picture: PICTURE_AREA is \"$area\", four numbers in microns expected"
    }
    lassign $area x_low y_low x_high y_high
    if {$x_low >= $x_high || $y_low >= $y_high} {
        error "picture: PICTURE_AREA $area has no extent"
    }
    set label_offset [expr {35.0 * ($x_high - $x_low) / ([lindex $view 2] - [lindex $view 0])}]
    set view $area
}

# Colours of the GUI's highlight groups in group order, for the names of highlighted nets
set highlight_colors {green yellow cyan magenta red dark_green dark_magenta blue}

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
    # Circle each marked cell and name its kind, since a cell is smaller than a pixel at this width
    foreach {kind inst} $::marks {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color yellow -size 16 "o"
        add_label -position [list [expr {$x + $::label_offset}] $y] -anchor "left center" -color yellow -size 8 $kind
    }
    if {[llength $::marks]} {
        puts "picture: [expr {[llength $::marks] / 2}] changed instances marked"
    }

    # Highlight the listed nets, one group each, and name them at the north-west corner
    lassign $::view x_low y_low x_high y_high
    set step [expr {0.03 * ($y_high - $y_low)}]
    set group 0
    foreach name $::nets {
        select -type Net -name $name -highlight [expr {$group % 8}]
        set y [expr {$y_high - $step * ($group + 1)}]
        add_label -position [list [expr {$x_low + $step / 2}] $y] -anchor "left center" \
            -color [lindex $::highlight_colors [expr {$group % 8}]] -size 12 $name
        incr group
    }
    if {[llength $::nets]} {
        gui::clear_selections
        puts "picture: [llength $::nets] nets highlighted"
    }

    # Leave the other signal routes and the cells' Metal1 out under highlighted nets
    # Drawn, they cover the highlights at any width, and the cell outlines still show where the nets run.
    set options [list -width [setting PICTURE_WIDTH 1000]]
    if {$::area ne ""} {
        lappend options -area $::area
    }
    if {[llength $::nets]} {
        lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
            -display_option {Layers/Metal1 false}
    }
    save_image {*}$options \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} -display_option {Rows/* false} \
        $::picture
}

# Draw in a hidden window when the session has none
# Highlights and labels are kept only by the graphical session.
if {($show_spares || [llength $marks] || [llength $nets]) && ![gui::enabled]} {
    gui::show draw false
} else {
    draw
}
puts "picture: wrote $picture"
