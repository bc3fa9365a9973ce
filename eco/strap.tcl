# A metal-only change of the metal options: each bit of STRAPS (bit=high or
# bit=low) moves its buffer input to that tie and has its strap drawn again
# by draw_strap, on Via1 and Metal2 alone. No cell moves, and the router and
# the fill are not run.
set flow_dir [file normalize flow]
source $flow_dir/settings.tcl
set corners {}
source $flow_dir/libraries.tcl
source $flow_dir/metal_options.tcl

set out_dir $::env(OUT)
file mkdir $out_dir
read_db $::env(BASE)
set block [ord::get_db_block]
set groups [metal_option_groups]

foreach edit $::env(STRAPS) {
    if {![regexp {^([0-9]+)=(high|low)$} $edit -> bit tie]} {
        error "strap: unread edit '$edit', expected bit=high or bit=low"
    }
    if {![dict exists $groups $bit]} {
        error "strap: no metal option $bit"
    }
    set group [dict get $groups $bit]
    set buffer_pin [[dict get $group buffer] findITerm A]
    set tie_pin [[dict get $group $tie] findITerm [expr {$tie eq "high" ? "L_HI" : "L_LO"}]]
    set old_net [$buffer_pin getNet]
    set new_net [$tie_pin getNet]
    if {$old_net eq $new_net} {
        error "strap: bit $bit is already on the tie-$tie"
    }
    foreach net [list $old_net $new_net] {
        $net setDoNotTouch 0
    }
    set buffer [dict get $group buffer]
    $buffer setDoNotTouch 0
    $buffer_pin disconnect
    $buffer_pin connect $new_net
    $buffer setDoNotTouch 1
    set drawn [draw_strap $group]
    puts "strap: bit $bit from [$old_net getName] to [$new_net getName], drawn to the tie-$drawn"
}

write_db $out_dir/atrium.odb
write_def $out_dir/atrium.def
write_verilog -remove_cells [list bondpad_70x70 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8] $out_dir/atrium.v
puts "strap: [llength $::env(STRAPS)] straps moved"
