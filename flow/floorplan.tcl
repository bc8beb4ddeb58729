global site_width track_pitch track_offset
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# SIZES
set halo            2.0
set pin_channel     10.0   ;# faces every pin side of an SRAM
set shared_channel  12.0   ;# the session pairs share one channel
set fifo_margin     10.0   ;# west channel for the MAC input registers
set site_width      0.054
set track_pitch     0.048  ;# M4 and M5, which carry and reach every SRAM pin
set track_offset    0.012  ;# of the M5 tracks from the die edge
set stack_gap       0.096  ;# between stacked SRAMs, for the pins next to the other macro

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Macros of one unit, in index order, found by master and instance path.
proc unit_macros {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match "$unit/*" $name]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Columns start on a site. Heights are not a whole number of rows, so stacked macros abut off the row grid.
# The SRAM pins stand on the M4 track grid only when the macro's y is a whole number of M4 pitches, so y is
# rounded down to one. Every SRAM height is such a number, so stacked macros stay on the grid.
proc put_macro {name x y orientation} {
  set x [format %.3f [snap $x $::site_width]]
  set y [format %.3f [expr {floor($y / $::track_pitch + 1e-6) * $::track_pitch}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  puts "floorplan: [string map {\\ ""} $name] at $x $y $orientation"
}

set fifo_rams    [unit_macros fakeregfile_128x64 u_mac_fifo]
set context_rams [unit_macros fakeram_256x64 u_session]
set grant_rams   [unit_macros fakeram_256x64 u_grant_store]
set buffer_rams  [unit_macros fakeram_256x128 u_burst_buffer]

if {[llength $fifo_rams] != 2 || [llength $context_rams] != 4 || [llength $buffer_rams] != 4 ||
    [llength $grant_rams] < 6 || [llength $grant_rams] > 10} {
  error "floorplan: expected 2 FIFO, 4 context, 4 buffer and 6 to 10 grant macros, found\
    [llength $fifo_rams], [llength $context_rams], [llength $buffer_rams] and [llength $grant_rams]"
}

set narrow_width [expr {[[[$block findInst [lindex $context_rams 0]] getMaster] getWidth] / double($dbu)}]
set narrow_height [expr {[[[$block findInst [lindex $context_rams 0]] getMaster] getHeight] / double($dbu)}]
set tall_height [expr {[[[$block findInst [lindex $buffer_rams 0]] getMaster] getHeight] / double($dbu)}]
set fifo_width [expr {[[[$block findInst [lindex $fifo_rams 0]] getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[[$block findInst [lindex $fifo_rams 0]] getMaster] getHeight] / double($dbu)}]

# MIDDLE BAND
# Both macro rows sit flush with the core edges, so the band between them keeps all the rest of the height.
set band_bottom [expr {$core_bottom + 2 * $narrow_height + $stack_gap}]
set band_top    [expr {$core_top - $tall_height}]
puts "floorplan: middle band [format %.2f [expr {$band_top - $band_bottom}]] um high"

# MAC FIFO
# Side by side in the band, pins west toward the input registers. The register file's M4 obstruction leaves
# a 0.1 um strip open along its pin edge, with the supply rails 48 nm in. The router reaches these pins by a
# via on the first M5 track past them, so each register file goes to the next site at which that track lies
# 6 nm past the pins. The via then overlaps its pin and its M4 stays clear of the rails, while a track on
# the pins or further in broke the rail spacing.
proc fifo_site {x} {
  while 1 {
    set phase [expr {fmod($x + 0.024 + 0.006 - $::track_offset, $::track_pitch)}]
    if {min($phase, $::track_pitch - $phase) < 0.001} {
      return $x
    }
    set x [expr {$x + $::site_width}]
  }
}
set fifo_y [expr {$band_bottom + ($band_top - $band_bottom - $fifo_height) / 2}]
set x [expr {$core_left + $fifo_margin}]
foreach name $fifo_rams {
  set x [fifo_site [snap $x $site_width]]
  put_macro $name $x $fifo_y R0
  set x [expr {$x + $fifo_width + $pin_channel}]
}

# SESSION CONTEXTS
# Two stacked pairs at the north-west corner, pins toward the shared channel between them.
set context_bottom [expr {$core_top - 2 * $narrow_height - $stack_gap}]
set left_x  $core_left
set right_x [expr {$left_x + $narrow_width + $shared_channel}]
set context_upper [expr {$context_bottom + $narrow_height + $stack_gap}]
put_macro [lindex $context_rams 0] $left_x  $context_upper MY
put_macro [lindex $context_rams 1] $left_x  $context_bottom MY
put_macro [lindex $context_rams 2] $right_x $context_upper R0
put_macro [lindex $context_rams 3] $right_x $context_bottom R0

# BURST BUFFER
# Two pairs at the north-east corner, each pair facing its own channel, backs together in the middle.
set pair_width  [expr {2 * $narrow_width + $pin_channel}]
set block_width [expr {2 * $pair_width + 2 * $halo}]
set east_x [expr {$core_right - $block_width}]
set buffer_bottom [expr {$core_top - $tall_height}]
set column_x [list $east_x \
  [expr {$east_x + $narrow_width + $pin_channel}] \
  [expr {$east_x + $pair_width + 2 * $halo}] \
  [expr {$east_x + $pair_width + 2 * $halo + $narrow_width + $pin_channel}]]
set column_orientation {MY R0 MY R0}
foreach name $buffer_rams x $column_x orientation $column_orientation {
  put_macro $name $x $buffer_bottom $orientation
}

# GRANT BANKS
# Stacked pairs at the south-east corner under the correlator, in columns that pair up across a pin channel
# as the buffer's do. The first bank of a column is its upper macro, nearer the compare registers.
set grant_columns [expr {([llength $grant_rams] + 1) / 2}]
set grant_width [expr {$grant_columns * $narrow_width + (($grant_columns + 1) / 2) * $pin_channel \
  + (($grant_columns - 1) / 2) * 2 * $halo}]
set x [expr {$core_right - $grant_width}]
for {set column 0} {$column < $grant_columns} {incr column} {
  set upper [lindex $grant_rams [expr {2 * $column}]]
  set lower [lindex $grant_rams [expr {2 * $column + 1}]]
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  put_macro $upper $x [expr {$core_bottom + $narrow_height + $stack_gap}] $orientation
  if {$lower ne ""} {
    put_macro $lower $x $core_bottom $orientation
  }
  set x [expr {$x + $narrow_width + ($column % 2 ? 2 * $halo : $pin_channel)}]
}

# PINS
source [file join [file dirname [info script]] pins.tcl]
