if {![file exists $::env(IN_DB)]} {
    puts "FAIL netlist: $::env(IN_DB) missing"
    exit 1
}
read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
puts "netlist: $::env(IN_DB) written to $::env(OUT_NETLIST)"
