set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0

# DESIGN
set libraries [expr {$corner eq "slow" ? $::env(FLOW_SLOW_LIBS) : $::env(FLOW_FAST_LIBS)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(FLOW_ROOT)/flow/set_rc.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# CLOCK DOMAINS
# Each register belongs to the tree of the clock select that it is behind. The clock controller's own
# registers hang on the raw port net, ahead of the gate, and are reported apart.
set tree_roots {
  u_core_occ/u_clock_select core_clk
  u_mac_occ/u_clock_select  mac_clk
  u_hclk_mux/u_clock_select hclk
  u_ts_mux/u_clock_select   ts_clk
}
set net_domain [dict create]

# Nets below a clock gate, so that each domain can tell its gated sinks.
set net_gated [dict create]

proc domain_of {pin} {
  global net_domain net_gated tree_roots
  set net [get_nets -quiet -of_objects $pin]
  set visited {}
  set below_gate {}
  while {$net ne ""} {
    set name [get_full_name $net]
    if {[dict exists $net_domain $name]} {
      set domain [dict get $net_domain $name]
      if {[dict get $net_gated $name]} {
        set below_gate $visited
      }
      break
    }
    lappend visited $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set domain "[get_full_name [get_ports -quiet -of_objects $net]] port"
      break
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $tree_roots $cell_name]} {
      set domain [dict get $tree_roots $cell_name]
      break
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      set below_gate $visited
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
      set domain "$cell_name output"
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  foreach name $visited {
    dict set net_domain $name $domain
    dict set net_gated $name [expr {[lsearch -exact $below_gate $name] >= 0}]
  }
  return $domain
}

proc gated {pin} {
  global net_gated
  set name [get_full_name [get_nets -of_objects $pin]]
  return [expr {[dict exists $net_gated $name] && [dict get $net_gated $name]}]
}

# The timer lists only the read clock of a two-clock macro among the register clock pins, so every SRAM clock
# pin is added by name.
set sinks [dict create]
set clock_pins [all_registers -clock_pins]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] -filter "name =~ *clk"] {
  lappend clock_pins $pin
}
foreach pin [lsort -unique $clock_pins] {
  dict lappend sinks [domain_of $pin] $pin
}

# BAD INPUT
# With CHECK_CLOCKS_BAD set, one sink of the core tree is moved onto the raw port net, so the check must fail on skew.
if {[info exists ::env(CHECK_CLOCKS_BAD)]} {
  set moved [lindex [dict get $sinks core_clk] 0]
  set block [ord::get_db_block]
  set iterm [$block findITerm [get_full_name $moved]]
  $iterm disconnect
  $iterm connect [$block findNet core_clk]
  puts "clocks: [get_full_name $moved] moved onto the core_clk port net"
}

# INSERTION DELAY AND SKEW
# Arrivals are the late ones of the mode's own clock at each sink, with the constraints' derates.
set failed 0
foreach domain [lsort [dict keys $sinks]] {
  set pins [dict get $sinks $domain]
  set latest ""
  set earliest ""
  set worst_slew 0.0
  set clock_names {}
  set gated_sinks 0
  foreach pin $pins {
    incr gated_sinks [gated $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      continue
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    foreach clock [get_property $pin clocks] {
      set name [get_property $clock name]
      if {[lsearch -exact $clock_names $name] < 0} {
        lappend clock_names $name
      }
    }
  }
  if {$latest eq ""} {
    puts [format "clocks: %-7s %-4s %-22s %5d sinks, no clock in this mode" $mode $corner $domain [llength $pins]]
    continue
  }
  set skew [expr {$latest - $earliest}]
  set verdict pass
  set limits ""
  if {[string match "* port" $domain] || [string match "* output" $domain]} {
    set verdict note
  } else {
    if {$skew > $skew_limit} {
      set verdict fail
    }
    set limits " skew limit $skew_limit"
    if {[lsearch -exact {core_clk mac_clk} $domain] >= 0 && [lsearch -exact $clock_names $domain] >= 0} {
      append limits ", insertion limit $insertion_limit"
      if {$latest > $insertion_limit} {
        set verdict fail
      }
    }
  }
  if {$verdict eq "fail"} {
    incr failed
  }
  puts [format "clocks: %-7s %-4s %-22s %5d sinks (%d gated) on %s, insertion %.1f ps, skew %.1f ps, slew %.1f ps,%s: %s" \
    $mode $corner $domain [llength $pins] $gated_sinks [join $clock_names ,] $latest $skew $worst_slew $limits $verdict]
  puts "clocks:   latest $latest_pin, earliest $earliest_pin"
}

if {$failed > 0} {
  puts "clocks: fail, $failed domains over their limits in $mode at $corner"
  exit 1
}
puts "clocks: pass, $mode at $corner"
