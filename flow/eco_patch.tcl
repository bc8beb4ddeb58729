read_db $::env(ECO_BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# LOOKUPS
# Registers keep their RTL names, with the synthesis suffix after the dollar sign. The database escapes the
# hierarchy separator and the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The source of a net through buffers and inverters, and the number of inversions on the way.
proc source_net {net {inversions_var ""}} {
  if {$inversions_var ne ""} {
    upvar $inversions_var inversions
  }
  set inversions 0
  while {1} {
    set inst [driver $net]
    if {$inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $net
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [pin_net $inst A]
  }
}

# The net on which a register's next-state gate reads the load value, in true polarity. The load register's
# output is inverted, so the net is found an odd number of inversions from it.
proc load_net {reg load_reg} {
  set gate [driver [pin_net [register $reg] D]]
  set load_n [pin_net [register $load_reg] QN]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[source_net $net inversions] eq $load_n && $inversions % 2 == 1} {
      return $net
    }
  }
  error "eco: $reg does not load $load_reg"
}

# Sources of a register's next-state gate that are logic, not register outputs.
proc logic_sources {reg} {
  set gate [driver [pin_net [register $reg] D]]
  set found {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [source_net [$iterm getNet]]
    set inst [driver $net]
    if {$inst ne "" && ![is_register $inst] && [lsearch -exact $found [$net getName]] < 0} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc common {lists} {
  set result [lindex $lists 0]
  foreach list [lrange $lists 1 end] {
    set kept {}
    foreach item $result {
      if {[lsearch -exact $list $item] >= 0} {
        lappend kept $item
      }
    }
    set result $kept
  }
  return $result
}

proc one_net {names what} {
  if {[llength $names] != 1} {
    error "eco: expected one net for $what, found [llength $names] ($names)"
  }
  set net [$::block findNet [lindex $names 0]]
  puts "eco: $what is net [$net getName]"
  return $net
}

# TAPS
# do_resolve selects the load of every pass_channel and pass_minislot bit.
set lists {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend lists [logic_sources "u_correlate/pass_channel\[$bit\]"]
}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend lists [logic_sources "u_correlate/pass_minislot\[$bit\]"]
}
set do_resolve [one_net [common $lists] do_resolve]

# s_search enables both the scan's step to S_ACT and the capture of scan_expired.
set s_search [one_net [common [list [logic_sources "u_correlate/scan_state\[0\]"] \
  [logic_sources u_correlate/scan_expired]]] s_search]

# The scan's push wish, low active: the gate that reads scan_expired and the scan's act state, the OR of
# search_by_scan, scan_state[1] and scan_state[0] outputs.
set act_inputs [lsort [list [[pin_net [register u_correlate/search_by_scan] QN] getName] \
  [[pin_net [register "u_correlate/scan_state\[1\]"] QN] getName] \
  [[pin_net [register "u_correlate/scan_state\[0\]"] QN] getName]]]
set candidates {}
foreach iterm [[pin_net [register u_correlate/scan_expired] QN] getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] getName] ne "AO21x2_ASAP7_75t_L" && ![string match AO21* [[$gate getMaster] getName]]} {
    continue
  }
  set b_gate [driver [pin_net $gate B]]
  if {$b_gate eq "" || ![string match OR3* [[$b_gate getMaster] getName]]} {
    continue
  }
  set inputs [lsort [list [[pin_net $b_gate A] getName] [[pin_net $b_gate B] getName] [[pin_net $b_gate C] getName]]]
  if {$inputs eq $act_inputs} {
    lappend candidates [[pin_net $gate Y] getName]
  }
}
set push_wish_n [one_net $candidates push_wish_n]

set reset_n   [pin_net [register u_core_rst_sync/rst_out] QN]
set busy_n    [pin_net [register u_correlate/pass_busy] QN]
set busy_next [pin_net [register u_correlate/pass_busy] D]

# The oldest grant's start minislot and the channel in work, as the pass loads them.
for {set bit 0} {$bit < 24} {incr bit} {
  set load(pass_minislot,$bit) [load_net "u_correlate/pass_minislot\[$bit\]" \
    "u_grant_store/ahead\[0\]\[[expr {$bit + 26}]\]"]
}
for {set bit 0} {$bit < 7} {incr bit} {
  set load(pass_channel,$bit) [load_net "u_correlate/pass_channel\[$bit\]" "u_correlate/held\[$bit\]"]
}

# NEW CELLS
# The filler cells are taken out to free the sites, and come back after routing.
remove_fillers
set added 0
proc add_cell {master name location pins} {
  set name [string map {/ \\/ [ \\[ ] \\]} $name]
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  incr ::added
  return $inst
}

