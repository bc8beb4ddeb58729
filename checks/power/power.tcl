set run $::env(POWER_RUN)
set results $::env(ORFS_RESULTS)
set work $::env(POWER_WORK)
set min_annotated_pct 50.0
set start [clock seconds]
if {![file exists $::env(POWER_VCD)]} {
  puts "power: fail, $run: no activity file $::env(POWER_VCD)"
  exit 1
}

# The requirements' SRAM powers, in mW per macro, are added whatever the activity.
set sram_figure_mw {fakeram_256x64 1.5 fakeram_256x128 3.0 fakeregfile_128x64 1.0}

# DESIGN
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty $lib
}
# The database of the flow has a newer schema than OpenROAD reads, so the routed DEF is read on the kit's LEF.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
  read_lef $lef_dir/$lef.lef
}
foreach macro [dict keys $sram_figure_mw] {
  read_lef $lef_dir/$macro.lef
}
read_def $results/6_final.def
set block [ord::get_db_block]

# The routed SPEF of the flow is read where it exists, or else the final layout is extracted here.
if {[file exists $results/6_final.spef]} {
  set spef $results/6_final.spef
} else {
  set spef $work/6_final.spef
  source $::env(FLOW_ROOT)/flow/set_rc.tcl
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
puts "power: $run parasitics from $spef"

# ACTIVITY
# The simulation writes the value of every net of the netlist, and the timing tool takes activity by cell pin.
# So the header of the VCD file is written again here: each cell's output pin is declared under the code of the
# net that it drives, and the value changes are copied as they are. The input pins then take the activity of
# their nets' drivers. Instance names carry the hierarchy character, which must be escaped in a scope name.
proc plain {name} {
  return [string map {\\ ""} $name]
}

set vcd_in [open $::env(POWER_VCD)]
set scope {}
set net_code [dict create]
set port_vars {}
while {[gets $vcd_in line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\$enddefinitions} $line]} {
    break
  } elseif {[regexp {^\$timescale\s+(.*)\s+\$end} $line -> timescale]} {
  } elseif {[regexp {^\$scope\s+\S+\s+(\S+)\s+\$end} $line -> name]} {
    lappend scope $name
  } elseif {[regexp {^\$upscope} $line]} {
    set scope [lrange $scope 0 end-1]
  } elseif {[join $scope /] eq $::env(POWER_SCOPE) &&
            [regexp {^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(\s+\[[0-9:]+\])?\s+\$end} $line -> width code name]} {
    set name [plain $name]
    if {$width == 1} {
      dict set net_code $name $code
    }
    if {[$block findBTerm $name] ne "NULL" || [$block findBTerm ${name}\[0\]] ne "NULL"} {
      lappend port_vars $line
    }
  }
}
if {![info exists timescale] || [dict size $net_code] == 0} {
  puts "power: fail, $run: no nets under the scope $::env(POWER_SCOPE) in $::env(POWER_VCD)"
  exit 1
}

set vcd_file $work/activity_pins.vcd
set vcd_out [open $vcd_file w]
puts $vcd_out "\$timescale $timescale \$end"
foreach name [split $::env(POWER_SCOPE) /] {
  puts $vcd_out "\$scope module $name \$end"
}
puts $vcd_out [join $port_vars "\n"]
set drivers 0
set declared 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr drivers
    set net [plain [[$iterm getNet] getName]]
    if {[dict exists $net_code $net]} {
      lappend pins "\$var wire 1 [dict get $net_code $net] [[$iterm getMTerm] getName] \$end"
      incr declared
    }
  }
  if {[llength $pins]} {
    puts $vcd_out "\$scope module [string map {/ \\/} [plain [$inst getName]]] \$end"
    puts $vcd_out [join $pins "\n"]
    puts $vcd_out "\$upscope \$end"
  }
}
foreach name [split $::env(POWER_SCOPE) /] {
  puts $vcd_out "\$upscope \$end"
}
puts $vcd_out "\$enddefinitions \$end"
fcopy $vcd_in $vcd_out
close $vcd_in
close $vcd_out

