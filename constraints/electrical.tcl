# A reset's assertion is timed onward through the registers it clears. The
# timer leaves preset and clear arcs out unless this is set, and every mode
# reads it here. Synthesis and placement see the reset nets before the
# clock tree stage builds them as trees, and would size the design for
# paths that do not yet exist, so the arcs are traced once the trees are in.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set ::sta_preset_clear_arcs_enabled 1
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
