set top $::env(ECO_TOP)
set out $::env(ECO_NETLIST)

# LIBRARY
# Only the kinds of the spare logic may be chosen, so that every gate of the
# result lands on one spare cell. The mapper also wants a buffer, which the
# spare-cell mapping refuses if it is ever used.
read_liberty $::env(CELL_LIB)
set_dont_use {sg13g2_*}
unset_dont_use {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_1}
set_port_buffer -none
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set_thread_count 1

# BUILD
# No path is timed, so the logic is built for the fewest cells
read_rtl -top $top $::env(ECO_LOGIC)
synthesize
write_netlist -flat -noattr $out
report_cell_usage
report_self_check
