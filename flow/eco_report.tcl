# Timing of the patch on the final layout in one mode: the worst setup and hold paths through its cells at both
# corners, with the design's worst slacks beside them.
set results $::env(ORFS_RESULTS)
set mode $::env(ECO_MODE)

define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/6_final.odb
source $::env(FLOW_ROOT)/flow/set_rc.tcl
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PATCH PINS
set patch_pins {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[string match eco_* $name] || [string match {u_correlate/pend_*} $name]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      lappend patch_pins $pin
    }
  }
}
puts "eco-report: [llength $patch_pins] output pins of the patch"

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set ::clock_tree_built 1
source $::env(FLOW_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set setup [find_timing_paths -path_delay max -corner $corner -sort_by_slack -group_path_count 1]
  set hold [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1]
  set patch_setup {}
  set patch_hold {}
  if {[llength $patch_pins] > 0} {
    set patch_setup [find_timing_paths -through $patch_pins -path_delay max -corner $corner -sort_by_slack \
      -group_path_count 1]
    set patch_hold [find_timing_paths -through $patch_pins -path_delay min -corner $corner -sort_by_slack \
      -group_path_count 1]
  }
  puts "eco-report: $mode $corner setup [slack_of $setup] hold [slack_of $hold] patch setup [slack_of $patch_setup] patch hold [slack_of $patch_hold] ps"
}
# The base database has no patch, and gives the figures before the ECO.
if {[llength $patch_pins] > 0} {
  puts "eco-report: worst $mode setup path through the patch at the slow corner"
  report_checks -through $patch_pins -path_delay max -corner slow -fields {fanout cap slew} -digits 1
  puts "eco-report: worst $mode hold path through the patch at the fast corner"
  report_checks -through $patch_pins -path_delay min -corner fast -digits 1
}
