source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN PLAN
# Chains 0 to 7 are core_clk, 8 and 9 mac_clk, 10 hclk, 11 ts_clk.
set chain_plan {core {0 1 2 3 4 5 6 7} mac {8 9} hclk {10} ts {11}}
set stripe_height [expr {10.0 * $dbu}]

# REGISTERS BY DOMAIN
set registers [dict create core {} mac {} hclk {} ts {}]
foreach inst [$block getInsts] {
  if {![::is_scan_flop [$inst getMaster]]} {
    continue
  }
  set domain [::clock_domain $inst]
  if {$domain eq ""} {
    error "scan stitch: [::plain_name $inst] is a scan register outside every capture domain"
  }
  dict lappend registers $domain $inst
}

# Serpentine order over stripes of the domain's placement, so that each chain stays in one region.
proc ::serpentine {insts stripe_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / $stripe_height)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach entry $sorted {
    lappend order [lindex $entry 3]
  }
  return $order
}

# A synchroniser's first stage is followed by its own second stage, so that a chain never ends on it and the
# first stage still drives a single register.
proc ::keep_stages_together {order domain} {
  set second_of [dict create]
  set seconds [dict create]
  foreach inst $order {
    if {[::synchroniser_first_stage $inst $domain]} {
      set loads [::data_loads $inst]
      if {[llength $loads] == 1} {
        dict set second_of [$inst getName] [lindex $loads 0]
        dict set seconds [[lindex $loads 0] getName] 1
      }
    }
  }
  set moved {}
  foreach inst $order {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    lappend moved $inst
    if {[dict exists $second_of $name]} {
      lappend moved [dict get $second_of $name]
    }
  }
  puts "scan stitch: [dict size $second_of] synchroniser stages of $domain kept with their second stage"
  return $moved
}

# Net that a chain can take from a scan input: the port's own net, or the output of its port buffer.
proc ::scan_input_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[::is_repeater [$buffer getMaster]] && [string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The pin that receives the chain's last register: the port, or the input of its port buffer, in place of
# the constant that the RTL ties to it.
proc ::scan_output_pin {bterm} {
  lassign [::net_driver [$bterm getNet]] kind driver
  if {$kind eq "iterm" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc ::output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Removes a tie cell that no longer drives anything.
proc ::drop_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  lassign [::net_driver $net] kind driver
  if {$kind eq "iterm" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

# The domain's last chain ends on the last register of the order. A first stage there, which has no second
# stage to follow it (a held crossing into an output register), moves back to the nearest place where it
# splits no pair of stages.
proc ::end_off_first_stage {order domain} {
  while {[llength $order] > 2 && [::synchroniser_first_stage [lindex $order end] $domain]} {
    set last [lindex $order end]
    set order [lrange $order 0 end-1]
    set place [expr {[llength $order] - 1}]
    while {$place > 1 && ([::synchroniser_first_stage [lindex $order $place] $domain] \
        || [::synchroniser_first_stage [lindex $order [expr {$place - 1}]] $domain])} {
      incr place -1
    }
    set order [linsert $order $place $last]
    puts "scan stitch: [::plain_name $last] moved off the end of the $domain order"
  }
  return $order
}

# STITCH
dict for {domain chains} $chain_plan {
  set order [::keep_stages_together [::serpentine [dict get $registers $domain] $stripe_height] $domain]
  set order [::end_off_first_stage $order $domain]
  set count [llength $order]
  set chain_count [llength $chains]
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set end [expr {($index + 1) * $count / $chain_count}]
    if {$index < $chain_count - 1} {
      while {$end < $count && [::synchroniser_first_stage [lindex $order [expr {$end - 1}]] $domain]} {
        incr end
      }
    }
    set members [lrange $order $start [expr {$end - 1}]]

    set previous_net [::scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous_net
      set previous_net [::output_net $inst]
    }

    set pin [::scan_output_pin [$block findBTerm "scan_out\[$chain\]"]]
    set old_net [$pin getNet]
    $pin disconnect
    $pin connect $previous_net
    ::drop_tie $old_net
    puts "scan stitch: chain $chain ($domain) [llength $members] registers, from\
      [::plain_name [lindex $members 0]] to [::plain_name [lindex $members end]]"
    set start $end
  }
}
