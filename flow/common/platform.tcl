# ASAP7 platform files

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours in use
set vt_flavours {LVT RVT SLVT}

# Liberty by corner
# SS is the slow corner (0.63 V, 100 C) and FF the fast one. Macros come last.
proc corner_libs {corner} {
    global lib_dir vt_flavours
    set files {}
    # Name each release, because the fast corner holds a second, newer release of one group.
    foreach vt $vt_flavours {
        foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x32.lib
    return $files
}

# Corners by the names that the block views carry
set corner_views {SS slow TT typical FF fast}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $lef_dir/fakeram7_64x256.lef $lef_dir/fakeram7_256x32.lef]

# Cells kept out of repair
# The platform's bars on the weakest sizes, and flops and latches with no scan twin.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
}

# Cells kept out of synthesis
# Scan flops come in by the swap after the floorplan.
set synthesis_dont_use [concat $dont_use_cells SDF*]

# Cells by role
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set site asap7sc7p5t
set scan_flop_of {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Print a corner's Liberty files when run on its own, for make
if {[info exists ::argv0] && [file tail $::argv0] eq "platform.tcl"} {
    puts [join [corner_libs [lindex $::argv 0]] " "]
}
