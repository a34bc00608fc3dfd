# Picture of a level

set flow_root $::env(FLOW_ROOT)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source $flow_root/flow/common/platform.tcl
set block_lefs {}
set corner SS
source $flow_root/flow/$level/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw cells, macros and pins, with the signal wires of a routed level but without the grid and tracks
# Rows thinner than a pixel are not drawn, so the image is drawn at 0.2 um a pixel.
if {$::env(WIRES)} {
    save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        [file normalize $::env(IMAGE)]
} else {
    save_image -resolution 0.2 -display_option {Nets/* false} [file normalize $::env(IMAGE)]
}
