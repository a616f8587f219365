# Spare cells found by connection, for the own checks

proc is_tie { inst } {
  return [expr { [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} }]
}

# A net is tied when a tie cell's output is its only driver.
proc tied { net } {
  if { $net == "NULL" } {
    return 0
  }
  set drivers [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getInst] : [continue] } }]
  set ports [lmap bterm [$net getBTerms] { expr { [$bterm getIoType] in {INPUT INOUT} ? $bterm : [continue] } }]
  return [expr { [llength $drivers] == 1 && [llength $ports] == 0 && [is_tie [lindex $drivers 0]] }]
}

# An output drives something when its net has another pin or a port.
proc drives { iterm } {
  set net [$iterm getNet]
  return [expr { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) }]
}

# A scan flop whose clock pin and scan enable are both tied is a spare.
proc spare_flop { inst } {
  foreach pin {CLK SCE} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || ![tied [$iterm getNet]] } {
      return 0
    }
  }
  return 1
}

# Every input of a spare flop must be tied and no output may drive anything.
proc spare_flop_faults { inst } {
  set faults {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && ![tied $net] } {
      if { $net == "NULL" } {
        lappend faults "spare flop [$inst getName]: input $pin open"
      } else {
        set drivers {}
        foreach other [$net getITerms] {
          if { [$other isOutputSignal] } {
            lappend drivers "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
          }
        }
        foreach bterm [$net getBTerms] {
          if { [$bterm getIoType] in {INPUT INOUT} } {
            lappend drivers "port [$bterm getName]"
          }
        }
        set source [expr { [llength $drivers] ? [join $drivers ", "] : "nothing" }]
        lappend faults "spare flop [$inst getName]: input $pin driven by $source on net [$net getName]"
      }
    } elseif { [$iterm isOutputSignal] && [drives $iterm] } {
      lappend faults "spare flop [$inst getName]: output $pin drives net [$net getName]"
    }
  }
  return $faults
}

# Spare cells for the area figures: standard cells whose inputs are all tied
# and whose outputs drive nothing, and the tie cells that drive only those.
# An antenna diode on a tie net has no output, so it is neither a load that
# keeps its tie in use nor a spare of its own unless its ties are spares.
proc spare_cells { block } {
  set spares [dict create]
  set diodes {}
  set ties {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [$master getType] == "CORE_SPACER" } {
      continue
    }
    if { [is_tie $inst] } {
      lappend ties $inst
      continue
    }
    set inputs 0
    set outputs 0
    set spare 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        incr inputs
        if { ![tied [$iterm getNet]] } {
          set spare 0
        }
      } elseif { [$iterm isOutputSignal] } {
        incr outputs
        if { [drives $iterm] } {
          set spare 0
        }
      }
    }
    if { $spare && $inputs && $outputs } {
      dict set spares $inst 1
    } elseif { $spare && $inputs } {
      dict set diodes $inst 1
    }
  }

  foreach tie $ties {
    set net NULL
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      expr { [$iterm getInst] == $tie || [dict exists $diodes [$iterm getInst]] ? [continue] : [$iterm getInst] }
    }]
    set used [lmap load $loads { expr { [dict exists $spares $load] ? [continue] : $load } }]
    if { [llength $loads] && [llength $used] == 0 } {
      dict set spares $tie 1
    }
  }

  foreach diode [dict keys $diodes] {
    set spare 1
    foreach iterm [$diode getITerms] {
      if { [$iterm isInputSignal] } {
        foreach other [[$iterm getNet] getITerms] {
          if { [$other isOutputSignal] && ![dict exists $spares [$other getInst]] } {
            set spare 0
          }
        }
      }
    }
    if { $spare } {
      dict set spares $diode 1
    }
  }
  return [dict keys $spares]
}
