# Netlist of a saved stage

set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_FILE)
if {![file exists $database]} {
    error "write netlist: no database $database"
}
file mkdir [file dirname $netlist]

# Write the cells and their connections, without power pins
read_db $database
write_verilog $netlist.new
file rename -force $netlist.new $netlist
puts "write netlist: $netlist from $database"
