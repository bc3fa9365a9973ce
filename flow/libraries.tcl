set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
# the bond pads' abstract comes from the open flow's platform, since the kit has none
set cell_lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef \
    $kit/sg13g2_sram/lef/$sram_master.lef \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]

set corner_libs {
    slow {
        sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast {
        sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
}

# timing stages load both corners, the others the slow one, pictures none
if {![info exists corners]} {
    set corners {slow}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $kit/$lib
        }
    }
} elseif {[llength $corners] == 1} {
    foreach lib [dict get $corner_libs [lindex $corners 0]] {
        read_liberty $kit/$lib
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
