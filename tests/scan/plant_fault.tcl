# Scan netlist with one deliberate fault in chain 2
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# middle flop of chain 2, found from its scan_out pad
set net [[[$block findInst pad_scan_out_2] findITerm c2p] getNet]
set chain {}
while { 1 } {
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == {} } {
    break
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    lappend chain $inst
    set net [[$inst findITerm SCD] getNet]
  } elseif { [string match sg13g2_IOPad* $master] } {
    break
  } else {
    set net [[$inst findITerm [expr { [string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master] ? "D" : "A" }]] getNet]
  }
}
set victim [lindex $chain [expr { [llength $chain] / 2 }]]
set scan_data [$victim findITerm SCD]
set old_net [$scan_data getNet]
puts "fault $::env(SCAN_FAULT) at [$victim getName], scan input from [$old_net getName]"

switch $::env(SCAN_FAULT) {
  invert {
    # an inverter in the link flips every bit behind it
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_fault_inv]
    set new_net [odb::dbNet_create $block scan_fault_net]
    [$cell findITerm A] connect $old_net
    [$cell findITerm Y] connect $new_net
  }
  cut {
    # the link is tied low, so nothing from scan_in passes it
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
    set new_net [odb::dbNet_create $block scan_fault_net]
    [$cell findITerm L_LO] connect $new_net
  }
}
$scan_data disconnect
$scan_data connect $new_net

write_verilog -remove_cells bondpad_70x70 $::env(SCAN_NETLIST)
