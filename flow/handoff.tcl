set results $::env(ORFS_RESULTS)
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

switch $step {
  layout {
    # PARASITICS AND ABSTRACT
    # The kit has one set of extraction rules, so this one extraction serves both RC corners.
    read_db $results/6_final.odb
    extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
    write_spef $out/belel_urx_rcmax.spef
    write_abstract_lef -bloat_occupied_layers $out/belel_urx.lef
  }

  sdc {
    # MODE CONSTRAINTS
    # write_sdc gives every port budget its clock, reference pin and number. The session holds the slow corner
    # alone, since with both loaded every driving cell is written with the slow library's name.
    set mode $::env(HANDOFF_MODE)
    foreach lib $::env(FLOW_SLOW_LIBS) {
      read_liberty $lib
    }
    read_db $results/6_final.odb
    read_spef $out/belel_urx_rcmax.spef

    set ::clock_tree_built 1
    source $::env(FLOW_ROOT)/constraints/$mode.sdc

    write_sdc $out/belel_urx_$mode.sdc
  }

  model {
    # TIMING MODEL
    # One corner a session, so that every arc of the model comes from that corner alone. The constraints have no
    # driving cells, which would otherwise be counted into every arc from an input.
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set libraries [expr {$corner eq "slow" ? $::env(FLOW_SLOW_LIBS) : $::env(FLOW_FAST_LIBS)}]
    set spef [expr {$corner eq "slow" ? "rcmax" : "rcmin"}]
    foreach lib $libraries {
      read_liberty $lib
    }
    read_db $results/6_final.odb
    read_spef $out/belel_urx_$spef.spef

    read_sdc $::env(HANDOFF_MODEL_SDC)
    write_timing_model -library_name belel_urx_${mode}_$corner -cell_name belel_urx $out/belel_urx_${mode}_$corner.lib
  }

  default {
    error "unknown hand-off step $step"
  }
}
