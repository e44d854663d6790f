# Netlist of a database for simulation, without supply pins

read_db $::env(MOORHEN_ODB)
write_verilog $::env(MOORHEN_NETLIST)
