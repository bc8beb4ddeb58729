global die_left die_bottom die_right die_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# SPANS
# Found from the placed macros: the band between the two macro rows, the session block at the north-west
# corner and the grant and buffer columns at the east.
set halo 2.0
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top    [expr {[$core yMax] / double($dbu)}]
set west_block_end   $core_left
set east_block_start $core_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {![string match u_mac_fifo/* $name]} {
    if {[$box yMax] < $middle} {
      set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $halo)}]
    } else {
      set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $halo)}]
    }
  }
  if {[string match u_session/* $name]} {
    set west_block_end [expr {max($west_block_end, $x1 + $halo)}]
  }
  if {[string match u_grant_store/* $name] || [string match u_burst_buffer/* $name]} {
    set east_block_start [expr {min($east_block_start, $x0 - $halo)}]
  }
}

# Ports of a group in bus order, each matched once.
proc group_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
        lappend found $name
      }
    }
  }
  return [lsort -dictionary $found]
}

# Spreads a group evenly along one edge between two positions, alternating between the given layers.
proc spread_pins {edge from to layers patterns} {
  set ports [group_ports $patterns]
  set count [llength $ports]
  if {$count == 0} {
    error "pins: no port matches $patterns"
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list $::die_left $position] }
      east  { set location [list $::die_right $position] }
      south { set location [list $position $::die_bottom] }
      north { set location [list $position $::die_top] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge from [format %.1f $from] to [format %.1f $to] um"
}

# WEST
# MAC bus across the middle band in front of the FIFO, its clock and reset just below it.
spread_pins west $band_bottom $band_top {M4 M6} {mac_rx_valid mac_rx_sop mac_rx_eop mac_rx_empty* mac_rx_error mac_rx_data*}
spread_pins west [expr {$band_bottom - 2.0}] $band_bottom {M4} {mac_clk mac_rst_n}

# EAST
# Reassembly link in the middle band, in front of release.
spread_pins east $band_bottom $band_top {M4 M6} {rsm_valid rsm_ready rsm_desc* rsm_data*}

# SOUTH
# AHB-Lite under the register block, the MAP link next to the grant banks.
set south_middle [expr {($west_block_end + $east_block_start) / 2}]
spread_pins south [expr {$core_left + 2.0}] [expr {$south_middle - 1.0}] {M5} {hclk hresetn ahb_*}
spread_pins south [expr {$south_middle + 1.0}] $east_block_start {M5} {map_*}

# NORTH
# Timestamp, test and the core clock between the session contexts and the burst buffer.
spread_pins north $west_block_end $east_block_start {M5} \
  {core_clk core_rst_n ts_clk ts_rst_n ts_value* scan_clk test_mode scan_en scan_in* scan_out*}
