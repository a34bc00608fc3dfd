# Libraries and physical views

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}

foreach lib [concat [corner_libs $corner] $block_libs] {
    read_liberty $lib
}
