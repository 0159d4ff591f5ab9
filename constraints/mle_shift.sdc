# Sakata-MLE scan shift mode

# Clocks
set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift holds scan enable, and scan mode passes the reset inputs past the
# synchronizers' copies straight to the logic so the tester controls reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Ports at a fifth of the period
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set port_delay [expr {0.2 * $shift_period}]

set core_inputs [get_ports {rst_n hdr_valid hdr_data[*] post_valid post_data[*] cpl0_valid cpl0_data[*] cpl1_valid cpl1_data[*] res_ready unlink_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {hdr_ready post_ready cpl0_ready cpl1_ready res_valid res_data[*] unlink_valid unlink_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_inputs [get_ports {ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {scan_out[7]}]

set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$ring_edge -max $port_delay $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max $port_delay $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# The register ring keeps its 4 ns budget in every mode.
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Crossings between clk and ring_clk
# The clocks stay asynchronous in shift. No chain crosses between them, and
# the register-to-register crossings keep the bound of functional mode. The
# reset inputs are ordinary inputs here, timed at a fifth of the period like
# the other ports into the logic and into the synchronizers' first stages,
# and keep their hold checks.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers
