# The router's own commands of the ECO route stage, sourced by flow/eco_route.tcl.

# The first call opens an edit session on the routed design, whose changed nets the second call routes.
proc eco_route_open {} {
  puts "eco: before the edits [follow_edits]"
}

proc eco_route_close {reports} {
  puts "eco: after the route [follow_edits -detailed -route_args {-or_seed 1}]"
  detailed_route -check_only -output_drc $reports/eco_route_drc.rpt -verbose 1
  puts "eco: [check_wiring] wiring faults"
}
