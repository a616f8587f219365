# Chip abstract and final netlists for hand-off

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set views $::env(HANDOFF_DIR)

# abstract
# Every layer that holds a shape is covered, up to the die edge, and the pins
# are the bond pads on TopMetal2, where the pad ring places the ports.
write_abstract_lef -bloat_occupied_layers $views/mandrel_chip.lef

# cells without a function
# Fill, taps, bond pads, pad fillers and corners stay out of both netlists, as
# in the flow's own netlist. The antenna diodes stay in, unlike there, because
# the SPEF connects them and their pins load the nets. A master with signal
# pins and no Liberty view would lose its connections, so it stops the script.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER
                    CORE_WELLTAP ENDCAP*}
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set removed {}
dict for {name master} $masters {
  set physical 0
  foreach pattern $physical_types {
    if { [string match $pattern [$master getType]] } {
      set physical 1
    }
  }
  if { !$physical && [get_lib_cells -quiet */$name] != {} } {
    continue
  }
  if { !$physical } {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        utl::error FLW 951 "$name has signal pin [$mterm getName] but no Liberty view"
      }
    }
  }
  lappend removed $name
}
puts "left out of the netlists: [lsort $removed]"

# netlists
write_verilog -remove_cells $removed $views/mandrel_chip.v
write_verilog -include_pwr_gnd -remove_cells $removed $views/mandrel_chip_pwr.v
