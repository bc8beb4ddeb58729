# CLOCK SOURCES
# Each capture domain begins at the output of its OCC or test mux.
set ::scan_domain_sources {u_core_occ/ core u_mac_occ/ mac u_hclk_mux/ hclk u_ts_mux/ ts}
set ::scan_reset_ports {core_rst_n mac_rst_n hresetn ts_rst_n}

# Instance name without the escapes that the database keeps for the flattened hierarchy.
proc ::plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc ::is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc ::is_scan_flop {master} {
  return [string match SDFH* [$master getName]]
}

proc ::is_plain_flop {master} {
  return [string match DFFHQN* [$master getName]]
}

# Driver of a net as {kind object}: an instance pin, a block port, or nothing.
proc ::net_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {none {}}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {none {}}
}

# Domain of a register from its clock pin, through buffers, inverters and clock gates back to the OCC or test
# mux. Registers clocked straight from a port (the OCC control flops) have none.
proc ::clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [::net_driver [$iterm getNet]] kind driver
    if {$kind ne "iterm"} {
      return ""
    }
    set source [$driver getInst]
    foreach {prefix domain} $::scan_domain_sources {
      if {[string match "$prefix*" [::plain_name $source]]} {
        return $domain
      }
    }
    set master [$source getMaster]
    if {[string match ICG* [$master getName]]} {
      set iterm [$source findITerm CLK]
    } elseif {[::is_repeater $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Start of the D input through repeaters: a register, a port or other logic.
proc ::data_source {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [::net_driver [$iterm getNet]] kind driver
    if {$kind eq "bterm"} {
      return [list port [$driver getName]]
    }
    if {$kind ne "iterm"} {
      return {none {}}
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[::is_scan_flop $master] || [::is_plain_flop $master]} {
      return [list flop $source]
    }
    if {![::is_repeater $master]} {
      return {logic {}}
    }
    set iterm [$source findITerm A]
  }
  return {logic {}}
}

# Registers that the QN output reaches through repeaters alone.
proc ::data_loads {inst} {
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[::is_repeater $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# First stage of a synchroniser: fed straight from a register of another domain or from a reset port.
proc ::synchroniser_first_stage {inst domain} {
  lassign [::data_source $inst] kind source
  if {$kind eq "port"} {
    return [expr {[lsearch -exact $::scan_reset_ports $source] >= 0}]
  }
  if {$kind eq "flop"} {
    set other [::clock_domain $source]
    return [expr {$other ne $domain}]
  }
  return 0
}
