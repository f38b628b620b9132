source flow/settings.tcl

# The router's own database is not readable here, so the picture is drawn from the DEF.
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid is left out, as it would cover the cells.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
