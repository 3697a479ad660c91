# wse_top, scan shift mode

# clocks
# The tester shifts both domains at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# test inputs
# Shift holds both inputs high: every flop takes its scan input, every clock gate is open, and the
# reset wrappers pass rst_n and presetn straight from the pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays carry 10% each way in place of 5%.
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# design rules
# The SRAM address and mask pins carry a 0.04 ns slew limit that no cell can meet. The flow reads
# a copy of their Liberty without it, and sign-off holds those pins to this limit instead.
set_max_transition 1.0 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# The functional ports keep their clocks in shift and get a quarter of the shift period, as the scan ports do.
set core_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -min 0.0 $core_in
set_input_delay {*}$core -max 10.0 $core_in
set_output_delay {*}$core -min 0.0 $core_out
set_output_delay {*}$core -max 10.0 $core_out

set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -min 0.0 $apb_in
set_input_delay {*}$apb -max 10.0 $apb_in
set_output_delay {*}$apb -min 0.0 $apb_out
set_output_delay {*}$apb -max 10.0 $apb_out

# scan chains, chain 0 on pclk and chains 1 to 7 on clk
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[0]}]
set core_chains_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chains_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -min 0.0 $core_chains_in
set_input_delay {*}$core -max 10.0 $core_chains_in
set_output_delay {*}$core -min 0.0 $core_chains_out
set_output_delay {*}$core -max 10.0 $core_chains_out

# resets
# rst_n and presetn are held inactive during shift and reach every flop of their domain through the
# bypass. They stay asynchronous inputs with the functional bounds, and hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# Chains never mix the clocks, and the functional crossings keep their bounds from the functional mode.
# The two trees are built apart, so the crossings are not timed against a common edge and hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
