source [file join [file dirname [info script]] .. flow scan_domains.tcl]

read_db $::env(ORFS_RESULTS)/$::env(FLOW_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc pass {text} {
  puts "pass: $text"
}

proc fail {text} {
  puts "fail: $text"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# TARGETS
set utilization_low  54.0
set utilization_high 58.0
set aspect_low       1.0
set aspect_high      1.2
set halo_target      2.0
set channel_target   8.0
set band_target      40.0
set top_signal_layer M7
set chain_spread     0.10
set chain_plan {core {0 1 2 3 4 5 6 7} mac {8 9} hclk {10} ts {11}}
set pin_sides {
  west  {mac_rx_* mac_clk mac_rst_n}
  east  {rsm_*}
  south {map_* ahb_* hclk hresetn}
  north {ts_* scan_* test_mode core_clk core_rst_n}
}

# UTILIZATION AND ASPECT
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization >= $utilization_low && $utilization <= $utilization_high} {
  pass [format "utilization %.1f%%" $utilization]
} else {
  fail [format "utilization %.1f%%, outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {$aspect >= $aspect_low && $aspect <= $aspect_high} {
  pass [format "aspect ratio %.3f" $aspect]
} else {
  fail [format "aspect ratio %.3f, outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
}

# MACROS
# Upright, locked, inside the core, and with every pin on the side that the orientation turns to the logic.
set boxes {}
foreach inst $macros {
  set name [::plain_name $inst]
  set box [$inst getBBox]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "$name is $orientation, not upright"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x < $centre} {
      incr west
    } else {
      incr east
    }
  }
  set expected [expr {$orientation eq "MY" ? "east" : "west"}]
  if {($expected eq "west" && $east > 0) || ($expected eq "east" && $west > 0)} {
    fail "$name has pins on both sides"
  }
  dict set pin_side $name $expected
}
if {$failures == 0} {
  pass "[llength $macros] macros upright and locked, pins facing the logic"
}

# Overlaps, and the channel in front of each pin side.
set channel_short 0
foreach first $boxes {
  lassign $first name x0 y0 x1 y1
  if {[dict get $pin_side $name] eq "west"} {
    set channel [list [expr {$x0 - round($channel_target * $dbu)}] $y0 $x0 $y1]
  } else {
    set channel [list $x1 $y0 [expr {$x1 + round($channel_target * $dbu)}] $y1]
  }
  lassign $channel cx0 cy0 cx1 cy1
  if {$cx0 < [$core xMin] || $cx1 > [$core xMax]} {
    fail "$name faces the core edge with no channel"
    incr channel_short
  }
  foreach second $boxes {
    lassign $second other ox0 oy0 ox1 oy1
    if {$other eq $name} {
      continue
    }
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "$name overlaps $other"
    }
    if {$cx0 < $ox1 && $ox0 < $cx1 && $cy0 < $oy1 && $oy0 < $cy1} {
      fail "the pin channel of $name is narrower than $channel_target um ($other)"
      incr channel_short
    }
  }
  set rows_in_channel 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $cx1 && $cx0 < [$row_box xMax] && [$row_box yMin] < $cy1 && $cy0 < [$row_box yMax]} {
      incr rows_in_channel
    }
  }
  if {$rows_in_channel == 0} {
    fail "the pin channel of $name holds no rows"
    incr channel_short
  }
}
if {$channel_short == 0} {
  pass "every pin side faces a channel of $channel_target um with rows"
}

# KEEP-OUTS
# No row may enter a macro's halo.
set halo [expr {round($halo_target * $dbu) - 1}]
set intrusions 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    if {[$row_box xMin] < $x1 + $halo && $x0 - $halo < [$row_box xMax] &&
        [$row_box yMin] < $y1 + $halo && $y0 - $halo < [$row_box yMax]} {
      incr intrusions
    }
  }
}
if {$intrusions == 0} {
  pass "no row inside a $halo_target um macro halo"
} else {
  fail "$intrusions rows reach into a macro halo"
}

