set results $::env(ORFS_RESULTS)
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_DIR)

# DESIGN
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $results/$stage.odb
source $::env(FLOW_ROOT)/flow/set_rc.tcl

# Placed stages are timed on estimated wires with ideal clocks. Behind the tree the functional constraints
# are read as the sign-off reads them, so that the port budgets count from the tree's mean arrival.
set step [string index $stage 0]
if {$step >= 4} {
  set ::clock_tree_built 1
  source $::env(FLOW_ROOT)/constraints/func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $results/2_floorplan.sdc
}
if {$step <= 4} {
  estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/$stage.spef
  read_spef $out/$stage.spef
}

# VIEWS
write_def $out/$stage.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$stage.v

# TIMING
# Setup and hold at both corners, with 5% on-chip variation.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach corner {slow fast} {
  foreach check {max min} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    foreach clock {core_clk mac_clk hclk ts_clk scan_clk} {
      if {[llength [get_clocks -quiet $clock]] == 0} {
        continue
      }
      set worst [find_timing_paths -path_group $clock -path_delay $check -sort_by_slack -group_path_count 1 -corner $corner]
      if {[llength $worst] == 0} {
        continue
      }
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -path_group $clock -path_delay $check -sort_by_slack -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0 -corner $corner] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
      }
      puts [format "report: %s %s %s WNS %.1f ps TNS %.1f ps, %d failing" $clock $kind $corner \
        [get_property $worst slack] $tns $failing]
    }
  }
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $out/${stage}_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# WORST PATHS BY UNIT
# The worst setup path that ends in each unit, from the 5,000 worst endpoints.
set unit_worst [dict create]
foreach path [find_timing_paths -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 -corner slow] {
  set end [get_full_name [get_property $path endpoint]]
  set unit [expr {[string first / $end] < 0 ? "outputs" : [lindex [split $end /] 0]}]
  if {![dict exists $unit_worst $unit]} {
    dict set unit_worst $unit [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
  }
}
dict for {unit worst} $unit_worst {
  lassign $worst slack start end
  puts [format "report: unit %-16s %8.1f ps  %s -> %s" $unit $slack $start $end]
}

# CLOCK GATE ENABLES
# The worst setup paths into the enables of the functional clock gates at the slow corner, which lose the time
# by which a gate is clocked ahead of its registers.
set enable_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"] {
  if {![string match u_*_occ/* [get_full_name $pin]]} {
    lappend enable_pins $pin
  }
}
if {[llength $enable_pins] > 0} {
  set enable_paths [find_timing_paths -to $enable_pins -path_delay max -sort_by_slack -group_path_count 5 \
    -endpoint_path_count 1 -corner slow]
  foreach path $enable_paths {
    puts [format "report: enable %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts "report: [llength $enable_pins] clock gate enables timed"
}

# AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^(SDFH|DFFHQN|DFFLQN)} [$master getName]]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "report: %d cells, %d registers, %.1f%% SLVT, cell area %.1f um2, macro area %.1f um2" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $cell_area $macro_area]
puts [format "report: core %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# GRANT BANK WIRE
# Manhattan distance from each grant bank's read data pins to the registers that they reach through logic
# alone, by register group, against the 110 um allowance of the refill path.
proc ::plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc bank_reach {macro} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [dict create]
  foreach iterm [$macro getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nets [list [$iterm getNet]]
    set seen [dict create]
    set depth 0
    while {[llength $nets] > 0 && $depth < 12} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[regexp {^(SDFH|DFFHQN)} [$master getName]]} {
            set group [regsub -all {\[[0-9]+\]|\$.*$} [::plain_name $inst] ""]
            set box [$inst getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) \
              + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
            if {![dict exists $reach $group] || [dict get $reach $group] < $distance} {
              dict set reach $group $distance
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
              dict set seen [[$output getNet] getName] 1
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
      incr depth
    }
  }
  return $reach
}

foreach inst [$block getInsts] {
  set name [::plain_name $inst]
  if {[string match u_grant_store/* $name] && [[$inst getMaster] isBlock]} {
    dict for {group distance} [bank_reach $inst] {
      puts [format "report: grant wire %-32s %6.1f um to %s" [regsub {/u_macro$} $name ""] $distance $group]
    }
  }
}

# GRANT BANK READ PATHS
# The worst setup path through each bank's read data at the slow corner, the look-ahead gather from every bank.
foreach inst [$block getInsts] {
  set name [::plain_name $inst]
  if {[string match u_grant_store/* $name] && [[$inst getMaster] isBlock]} {
    set path [find_timing_paths -through [get_pins $name/rd_out*] -path_delay max -group_path_count 1 -corner slow]
    if {[llength $path] == 0} {
      puts "report: grant read [regsub {/u_macro$} $name ""] has no timed path"
      continue
    }
    puts [format "report: grant read %-32s %6.1f ps to %s" [regsub {/u_macro$} $name ""] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
