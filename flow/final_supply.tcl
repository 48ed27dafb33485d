# SUPPLY NETS AND PORTS
# The floorplan DEF brings the base grid, but its reader skips the wiring and pins of a supply
# net that the design lacks, so both nets and their ports are made first.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  $net setSpecial
  if {[$block findBTerm $name] eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
  }
}
