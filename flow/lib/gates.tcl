# Flops behind each logic gate, keyed by the gate: a clock gate whose output
# drives flops and no macro.
proc logic_gate_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flops {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set macro 1
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend flops [$iterm getInst]
      }
    }
    if {!$macro && [llength $flops]} {
      dict set groups $inst $flops
    }
  }
  return $groups
}
