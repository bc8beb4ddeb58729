set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units, so the LVT base comes first and the macros last.
foreach vt {LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the scan swap. Only the clock-gated level
# may infer clock gates.
set clock_gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)}]
if {$clock_gating} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DHLx* DLLx*}
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DHLx* DLLx*}
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# REGISTERS
# Registers stay one to one with the RTL, in their own polarity, so that equivalence and the RTL checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_flatten_separator /

# CLOCK GATES
# An inferred gate drives at most one leaf cluster of the clock tree (24 registers in the released 64-channel
# tree), so that it stands in place of a leaf buffer. Banks of fewer than eight registers keep their
# multiplexers, and the clock controllers and synchronisers are never gated. The test enable is tied low
# here and goes onto scan_en when the flow inserts scan.
if {$clock_gating} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8 -max_bits 24 \
    -except {u_core_occ/* u_mac_occ/* u_*sync*/* */u_*sync*/*}
}

# DESIGN
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $::env(SYNTH_TOP) -parameter CHANNELS=$::env(SYNTH_CHANNELS) {*}$defines -unit_per_file {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
if {$clock_gating} {
  write_hints $out/stages
}

# RESULTS
write_netlist $out/$::env(SYNTH_TOP).v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
