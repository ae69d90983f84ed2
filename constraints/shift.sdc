# =============================================================================
# shift.sdc  Scan-shift constraints of parowan_ec
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk      -period 40.000 [get_ports clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Scan shift holds both test inputs high, which opens every clock gate,
# hands the resets to the ports and selects the scan inputs of the flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Environment
# =============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load         0.020                                   [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Transition limits of the specification. Data nets may reach a tenth of
# the core period, and clock nets are held tighter. The SRAM's address and
# mask inputs take 0.5 ns from the run-time copy of its view.
set_max_transition 1.25 [current_design]
set_max_transition -clock_path 0.30 [get_clocks {clk ring_clk}]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core inputs and outputs
set_input_delay  {*}$core -max 12.0 [get_ports {tx_valid tx_line[*] tx_data[*] rx_valid rx_line[*] rx_data[*] res_ready}]
set_input_delay  {*}$core -min 0.0  [get_ports {tx_valid tx_line[*] tx_data[*] rx_valid rx_line[*] rx_data[*] res_ready}]
set_output_delay {*}$core -max 12.0 [get_ports {tx_ready rx_ready res_valid res_line[*] res_data[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {tx_ready rx_ready res_valid res_line[*] res_data[*]}]

# Ring inputs and outputs
set_input_delay  {*}$ring -max 12.0 [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set_output_delay {*}$ring -max 12.0 [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0  [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]

# Scan chains, 0 to 6 on clk and 7 on ring_clk
set_input_delay  {*}$core -max 12.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0.0  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 12.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$ring -max 12.0 [get_ports scan_in[7]]
set_input_delay  {*}$ring -min 0.0  [get_ports scan_in[7]]
set_output_delay {*}$ring -max 12.0 [get_ports scan_out[7]]
set_output_delay {*}$ring -min 0.0  [get_ports scan_out[7]]

# =============================================================================
# Asynchronous inputs
# =============================================================================

# With test_mode high each reset port drives every flop of its domain, and
# both stay inactive while the chains shift. Their wires are bounded to half
# the shift period, and hold is cut because no clock launches them.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold                     -from [get_ports {rst_n ring_rst_n}]

# =============================================================================
# Clock crossings
# =============================================================================

# No chain crosses between the clocks, and the tester gives them no phase
# relation. The functional crossings in the ring bridge keep the same bound
# as in functional mode, and hold is cut on them.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold                    -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold                    -from [get_clocks clk]      -to [get_clocks ring_clk]
