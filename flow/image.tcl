source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid hides the placement at this scale
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
