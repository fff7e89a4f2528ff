# Writes the placed design as DEF and Verilog, the forms that the open tools
# and sign-off read, since they cannot read this tool's database.
read_db $::env(ODB)
write_def $::env(DEF)
write_verilog $::env(NETLIST)
