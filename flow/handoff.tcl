set results $::env(ORFS_RESULTS)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# One corner a session, so that every arc of the model comes from that corner alone.
set libraries [expr {$corner eq "slow" ? $::env(FLOW_SLOW_LIBS) : $::env(FLOW_FAST_LIBS)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# The model is written from the functional constraints without the input driving cells, which would
# otherwise be counted into every arc from an input.
set ::clock_tree_built 1
source $out/belel_urx_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name belel_urx_$corner -cell_name belel_urx $out/belel_urx_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/belel_urx.lef
}
