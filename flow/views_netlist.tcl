read_db $::env(DESIGN)
set block [ord::get_db_block]

# bond pads and fill cells have no function, and stay out as in the layout's
# own netlist
set removed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match bondpad_* $master] || [string match sg13g2_fill_* $master]} {
        dict set removed $master 1
    }
}
set removed [dict keys $removed]
puts "views: netlist without [join $removed {, }]"

write_verilog -remove_cells $removed $::env(OUT)
write_verilog -include_pwr_gnd -remove_cells $removed $::env(OUT_PG)
