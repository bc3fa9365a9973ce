# one corner a session: with several loaded, a model takes clock-to-output
# times of the slow corner into the fast one
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts [format "views: model %s, worst setup slack %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name atrium_$corner -cell_name atrium $::env(OUT)
