# DESIGN
# The router orders and spaces nets by their slack, and without timing it could not close the patch's region
# (about 3,000 violations left, none with it), so both corners and the functional constraints are read.
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_DB)
source $::env(FLOW_ROOT)/flow/set_rc.tcl
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ECO_ROUTE_HOOK)

# EDIT SESSION
# The patch was made in the session before, so its pins are joined again inside this one, which tells the router
# which nets changed. The nets that lost a pin lose their wires too, and every other wire stays.
set file [open $::env(ECO_IN_DB).rerouted]
set rerouted [split [string trim [read $file]] \n]
close $file

eco_route_open
set joined 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match eco_* $name] && ![string match u_correlate/pend_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
    incr joined
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $net
  dict set touched $name 1
}
puts "eco: $joined patch pins joined again, [llength $rerouted] nets lost their wires, [dict size $touched] nets touched"

# ROUTE
eco_route_close $::env(ECO_REPORTS)
set antenna_nets [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]
puts "eco: $antenna_nets nets break the antenna rules"

# FILL
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement

set file [open $::env(ECO_REPORTS)/eco_touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $::env(ECO_OUT_DB)
