set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

set out_dir build/pnr
read_db $out_dir/1_floorplan.odb

source $flow_dir/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and mesh, fed by the core supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset \
    -extend_to_core_ring
# two cut columns in the rail vias leave Metal2 to Metal5 open beside the straps
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

source $flow_dir/pad_straps.tcl

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out_dir/2_pdn.odb
