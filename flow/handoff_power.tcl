package require json

lassign $argv report limits netlist

# INPUTS
foreach file [list $report $limits $netlist] {
  if {![file exists $file]} {
    puts stderr "power: $file is missing"
    exit 1
  }
}
set channel [open $report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
foreach key {power_mw macro_power_mw} {
  if {![dict exists $figures $key]} {
    puts stderr "power: the sign-off report has no $key"
    exit 1
  }
}

# The SRAM figures of the specification are the ones that the sign-off adds to each macro instance.
set channel [open $limits]
set text [read $channel]
close $channel
if {![regexp {\[power\][^\[]*?corner = "(\w+)"[^\[]*?macro_mw = \{([^\}]*)\}} $text -> corner entries]} {
  puts stderr "power: no corner and macro_mw under \[power\] in $limits"
  exit 1
}

set channel [open $netlist]
set text [read $channel]
close $channel

# TABLE
puts "item,count,each_mw,total_mw,basis"
set estimated 0.0
set macros 0
foreach entry [split $entries ","] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> macro each]} {
    puts stderr "power: unread macro_mw entry '$entry'"
    exit 1
  }
  set count [regexp -all -line "^\\s*$macro\\s" $text]
  if {$count == 0} {
    puts stderr "power: no $macro in $netlist"
    exit 1
  }
  set total [expr {$count * $each}]
  puts [format "%s,%d,%.1f,%.1f,estimate from the specification" $macro $count $each $total]
  set estimated [expr {$estimated + $total}]
  incr macros $count
}

# The sign-off macro figure holds the SRAM views' own Liberty power as well as the figures above.
set block [dict get $figures power_mw]
set views [expr {[dict get $figures macro_power_mw] - $estimated}]
set cells [expr {$block - [dict get $figures macro_power_mw]}]
puts [format "SRAM views,%d,,%.2f,estimate from the Liberty power of the typical-only SRAM views" $macros $views]
puts [format "standard cells,,,%.2f,measured by sign-off at %s on the workload" $cells $corner]
puts [format "block,,,%.2f,sign-off total at %s with the SRAM rows above, so an estimate" $block $corner]
