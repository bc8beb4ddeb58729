source [file join [file dirname [info script]] scan_domains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# DFFHQNxN becomes SDFHxN of the same threshold. Both store the inverse of D and drive it on QN, so the
# function is unchanged. The pins differ, so each register is made anew under its own name. The scan enable
# is joined now, the scan inputs when the chains are stitched.
set swapped [dict create core 0 mac 0 hclk 0 ts 0]
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![::is_plain_flop $master]} {
    continue
  }
  set domain [::clock_domain $inst]
  if {$domain eq ""} {
    lappend left_out [::plain_name $inst]
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive library]} {
    error "scan swap: no scan twin for [$master getName]"
  }
  set scan_master [$db findMaster SDFHx${drive}_$library]
  if {$scan_master eq "NULL"} {
    error "scan swap: SDFHx${drive}_$library is not in the libraries"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped $domain
}

dict for {domain count} $swapped {
  puts "scan swap: $count registers of $domain"
}
puts "scan swap: [llength $left_out] registers outside the capture domains stay plain"
foreach name [lrange $left_out 0 19] {
  puts "scan swap:   $name"
}
