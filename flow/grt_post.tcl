# PORT BUFFERS
# Setup repair rebuilds some cones of logic right up to the ports and takes their buffers away, and the last
# register of a chain can drive its scan output itself. Every input port that drives anything but a buffer or
# an inverter, and every output port driven by anything else, gets a buffer back after the last repair.
set block [ord::get_db_block]
global_route -start_incremental
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [lsearch -exact {INPUT OUTPUT} [$bterm getIoType]] < 0} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $input} {
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buf$restored \
      -net_name port$restored
    incr restored
  }
}
detailed_placement
global_route -end_incremental
puts "route: $restored ports buffered again"
