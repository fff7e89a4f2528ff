# MODE SETTINGS
# The mode files set these and then source this file. Read alone it gives the
# functional periods with scan_en and scan_mode free, as the flow needs it, so
# that shift paths get hold repair along with the functional ones.
if {![info exists core_clk_period]} {
  set core_clk_period 11.76
}
if {![info exists ring_clk_period]} {
  set ring_clk_period 50.0
}

# CORE CLOCK
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {[info exists test_controls]} {
  # Each mode holds scan_en and scan_mode at its own value (0 in func, 1 in shift)
  set_case_analysis $test_controls [get_ports {scan_en scan_mode}]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ELECTRICAL RULES
# Data nets are held to a tenth of the functional period and clock nets to
# a third of that, well inside the 2.5 ns of the cell tables. The functional
# figures also serve shift mode, whose period is longer.
set data_transition 1.2
set clock_transition 0.4
set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]
set_max_transition -data_path $data_transition [all_clocks]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ANTENNA SAMPLES, NORTH
set_input_delay {*}$core_outside -max 5.3 [get_ports smp_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports smp_*]

# REGISTER RING, NORTH
set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# SOFT BITS, SOUTH
set soft_bits [get_ports {sb_valid sb_data[*] sb_first sb_last}]
set_input_delay {*}$core_outside -max 4.7 [get_ports sb_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sb_ready]
set_output_delay {*}$core_outside -max 4.7 $soft_bits
set_output_delay {*}$core_outside -min 0.0 $soft_bits

# E-DPCCH RESULT, SOUTH
set_output_delay {*}$core_outside -max 4.2 [get_ports edpcch_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports edpcch_*]

# CHIP-SUM PASS-THROUGH, WEST IN AND EAST OUT
set_input_delay {*}$core_outside -max 6.4 [get_ports cs_in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports cs_in_*]
set_output_delay {*}$core_outside -max 5.9 [get_ports cs_out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports cs_out_*]

# SCAN, SOUTH
# Scan ports get 16 ns of the 40 ns shift period. Functional mode keeps the
# same share, as the chains carry no data there.
set scan_share 0.4
set core_scan [expr {$scan_share * $core_clk_period}]
set ring_scan [expr {$scan_share * $ring_clk_period}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max $core_scan $core_chain_ends
set_output_delay {*}$core_outside -min 0.0 $core_chain_ends
set_input_delay {*}$ring_outside -max $ring_scan [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_scan [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_outside -max $core_scan [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]

# CROSSINGS BETWEEN RING_CLK AND CORE_CLK
# The clocks are asynchronous and every crossing passes a two-stage
# synchronizer or a holding register that a synchronized request qualifies.
# The bound keeps held data settled within one core_clk period, and hold has
# no meaning between the two clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
# Both reset pins change at any time. The ring reset and the first two flops
# of the core reset take them on asynchronous clears and release through a
# synchronizer, the ring node also synchronizes the core pin, and in shift mode
# both drive the reset pins straight. So they carry a bound and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
