set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)/${mode}_$corner

# REPORTS
# Reports go to files, because an error inside with_output_to_variable only leaves its text empty.
proc report_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split $text "\n"]
}

# VIEWS
# The session reads only what chip integration gets: the netlist, the parasitics of one corner and a mode's
# constraints.
set libraries [expr {$corner eq "slow" ? $::env(FLOW_SLOW_LIBS) : $::env(FLOW_FAST_LIBS)}]
set spef $views/belel_urx_[expr {$corner eq "slow" ? "rcmax" : "rcmin"}].spef
foreach file [list $views/belel_urx.v $spef $sdc] {
  if {![file exists $file]} {
    puts "handoff: fail, $file is missing"
    exit 1
  }
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $views/belel_urx.v
link_design belel_urx
read_spef $spef
read_sdc $sdc
puts "handoff: ports $mode $corner [llength [get_ports *]]"

# PORT BUDGETS
# Every input is a clock, held by case analysis or has an input delay, and every output has an output delay.
# Outside shift the scan outputs are only bounded by a maximum delay, and in the test modes the hclk and ts_clk
# muxes pass scan_clk, so those two clock ports carry nothing.
set allowed {}
if {$mode ne "shift"} {
  set allowed [lmap port [get_ports scan_out*] {get_full_name $port}]
}
if {$mode ne "func"} {
  lappend allowed hclk ts_clk
}

check_setup -verbose -no_input_delay -no_output_delay > $out.budgets.txt
set missing {}
foreach line [report_lines $out.budgets.txt] {
  if {[regexp {^Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay\.$} $line]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> port]} {
    if {$port ni $allowed} {
      lappend missing $port
    }
  } elseif {[string trim $line] ne ""} {
    puts "handoff: fail, $mode $corner: unparsed line of check_setup: $line"
    exit 1
  }
}
if {[llength $missing] > 0} {
  set more [expr {[llength $missing] > 3 ? " and [expr {[llength $missing] - 3}] more" : ""}]
  puts "handoff: fail, $mode $corner: no budget on [join [lrange $missing 0 2] {, }]$more"
}

# WORST SLACK
# Register and macro endpoints come from the whole report, where each path group lists its worst 1,000 endpoints,
# more than the block has outputs. Outputs come from a report of their own.
set endpoint_line {^(\S+) \(([^)]+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$}
set header_line {^(max_delay/setup|min_delay/hold) group |^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$}
foreach {side figure to} {max setup {} max output_setup outputs min hold {} min output_hold outputs} {
  set endpoints {}
  if {$to eq "outputs"} {
    set endpoints [list -to [all_outputs]]
  }
  report_checks -path_delay $side {*}$endpoints -format end -group_path_count 1000 -endpoint_path_count 1 \
    > $out.$figure.txt
  set worst ""
  foreach line [report_lines $out.$figure.txt] {
    if {[regexp $endpoint_line $line -> endpoint kind required actual slack]} {
      if {($kind eq "output") == ($to eq "outputs") && ($worst eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack $endpoint]
      }
    } elseif {[string trim $line] ne "" && ![regexp $header_line $line]} {
      puts "handoff: fail, $mode $corner: unparsed line of report_checks: $line"
      exit 1
    }
  }
  if {$worst eq ""} {
    puts "handoff: fail, $mode $corner: no $figure path"
    exit 1
  }
  puts "handoff: slack $mode $corner $figure [join $worst]"
}
exit [expr {[llength $missing] > 0}]
