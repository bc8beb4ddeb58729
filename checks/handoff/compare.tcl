package require json

lassign $argv report lef
set logs [lrange $argv 2 end]
set failed 0

# The views take the router's extraction, which reads the worst setup path 5.5 ps slower than the sign-off's own,
# and reference pins chosen at the slow corner alone. 10 ps covers both.
set tolerance_ps 10.0

proc fail {message} {
  global failed
  puts "handoff: fail, $message"
  set failed 1
}

# SIGN-OFF FIGURES
# Setup and hold are report figures. The output paths are only items of the slack check, as text.
foreach file [list $report $lef {*}$logs] {
  if {![file exists $file]} {
    puts "handoff: fail, $file is missing"
    exit 1
  }
}
set channel [open $report]
set signoff [json::json2dict [read $channel]]
close $channel
set items [dict create]
foreach item [dict get $signoff checks slack items] {
  dict set items [dict get $item name] [dict get $item text]
}

proc signoff_ps {mode corner figure} {
  global signoff items
  set corner [dict get {slow SS fast FF} $corner]
  if {$figure in {setup hold}} {
    set key ${figure}_slack_${mode}_${corner}_ns
    if {![dict exists $signoff figures $key]} {
      return ""
    }
    return [expr {1000.0 * [dict get $signoff figures $key]}]
  }
  set key $figure/$mode/$corner
  if {![dict exists $items $key] || ![regexp {^(-?[0-9.eE+-]+) ns } [dict get $items $key] -> value]} {
    return ""
  }
  return [expr {1000.0 * $value}]
}

# SLACK OF THE VIEWS
set compared 0
set ports {}
foreach log $logs {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^handoff: slack (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> mode corner figure slack endpoint]} {
      dict set found $figure [list $mode $corner $slack $endpoint]
    } elseif {[regexp {^handoff: ports \S+ \S+ (\d+)$} $line -> count]} {
      lappend ports $count
    }
  }
  foreach figure {setup hold output_setup output_hold} {
    if {![dict exists $found $figure]} {
      fail "[file tail $log] gives no $figure figure"
      continue
    }
    lassign [dict get $found $figure] mode corner slack endpoint
    set reference [signoff_ps $mode $corner $figure]
    if {$reference eq ""} {
      fail "the sign-off report has no $figure figure for $mode at the $corner corner"
      continue
    }
    set difference [expr {$slack - $reference}]
    set verdict [expr {abs($difference) <= $tolerance_ps ? "pass" : "fail"}]
    set line [format "%s %s %s %.2f ps, sign-off %.2f ps, %+.2f ps (%s)" \
      $mode $corner $figure $slack $reference $difference $endpoint]
    if {$verdict eq "fail"} {
      fail "$line, over $tolerance_ps ps"
    } else {
      puts "handoff: pass, $line"
    }
    incr compared
  }
}

# ABSTRACT
# Both supplies must be pins on M8 and M9, and there must be one signal pin for every port of the netlist.
set channel [open $lef]
set text [read $channel]
close $channel
set uses [dict create]
set layers [dict create]
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set uses $pin ""
    dict set layers $pin {}
  } elseif {$pin ne "" && [regexp {^  END } $line]} {
    set pin ""
  } elseif {$pin ne ""} {
    if {[regexp {USE (\S+) ;} $line -> use]} {
      dict set uses $pin $use
    }
    regexp {LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s+RECT } $line]} {
      dict lappend layers $pin $layer
    }
  }
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $uses $name] || [dict get $uses $name] ne $use} {
    fail "the abstract has no $name pin of USE $use"
    continue
  }
  foreach layer {M8 M9} {
    if {$layer ni [dict get $layers $name]} {
      fail "the abstract has no $name shape on $layer"
    }
  }
}
set signal_pins [expr {[dict size $uses] - [dict exists $uses VDD] - [dict exists $uses VSS]}]
if {[llength [lsort -unique $ports]] != 1} {
  fail "the sessions read [lsort -unique $ports] ports"
} elseif {$signal_pins != [lindex $ports 0]} {
  fail "the abstract has $signal_pins signal pins for [lindex $ports 0] ports"
}
if {![regexp {\n  OBS\n} $text]} {
  fail "the abstract has no obstructions"
}

if {$failed || $compared == 0} {
  puts "handoff: fail, $compared figures compared"
  exit 1
}
puts "handoff: pass, $compared figures within $tolerance_ps ps of sign-off, $signal_pins signal pins, VDD and VSS on M8 and M9"
