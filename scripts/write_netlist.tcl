# Netlist from a database

foreach name {NETLIST_ODB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "write_netlist: FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(NETLIST_ODB)]} {
  puts "write_netlist: FAIL no database $::env(NETLIST_ODB)"
  exit 1
}
read_db $::env(NETLIST_ODB)

# Leave out fill, decap and tap cells, which have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
puts "write_netlist: leaving out [llength $physical] physical-only masters"

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"
