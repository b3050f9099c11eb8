# ==============================================================================
# input_chains.tcl
# Buffer chains from the top's input ports
# ==============================================================================

# The inputs' paths lie in a window between setup at SS and hold at FF. A
# port's chain runs from the port through buffers to the first gate that is
# not a buffer, and stops at a net of more than four loads (a tree such as
# the reset's). Returns the chain buffers and the chain nets.
proc input_chains {block} {
  set buffers {}
  set visited {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $loads] > 4} {
        continue
      }
      lappend visited $net
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
          continue
        }
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $buffers $visited]
}
