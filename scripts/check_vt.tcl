set limit_pct 28.0

read_db $::env(VT_DB)
set block [ord::get_db_block]

# The bad input of the check: every LVT buffer and inverter is counted as SLVT.
set bad [expr {[info exists ::env(CHECK_VT_BAD)] && $::env(CHECK_VT_BAD)}]

# CELL COUNT
# Taps, fillers and decaps are no logic and are left out, as are the macros.
set cells 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  } elseif {$bad && [regexp {^(BUF|INV|HB)} $name]} {
    incr slvt
  } elseif {![regexp {_(L|R)$} $name]} {
    lappend unknown $name
  }
}

if {$cells == 0} {
  puts "vt: fail, no standard cells in $::env(VT_DB)"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "vt: fail, [llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit_pct ? "pass" : "fail"}]
puts [format "vt: %s, %d of %d cells SLVT (%.1f%%), limit %.0f%%" $verdict $slvt $cells $share $limit_pct]
exit [expr {$verdict eq "pass" ? 0 : 1}]
