set out_file [lindex $argv 0]
set netlist [lindex $argv 1]
set libraries [lrange $argv 2 end]

# CELLS OF THE NETLIST
set fh [open $netlist]
set used [dict create]
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> cell]} {
    dict set used $cell 1
  }
}
close $fh

# LIBERTY FUNCTIONS
# Only the attributes that give the logic are read: pin direction and function, the state and next state of a
# flop, and the kind of an integrated clock gate.
proc verilog_expression {function} {
  set expression [string map {! ~ * & + |} $function]
  return [expr {$expression eq "0" ? "1'b0" : $expression eq "1" ? "1'b1" : $expression}]
}

set models [dict create]
foreach library $libraries {
  set fh [open "|zcat -f $library"]
  set cell ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set cell [expr {[dict exists $used $name] && ![dict exists $models $name] ? $name : ""}]
      if {$cell ne ""} {
        dict set models $cell {inputs {} outputs {} functions {} state {} clock {} next {} gate 0}
      }
      continue
    }
    if {$cell eq ""} {
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin_name]} {
      set pin $pin_name
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      if {$direction eq "input" || $direction eq "output"} {
        dict with models $cell {
          lappend ${direction}s $pin
        }
      }
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      dict with models $cell {
        dict set functions $pin $function
      }
    } elseif {[regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state_name inverse_name]} {
      dict with models $cell {
        set state [list $state_name $inverse_name]
      }
    } elseif {[regexp {^\s*clocked_on\s*:\s*"([^"]*)"} $line -> clocked_on]} {
      dict set models $cell clock $clocked_on
    } elseif {[regexp {^\s*next_state\s*:\s*"([^"]*)"} $line -> next_state]} {
      dict set models $cell next $next_state
    } elseif {[regexp {clock_gating_integrated_cell\s*:\s*(\w+)} $line -> kind]} {
      if {$kind ne "latch_posedge_precontrol"} {
        puts stderr "cell_models: $cell is a clock gate of kind $kind"
        exit 1
      }
      dict set models $cell gate 1
    }
  }
  close $fh
}

# VERILOG MODELS
# Zero-delay models, a flop or the clock gate's latch in a process and every output as one assignment.
set out [open $out_file w]
foreach cell [lsort [dict keys $used]] {
  if {![dict exists $models $cell]} {
    puts stderr "cell_models: no Liberty cell $cell"
    exit 1
  }
  dict with models $cell {
    puts $out "module $cell ([join [concat $outputs $inputs] {, }]);"
    foreach pin $inputs {
      puts $out "  input $pin;"
    }
    foreach pin $outputs {
      puts $out "  output $pin;"
    }
    if {$gate} {
      puts $out "  reg enable_latch;"
      puts $out "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;"
      puts $out "  assign GCLK = CLK & enable_latch;"
    } elseif {$state ne ""} {
      lassign $state state_name inverse_name
      if {![regexp {^(!?)(\w+)$} $clock -> invert clock_pin]} {
        puts stderr "cell_models: $cell is clocked on $clock"
        exit 1
      }
      set edge [expr {$invert eq "!" ? "negedge" : "posedge"}]
      puts $out "  reg $state_name;"
      puts $out "  wire $inverse_name = ~$state_name;"
      puts $out "  always @($edge $clock_pin) $state_name <= [verilog_expression $next];"
    }
    foreach pin $outputs {
      if {$gate} {
        continue
      }
      if {![dict exists $functions $pin]} {
        puts stderr "cell_models: no function for $cell/$pin"
        exit 1
      }
      puts $out "  assign $pin = [verilog_expression [dict get $functions $pin]];"
    }
    puts $out "endmodule"
    puts $out ""
  }
}
close $out
puts "cell_models: [dict size $used] cells"
