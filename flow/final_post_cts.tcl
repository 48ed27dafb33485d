# PORT BUFFERS
# Sign-off wants a buffer between every port and its logic. The setup repair after the tree
# took out the final revision's buffer on fabric_rst_n, so the buffers that placement put at
# the signal ports, and the inverters that repair put there, are held from here on, in this
# stage and the later ones.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master] || [string match *INV* $master]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "port buffers held: $held"

source [file join [file dirname [info script]] post_cts.tcl]
