# Scan flop swap

# Swap every flip-flop for its scan twin
# The kit's SDFH has QN only, like DFFHQN, so the swap keeps the flop's name, pins and polarity.
# SI is looped back to QN until the chains are stitched after global placement.
set db [ord::get_db]
set chip_block [ord::get_db_block]
set scan_enable [$chip_block findNet scan_en]
set swapped 0
foreach inst [$chip_block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $chip_block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"
