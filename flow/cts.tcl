# CLOCK WIRES
# Clock nets are estimated on M5 (about 19 ohm/um) instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the net here and hung on the register
# tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set neighbours {}
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst ne $inst && ![[$load_inst getMaster] isBlock] && [$load isInputSignal]} {
          lappend neighbours $load_inst
        }
      }
      lappend ::macro_clock_pins [list $iterm $neighbours]
      $iterm disconnect
    }
  }
}
utl::info FLW 730 "clock tree: [llength $::macro_clock_pins] macro clock pins set aside"
