set out $::env(FLOW_DIR)
set failures 0

# DESIGN
# The SDC is read as written, not as the flow rewrote it, so that a constraint that matches nothing shows.
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ORFS_RESULTS)/$::env(FLOW_STAGE).odb
puts "ci: reading $::env(FLOW_SDC)"
read_sdc $::env(FLOW_SDC)
puts "ci: read the constraints"

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set report [open $out/unconstrained.txt]
set unconstrained 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+\S} $line]} {
    incr unconstrained
  }
}
close $report
if {$unconstrained > 0} {
  puts "ci: fail, $unconstrained unconstrained endpoints (unconstrained.txt)"
  incr failures
} else {
  puts "ci: pass, no unconstrained endpoint"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    puts "ci: fail, $name is not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: fail, $name lies outside the core"
    incr illegal
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      puts "ci: fail, $name overlaps $other_name"
      incr illegal
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$illegal > 0} {
  incr failures
} else {
  puts "ci: pass, [llength $boxes] macros fixed, inside the core and apart"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "ci: fail, [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
      }
    }
  }
}
# Cells are not on their rows yet after global placement, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "ci: fail, grid of $net: $message"
    incr open_supplies
  }
}
if {$open_supplies > 0} {
  incr failures
} else {
  puts "ci: pass, every supply pin on its net, both grids connected"
}

if {$failures > 0} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all checks passed"