read_vcd -scope $::env(POWER_SCOPE) $vcd_file
file delete $vcd_file
report_activity_annotation -report_annotated > $work/annotation.txt
set annotated [dict create]
set fh [open $work/annotation.txt]
while {[gets $fh line] >= 0} {
  if {[regexp {^\s+vcd\s+(\S+)$} $line -> pin]} {
    dict set annotated [plain $pin] 1
  } elseif {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
    set counts($origin) $count
  }
}
close $fh

# A net counts as annotated when the pin that drives it has its activity from the VCD file.
set nets 0
set nets_annotated 0
set fh [open $work/unannotated.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      incr nets
      if {[dict exists $annotated $pin]} {
        incr nets_annotated
      } else {
        puts $fh "[plain [$net getName]] $pin"
      }
      break
    }
  }
}
close $fh
set annotated_pct [expr {$nets ? 100.0 * $nets_annotated / $nets : 0.0}]
set vcd_pins [expr {[info exists counts(vcd)] ? $counts(vcd) : 0}]
puts [format "power: %s annotated %d of %d nets driven by cells (%.1f%%), %d of %d drivers declared, %d pins in all" \
  $run $nets_annotated $nets $annotated_pct $declared $drivers $vcd_pins]

# CLOCK NETWORK
# Every cell that a clock port reaches without passing a register or a macro belongs to the clock network: tree
# buffers and inverters, the clock gates, and the OCC and test clock muxes. The select inverters of the muxes
# are driven by flops, so they are added by name.
set clock_cells [dict create]
set clock_nets [dict create]
set queue {}
foreach port {core_clk mac_clk hclk ts_clk scan_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}

proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

for {set i 0} {$i < [llength $queue]} {incr i} {
  set net [lindex $queue $i]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {![$iterm isInputSignal] || [is_sink $inst] || [dict exists $clock_cells $name]} {
      continue
    }
    dict set clock_cells $name 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
foreach inst $cells {
  set name [plain [$inst getName]]
  if {[regexp {^u_(core_occ|mac_occ|hclk_mux|ts_mux)/} $name] && ![is_sink $inst]} {
    dict set clock_cells $name 1
  }
}

# CELL GROUPS AND UNITS
# A register or an OCC cell belongs to the unit of its name. A clock cell without a unit in its name belongs to
# the unit that holds most of the registers and macros on its output, and to the upper tree when it drives
# only other clock cells.
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)/} $name -> unit]} {
    return $unit
  }
  return ""
}

set group_of [dict create]
set unit_of_inst [dict create]
set macro_type [dict create]
set kinds [dict create]
foreach inst $cells {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set group macro
    dict set macro_type $name $master
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[is_sink $inst]} {
    set group register
  } else {
    set group combinational
  }
  dict set group_of $name $group
  set unit [unit_of $name]
  if {$group eq "clock" && $unit eq ""} {
    set sinks [dict create]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [is_sink $sink]} {
          dict incr sinks [unit_of [plain [$sink getName]]]
        }
      }
    }
    set unit "upper tree"
    set most 0
    dict for {sink_unit count} $sinks {
      if {$count > $most} {
        set unit [expr {$sink_unit eq "" ? "other" : $sink_unit}]
        set most $count
      }
    }
  } elseif {$unit eq ""} {
    set unit other
  }
  dict set unit_of_inst $name $unit
  if {$group eq "clock"} {
    dict incr kinds [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
  }
}
puts "power: $run clock network of [dict size $clock_cells] cells on [dict size $clock_nets] nets ($kinds)"

# POWER BY INSTANCE
# The timing tool's own report comes first, because it propagates the activity for the whole design once. Each
# instance then carries its internal power, the switching power of the nets that it drives, and its leakage.
report_power -digits 6 > $work/report_power.txt
set tool_groups {}
set fh [open $work/report_power.txt]
foreach line [split [read $fh] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    lappend tool_groups [string tolower $group] [format %.3f [expr {1000.0 * $watts}]]
  }
}
close $fh
puts "power: $run timing tool's own groups, mW: $tool_groups"

