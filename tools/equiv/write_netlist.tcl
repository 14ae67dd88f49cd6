# Netlist of a layout stage

set database $::env(EQUIV_DATABASE)
set netlist $::env(EQUIV_NETLIST)
if {![file exists $database]} {
  error "write_netlist: missing $database"
}

puts "write_netlist: reading $database"
read_db $database

# Write the netlist without supplies
write_verilog $netlist
puts "write_netlist: wrote $netlist"
