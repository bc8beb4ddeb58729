set block [ord::get_db_block]

proc ::is_tree_cell {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# Nets of the tree below a net that drive register clock pins, found through the tree's buffers and inverters.
proc ::tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![::is_tree_cell [$inst getMaster]]} {
          set leaf 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {$leaf} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc ::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS
# An SRAM clock pin loads as much as 50 registers, too much for a leaf buffer that already drives its cluster.
# Each SRAM therefore gets a buffer of its own beside the nearest leaf buffer of its clock, fed from the same
# net, so that it is clocked with the registers around it.
set dbu [$block getDbUnitsPerMicron]
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  lassign [::center [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [::tree_leaves [$block findNet $root_name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [::center [[$driver getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  set feed ""
  foreach input [$best getITerms] {
    if {[$input isInputSignal]} {
      set feed [$input getNet]
    }
  }
  $iterm connect $feed
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  lassign [$best getLocation] x y
  insert_buffer -load_pins [get_pins $pin] -buffer_cell [[$best getMaster] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buf$sram_index -net_name sram_clock$sram_index
  incr sram_index
  puts [format "cts: %s fed beside %s, %.1f um away" [string map {\\ ""} $pin] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# SRAM CLOCK GATES
# An SRAM gate stands at its macro's clock pin, often tens of microns from any leaf buffer. Hung on a leaf net,
# it loaded a buffer sized for a cluster of register gates with a long wire, and its SRAM came out later than
# every register. Each gate therefore gets the tree's largest buffer of its own, beside the nearest leaf buffer
# that feeds register gates and fed from the same net, so the SRAM gate is clocked with the register gates.
# Leaves that feed only registers sit a stage deeper and are passed over. A clock without register gates
# takes its nearest leaf buffer.
proc ::feeds_gates {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_buffers [dict create]
foreach entry $::sram_clock_gates {
  set root_name [lindex $entry 1]
  if {[dict exists $leaf_buffers $root_name]} {
    continue
  }
  set all_leaves {}
  set gate_leaves {}
  foreach net [::tree_leaves [$block findNet $root_name]] {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend all_leaves [$driver getInst]
        if {[::feeds_gates $net]} {
          lappend gate_leaves [$driver getInst]
        }
      }
    }
  }
  dict set leaf_buffers $root_name [expr {[llength $gate_leaves] > 0 ? $gate_leaves : $all_leaves}]
}

set gate_feed_cell BUFx12_ASAP7_75t_SL
foreach entry $::sram_clock_gates {
  lassign $entry iterm root_name
  lassign [::center [[$iterm getInst] getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaf_buffers $root_name] {
    lassign [::center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # An inverting leaf would feed the gate the opposite phase.
  if {![string match BUF* [[$best getMaster] getName]]} {
    error "cts: leaf driver [$best getName] of $root_name is not a buffer"
  }
  foreach input [$best getITerms] {
    if {[$input isInputSignal]} {
      $iterm connect [$input getNet]
    }
  }
  set gate_name [string map {\\ ""} [[$iterm getInst] getName]]
  lassign [$best getLocation] x y
  insert_buffer -load_pins [get_pins [[$iterm getInst] getName]/CLK] -buffer_cell $gate_feed_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buf$sram_index -net_name sram_clock$sram_index
  incr sram_index
  puts [format "cts: %s fed beside %s, %.1f um away" $gate_name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# PORT BUFFERS
# A clock port whose net reaches its loads without a cell gets one buffer, since every switching port needs a
# driver of its own. On core_clk and mac_clk that net feeds only the clock controller.
foreach port {core_clk mac_clk hclk ts_clk scan_clk} {
  set net [$block findNet $port]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[::is_tree_cell [[$iterm getInst] getMaster]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set buffer [insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port_buf \
      -net_name ${port}_port]
    set_dont_touch $buffer
    puts "cts: buffer [get_full_name $buffer] at port $port"
  }
}

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival at the registers, so the constraints are read again once
# the tree is built. They go into a mode named func, since the test modes are loaded beside it further down.
# Naming the first mode drops the placement's constraints from the default one.
set ::clock_tree_built 1
set_mode func
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# SCAN INPUTS
# The functional constraints hold scan_in at 0, so the path from each scan input to the head of its chain is
# timed in shift mode alone, and the stages after the tree load func only. For hold repair the scan inputs are
# freed here and timed against the tree of their own chain's domain, from its mean arrival as in shift mode.
# These lines travel with the flow's own constraints into the later stages.
unset_case_analysis [get_ports scan_in*]
foreach {clock chains} {core_clk {0 1 2 3 4 5 6 7} mac_clk {8 9} hclk {10} ts_clk {11}} {
  set ports [get_ports [lmap chain $chains {string cat scan_in \[ $chain \]}]]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $ports
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# HOLD IN THE TEST MODES
# In capture the timestamp register takes ts_value on scan_clk through its test mux, and in shift every chain
# runs on scan_clk, so hold is repaired once more with shift and capture loaded beside func at every corner.
# Hold repair can still spend the setup slack of the worst paths, so the stage fails if any mode loses some.
proc ::mode_slack {mode check} {
  set slacks [lmap scene [get_scenes -modes $mode] {sta::worst_slack -$check -scene [get_name $scene]}]
  return [tcl::mathfunc::min {*}$slacks]
}

set start [clock seconds]
foreach mode {shift capture} {
  set_mode $mode
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  estimate_parasitics -placement
  source [file join [file dirname $::env(FLOW_SDC_FILE)] $mode.sdc]
  set_propagated_clock [all_clocks]
}

# Every register and SRAM must be clocked in the shift analysis that drives hold repair.
source $::env(FLOW_ROOT)/flow/shift_clocks.tcl
set_mode shift
set unclocked [::unclocked_in_shift]
puts "cts: [llength $unclocked] register clock pins unclocked in shift"
if {[llength $unclocked] > 0} {
  error "cts: unclocked in shift: [lrange $unclocked 0 9]"
}

set modes {func shift capture}
set setup_before [lmap mode $modes {::mode_slack $mode max}]
set hold_before [lmap mode $modes {::mode_slack $mode min}]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# A level may let hold repair spend a stated part of the setup slack, FLOW_HOLD_SETUP_LOSS in ps.
set allowed_loss [expr {[info exists ::env(FLOW_HOLD_SETUP_LOSS)] ? $::env(FLOW_HOLD_SETUP_LOSS) : 0}]
set worse {}
foreach mode $modes setup $setup_before hold $hold_before {
  set setup_after [::mode_slack $mode max]
  puts [format "cts: %s setup %.1f ps before, %.1f ps after; hold %.1f ps before, %.1f ps after" $mode $setup \
    $setup_after $hold [::mode_slack $mode min]]
  if {round(10 * $setup_after) < round(10 * ($setup - $allowed_loss))} {
    lappend worse $mode
  }
}
puts "cts: hold repair in the test modes took [expr {[clock seconds] - $start}] s"
if {[llength $worse] > 0} {
  error "cts: hold repair in the test modes cost setup slack in $worse"
}
set_mode func