set scene [sta::cmd_scene]
set sums [dict create]
set missing 0
proc add {key values} {
  global sums
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] cells internal switching leakage total
  lassign $values add_internal add_switching add_leakage add_total
  dict set sums $key [list [expr {$cells + 1}] [expr {$internal + $add_internal}] \
    [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}] [expr {$total + $add_total}]]
}

foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  if {![dict exists $group_of $name]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} {
      incr missing
    }
    continue
  }
  set values {}
  foreach watts [sta::instance_power $inst $scene] {
    lappend values [expr {1000.0 * $watts}]
  }
  set group [dict get $group_of $name]
  set unit [dict get $unit_of_inst $name]
  add [list group $group] $values
  add [list all block] $values
  if {$group eq "macro"} {
    add [list macro $name] $values
    add [list macro_type [dict get $macro_type $name]] $values
  } else {
    add [list all standard] $values
  }
  if {$group eq "register" || $group eq "clock"} {
    add [list unit_$group $unit] $values
  }
}
if {$missing > 0} {
  puts "power: fail, $run: $missing instances of the timing tool are not in the database"
  exit 1
}

# REPORT
set csv [open $work/power.csv w]
puts $csv "run,kind,name,cells,internal_mw,switching_mw,leakage_mw,total_mw"
proc row {label key {show 1}} {
  global sums csv run
  lassign [dict get $sums $key] cells internal switching leakage total
  if {$show} {
    puts [format "power: %-9s %-28s %6d %9.3f %9.3f %9.3f %9.3f" $run $label $cells $internal $switching $leakage \
      $total]
  }
  puts $csv [format "%s,%s,%s,%d,%.4f,%.4f,%.4f,%.4f" $run [lindex $key 0] [lindex $key 1] $cells $internal \
    $switching $leakage $total]
}

set figures 0.0
set macros 0
dict for {type count} [dict filter $sums key {macro_type *}] {
  set figure [expr {[dict get $sram_figure_mw [lindex $type 1]] * [lindex $count 0]}]
  dict set sums [list sram_figure [lindex $type 1]] [list [lindex $count 0] 0.0 0.0 0.0 $figure]
  set figures [expr {$figures + $figure}]
  incr macros [lindex $count 0]
}
dict set sums {sram_figure all} [list $macros 0.0 0.0 0.0 $figures]
lassign [dict get $sums {all block}] cells internal switching leakage liberty_total
dict set sums {total block} [list $cells $internal $switching $leakage [expr {$liberty_total + $figures}]]

puts [format "power: %-9s %-28s %6s %9s %9s %9s %9s" $run "group, mW at SS" cells internal switching leakage total]
row "clock network" {group clock}
row "registers" {group register}
row "combinational" {group combinational}
row "macros, Liberty" {group macro}
row "SRAM figures" {sram_figure all}
row "block" {total block}
row "standard cells" {all standard}
set leakage {}
foreach key {{all block} {all standard} {group macro}} {
  lappend leakage [lindex [dict get $sums $key] 3]
}
puts [format "power: %-9s leakage %.3f mW, standard cells %.3f, macros %.3f" $run {*}$leakage]
foreach type [lsort [dict keys $sram_figure_mw]] {
  if {[dict exists $sums [list macro_type $type]]} {
    row "$type, Liberty" [list macro_type $type]
    row "$type, figure" [list sram_figure $type]
  }
}
foreach kind {unit_register unit_clock} {
  set ranked {}
  dict for {key values} [dict filter $sums key [list $kind *]] {
    lappend ranked [list [lindex $values 4] $key]
  }
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set key [lindex $entry 1]
    row "[string range $kind 5 end] [lindex $key 1]" $key
  }
}
# The SRAM instances go to the table file only.
foreach key [lsort [dict keys [dict filter $sums key {macro *}]]] {
  row "macro [lindex $key 1]" $key 0
}
close $csv

if {$annotated_pct < $min_annotated_pct} {
  puts [format "power: fail, %s: only %.1f%% of the nets have activity from the VCD file" $run $annotated_pct]
  exit 1
}
puts "power: $run report [expr {[clock seconds] - $start}] s"
puts "power: $run pass"