# MIDDLE BAND
# The gap between the south and north macro rows, the FIFO aside.
set band_bottom [$core yMin]
set band_top [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach box $boxes {
  lassign $box name x0 y0 x1 y1
  if {[string match u_mac_fifo/* $name]} {
    continue
  }
  if {$y1 <= $middle && $y1 > $band_bottom} {
    set band_bottom $y1
  }
  if {$y0 >= $middle && $y0 < $band_top} {
    set band_top $y0
  }
}
set band [um [expr {$band_top - $band_bottom}]]
if {$band >= $band_target} {
  pass [format "middle band %.2f um high" $band]
} else {
  fail [format "middle band %.2f um high, under %.0f um" $band $band_target]
}

# PIN SIDES AND LAYERS
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer $top_signal_layer] getRoutingLevel]
set misplaced 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ni {M8 M9}} {
          fail "supply port $name has a pin on [[$shape getTechLayer] getName]"
          incr misplaced
        }
        incr supply_pins
      }
    }
    continue
  }
  set side ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_routing} {
        fail "port $name is on [$layer getName], above $top_signal_layer"
        incr misplaced
      }
      set at ""
      if {[$shape xMin] <= [$die xMin]} { set at west }
      if {[$shape xMax] >= [$die xMax]} { set at east }
      if {[$shape yMin] <= [$die yMin]} { set at south }
      if {[$shape yMax] >= [$die yMax]} { set at north }
      if {$at ne $side} {
        fail "port $name is on the $at edge, planned $side"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "signal ports on their planned edges, none above $top_signal_layer, $supply_pins supply pins on M8 and M9"
}
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
if {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> flow_top] && $flow_top eq $top_signal_layer} {
  pass "the flow routes signals up to $flow_top"
} else {
  fail "the flow's top routing layer is not $top_signal_layer"
}

# SCAN CHAINS
# Each chain is followed from its scan input, through repeaters, from QN to the next SI.
proc next_scan_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[::is_repeater [$inst getMaster]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set on_chain [dict create]
set scan_faults 0
dict for {domain chains} $chain_plan {
  set lengths {}
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
      set next [next_scan_pins $net]
      if {[llength $next] != 1} {
        fail "chain $chain splits or stops after $length registers"
        incr scan_faults
        break
      }
      set next [lindex $next 0]
      if {[string match *dbBTerm* $next]} {
        if {[$next getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on [$next getName]"
          incr scan_faults
        }
        set ended 1
        break
      }
      set flop_domain [::clock_domain $next]
      if {$flop_domain ne $domain} {
        fail "chain $chain ($domain) holds [::plain_name $next] of domain '$flop_domain'"
        incr scan_faults
      }
      dict set on_chain [$next getName] $chain
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$ended && $last ne "" && [::synchroniser_first_stage $last $domain]} {
      fail "chain $chain ends on the synchroniser stage [::plain_name $last]"
      incr scan_faults
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || ($longest - $shortest) > $chain_spread * $longest} {
    fail "chains of $domain have lengths $lengths"
    incr scan_faults
  } else {
    puts "note: chains of $domain have lengths $lengths"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[::is_scan_flop [$inst getMaster]] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
  if {[::is_plain_flop [$inst getMaster]] && ![regexp {^u_(core|mac)_occ/} [::plain_name $inst]]} {
    fail "[::plain_name $inst] is a plain register outside the OCCs"
    incr scan_faults
  }
}
if {$unchained > 0} {
  fail "$unchained scan registers are on no chain"
  incr scan_faults
}
if {$scan_faults == 0} {
  pass "[dict size $on_chain] registers on 12 chains, one capture domain each, lengths within 10%"
}

if {$failures > 0} {
  puts "fail: $failures findings"
  exit 1
}
puts "pass: floorplan and scan targets met"