# Nets are named apart from the cells, since a netlist reader refuses a net and a cell of one name.
proc add_net {name} {
  return [odb::dbNet_create $::block net_$name]
}

proc near {inst} {
  return [$inst getLocation]
}

# A register's D pin moves from its old next-state net to a new one.
proc move_d {reg net} {
  set iterm [[register $reg] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::rerouted [$old getName]
  return $old
}
set rerouted {}

set flop SDFHx1_ASAP7_75t_L
set scan_enable [pin_net [register u_correlate/pass_busy] SE]
set control [near [register u_correlate/pass_busy]]

# PENDING VALID AND CONTROL
set pend_valid_n [add_net eco_pend_valid_n]
set pend_valid_next [add_net eco_pend_valid_next]
set pend_valid_reg [add_cell $flop {u_correlate/pend_valid$_SDFFE_PP0P_} $control \
  [list D $pend_valid_next QN $pend_valid_n SE $scan_enable CLK [pin_net [register u_correlate/pass_busy] CLK]]]

set pend_scan_n [add_net eco_pend_scan_n]
set pend_scan_next [add_net eco_pend_scan_next]
set pend_scan_reg [add_cell $flop {u_correlate/pend_scan$_DFFE_PP_} $control \
  [list D $pend_scan_next QN $pend_scan_n SE $scan_enable CLK [pin_net [register u_correlate/pass_busy] CLK]]]

foreach name {pend_valid pend_scan do_resolve_n pend_start pass_swap pend_start_n pend_keep pend_set request
    request_n} {
  set net($name) [add_net eco_$name]
}
add_cell INVx2_ASAP7_75t_L eco_pend_valid_inv $control [list A $pend_valid_n Y $net(pend_valid)]
add_cell INVx1_ASAP7_75t_L eco_do_resolve_inv $control [list A $do_resolve Y $net(do_resolve_n)]
add_cell AND4x2_ASAP7_75t_L eco_pend_start $control \
  [list A $net(pend_valid) B $net(do_resolve_n) C $busy_n D $reset_n Y $net(pend_start)]
add_cell INVx1_ASAP7_75t_L eco_pend_scan_inv $control [list A $pend_scan_n Y $net(pend_scan)]
# pass_swap drives fourteen pins right behind do_resolve, so it gets a strong gate.
add_cell AND3x4_ASAP7_75t_L eco_pass_swap $control \
  [list A $net(pend_valid) B $net(pend_scan) C $do_resolve Y $net(pass_swap)]
add_cell INVx1_ASAP7_75t_L eco_pend_start_inv $control [list A $net(pend_start) Y $net(pend_start_n)]
add_cell INVx2_ASAP7_75t_L eco_request_inv $control [list A $push_wish_n Y $net(request)]
add_cell INVx1_ASAP7_75t_L eco_request_n $control [list A $net(request) Y $net(request_n)]

# pend_valid: set by a swap or a scan request, cleared by a start of the pass from it or of the correlator
add_cell AND3x1_ASAP7_75t_L eco_pend_keep $control \
  [list A $net(pend_valid) B $net(pend_start_n) C $net(do_resolve_n) Y $net(pend_keep)]
add_cell OR3x1_ASAP7_75t_L eco_pend_set $control \
  [list A $net(pass_swap) B $net(request) C $net(pend_keep) Y $net(pend_set)]
add_cell AND2x2_ASAP7_75t_L eco_pend_valid_next $control [list A $net(pend_set) B $reset_n Y $pend_valid_next]

# pend_scan: cleared by a swap, set by a scan request
add_cell AOI21x1_ASAP7_75t_L eco_pend_scan_next $control \
  [list A1 $net(request_n) A2 $pend_scan_n B $net(pass_swap) Y $pend_scan_next]

# The scan's search waits while a request is pending.
set s_search_new [add_net eco_s_search]
foreach iterm [$s_search getITerms] {
  if {![$iterm isOutputSignal]} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $s_search_new
  }
}
add_cell AND2x2_ASAP7_75t_L eco_s_search [near [driver $s_search]] [list A $s_search B $pend_valid_n Y $s_search_new]
lappend rerouted [$s_search getName]

# PASS BUSY AND COUNT
set net(busy_next) [add_net eco_pass_busy_next]
set old [move_d u_correlate/pass_busy $net(busy_next)]
add_cell OR2x2_ASAP7_75t_L eco_pass_busy_next $control [list A $old B $net(pend_start) Y $net(busy_next)]
for {set bit 0} {$bit < 3} {incr bit} {
  set new [add_net "eco_pass_left_next_$bit"]
  set old [move_d "u_correlate/pass_left\[$bit\]" $new]
  add_cell OR2x2_ASAP7_75t_L "eco_pass_left_next_$bit" [near [register "u_correlate/pass_left\[$bit\]"]] \
    [list A $old B $net(pend_start) Y $new]
}

