# ID revision on the routed top

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer M5
source flow/eco/spares.tcl

# Time the start with the wires that its own layout extracted
foreach scene [lsort -unique [list $corner $hold_corner]] {
  read_spef -corner $scene $env(START_SPEF)
}
report_corners
file rename -force $report_dir/change.timing.rpt $report_dir/change.start.timing.rpt

# Find the read path's registers
set address [registers_of u_axi_slave.read_address_q]
set pending [register_of u_axi_slave.read_pending_q]
set data [registers_of u_axi_slave.rdata_q]
set reset_register [register_of u_axi_reset.reset_register_n]
if {[llength $address] != 12 || [llength $data] != 32} {
  error "read address of [llength $address] bits and read data of [llength $data] bits"
}
set data_0 [lindex $data 0]
set data_1 [lindex $data 1]
set old_0 [pin_net $data_0 D]
set old_1 [pin_net $data_1 D]
puts "eco: read data bits 0 and 1 take [$old_0 getName] and [$old_1 getName]"

# Decode the ID's address, 0x000, from the address register's complements
# Each NAND3 is high when one of its three bits is set.
set some_set {}
set nands {}
foreach first {0 3 6 9} {
  set bits [lrange $address $first [expr {$first + 2}]]
  set nand [take_spare nand3 [anchor [lmap bit $bits {$bit findITerm QN}]] "address bits $first to [expr {$first + 2}] not all 0"]
  foreach bit $bits pin {A B C} {
    connect $nand $pin [pin_net $bit QN]
  }
  lappend nands $nand
  lappend some_set [output_net $nand eco_id_address_$first]
}

# Load the ID: the read is pending, the slave out of reset and the address is 0x000
# The reset register's QN is high in reset.
set low_bits [take_spare nor3 [anchor [lrange $nands 0 2]] "address bits 0 to 8 all 0"]
foreach net [lrange $some_set 0 2] pin {A B C} {
  connect $low_bits $pin $net
}
set low_zero [output_net $low_bits eco_id_address_low_zero]

set reset [tree_net $reset_register 0 {*}[anchor [list [lindex $nands 3] $pending]]]
set high_bits [take_spare nor3 [anchor [list [lindex $nands 3] $pending]] "address bits 9 to 11 all 0, read pending, out of reset"]
connect $high_bits A [lindex $some_set 3]
connect $high_bits B [pin_net $pending QN]
connect $high_bits C $reset
set high_zero [output_net $high_bits eco_id_address_high_zero]

# Clear bit 0 and set bit 1 when the ID loads
set not_id [take_spare nand2 [anchor [list $low_bits $high_bits [$data_0 findITerm D]]] "ID not loading"]
connect $not_id A $low_zero
connect $not_id B $high_zero
set not_loading [output_net $not_id eco_id_not_loading]

set bit_0 [take_spare and2 [anchor [list $not_id [$data_0 findITerm D]]] "read data bit 0, cleared for the ID"]
connect $bit_0 A $old_0
connect $bit_0 B $not_loading
connect $data_0 D [output_net $bit_0 eco_rdata_0_next]

set bit_1 [take_spare mux2 [anchor [list $low_bits $high_bits [$data_1 findITerm D]]] "read data bit 1, set for the ID"]
connect $bit_1 A1 $low_zero
connect $bit_1 A2 $high_zero
connect $bit_1 B1 $old_1
connect $bit_1 B2 $old_1
connect $data_1 D [output_net $bit_1 eco_rdata_1_next]

check_cells
write_change_reports

# Leave the changed nets without wires for the router
unroute_changed_nets
