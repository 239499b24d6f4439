# Layout picture

source [file join [file dirname [info script]] config.tcl]
set stage [setting PICTURE_STAGE place_detail]
set picture [file normalize [setting PICTURE [file join $layout_dir $stage.png]]]

# Read the kit and the stage's DEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def [file join $layout_dir $stage.def]

# Draw cells, macros and pins, with the supply grid and rows left out
save_image -width [setting PICTURE_WIDTH 1000] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Rows/* false} \
    $picture
puts "picture: wrote $picture"
