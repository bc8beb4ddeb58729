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

    # A timer passes no edge through a clock gate whose SE is held at 1, and the mean arrival of a domain can
    # fall on a gated register. At a gated level the shift constraints therefore hold the scan flops' SE pins
    # in place of scan_en, as the flow's own shift analysis does, so that every reference pin stays clocked.
    if {$mode eq "shift" && [info exists ::env(HANDOFF_SHIFT_GATES)] && $::env(HANDOFF_SHIFT_GATES) ne ""} {
      source $::env(HANDOFF_SHIFT_GATES)

      # The port keeps the 3.0 ns budget of the test ports in shift, against the core domain's scan clock, on
      # which most gates stand. Its case analysis moved to the scan flops only for the timer's sake: the tester
      # changes scan_en only while scan_clk is parked low (Belel-URX specification, section Tester sequence), so
      # no shift edge meets a change and its paths into the gates and the OCC synchronisers are not timed.
      set scan_enable_arrival [at_mean_arrival scan_clk_core]
      set_input_delay {*}$scan_enable_arrival -max 3000 [get_ports scan_en]
      set_input_delay {*}$scan_enable_arrival -min 0 [get_ports scan_en]
      set_false_path -from [get_ports scan_en]
    }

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
