# Libraries and physical views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}

# Read each corner's Liberty, under its own name when there are several
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [concat [corner_libs $name] [block_libs $name]] {
            read_liberty -corner $name $lib
        }
    }
} else {
    foreach lib [concat [corner_libs $corner] [block_libs $corner]] {
        read_liberty $lib
    }
}