# PASS LOAD AND PENDING DATA
# Bits 0 to 23 are the minislot and 24 to 30 the channel. Each group of eight bits has its own copies of the
# selects, so that no select drives more than sixteen pins.
set bits {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend bits [list pend_minislot pass_minislot scan_minislot $bit $load(pass_minislot,$bit)]
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend bits [list pend_channel pass_channel scan_pointer $bit $load(pass_channel,$bit)]
}

set new_flops [list $pend_valid_reg $pend_scan_reg]
set index 0
foreach entry $bits {
  lassign $entry pend pass scan bit load_value
  set group [expr {$index / 8}]
  set pass_reg [register "u_correlate/$pass\[$bit\]"]
  set here [near $pass_reg]
  if {$index % 8 == 0} {
    foreach name {take swap swap_n request request_n} {
      set sel($name) [add_net "eco_${name}_$group"]
    }
    add_cell OR2x4_ASAP7_75t_L "eco_take_$group" $here [list A $net(pend_start) B $net(pass_swap) Y $sel(take)]
    add_cell BUFx2_ASAP7_75t_L "eco_swap_$group" $here [list A $net(pass_swap) Y $sel(swap)]
    add_cell INVx2_ASAP7_75t_L "eco_swap_inv_$group" $here [list A $net(pass_swap) Y $sel(swap_n)]
    add_cell BUFx2_ASAP7_75t_L "eco_request_$group" $here [list A $net(request) Y $sel(request)]
    add_cell INVx2_ASAP7_75t_L "eco_request_inv_$group" $here [list A $net(request) Y $sel(request_n)]
  }

  # pending register: the correlator's pass on a swap, else the scan's request, else hold
  set name "${pend}_$bit"
  set pend_n [add_net "eco_${name}_n"]
  set pend_next [add_net "eco_${name}_next"]
  set from_scan [add_net "eco_${name}_scan"]
  lappend new_flops [add_cell $flop "u_correlate/$pend\[$bit\]\$_DFFE_PP_" $here \
    [list D $pend_next QN $pend_n SE $scan_enable CLK [pin_net $pass_reg CLK]]]
  add_cell AOI22x1_ASAP7_75t_L "eco_${name}_scan" $here \
    [list A1 $sel(request) A2 [pin_net [register "u_correlate/$scan\[$bit\]"] QN] B1 $sel(request_n) B2 $pend_n \
      Y $from_scan]
  add_cell AO22x1_ASAP7_75t_L "eco_${name}_next" $here \
    [list A1 $sel(swap) A2 $load_value B1 $sel(swap_n) B2 $from_scan Y $pend_next]

  # pass register: the pending request when it takes the pass
  set pass_next [add_net "eco_${pass}_${bit}_next"]
  set keep [add_net "eco_${pass}_${bit}_keep"]
  set old [move_d "u_correlate/$pass\[$bit\]" $pass_next]
  add_cell NAND2x1_ASAP7_75t_L "eco_${pass}_${bit}_keep" $here [list A $sel(take) B $pend_n Y $keep]
  add_cell OA21x2_ASAP7_75t_L "eco_${pass}_${bit}_next" $here [list A1 $sel(take) A2 $old B $keep Y $pass_next]
  incr index
}
puts "eco: $added cells added"

# SCAN CHAIN
# The new flops go into pass_busy's chain just ahead of it, in bit order.
set tail_iterm [[register u_correlate/pass_busy] findITerm SI]
set chain_net [$tail_iterm getNet]
foreach reg $new_flops {
  [$reg findITerm SI] connect $chain_net
  set chain_net [pin_net $reg QN]
}
lappend rerouted [[$tail_iterm getNet] getName]
$tail_iterm disconnect
$tail_iterm connect $chain_net
puts "eco: [llength $new_flops] flops stitched ahead of u_correlate/pass_busy"

# PLACEMENT
# Only the new cells move. Every other cell is locked for the legalizer and gets its status back after it.
set status [dict create]
set location [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set location [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  if {![dict exists $status [$inst getName]]} {
    puts "eco: unexpected cell [$inst getName]"
    incr moved
  } elseif {[$inst getLocation] ne [dict get $location [$inst getName]]} {
    puts "eco: [$inst getName] moved"
    incr moved
  }
}
puts "eco: $moved cells other than the patch were added or moved"

# The router takes the wires of the nets that lost a pin away, and adds the new pins to the others.
set file [open $::env(ECO_OUT_DB).rerouted w]
puts $file [join $rerouted \n]
close $file
puts "eco: [llength $rerouted] nets lost a pin"

write_db $::env(ECO_OUT_DB)
