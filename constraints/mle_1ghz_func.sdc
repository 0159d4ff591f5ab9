# Sakata-MLE functional mode, 1 GHz speed grade

# Clocks
set clk_period 1000
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Header bus, west edge
# Each interface keeps its share of the cycle at 937.5 MHz, since its
# neighbours are built to the same grade: 65% here, 45% south, 40% east.
set_input_delay {*}$core_edge -max 650 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core_edge -max 650 [get_ports hdr_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hdr_ready]

# Posts and completions, south edge
set south_inputs [get_ports {post_valid post_data[*] cpl0_valid cpl0_data[*] cpl1_valid cpl1_data[*]}]
set south_outputs [get_ports {post_ready cpl0_ready cpl1_ready}]
set_input_delay {*}$core_edge -max 450 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 450 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs

# Results and unlink events, east edge
set east_inputs [get_ports {res_ready unlink_ready}]
set east_outputs [get_ports {res_valid res_data[*] unlink_valid unlink_data[*]}]
set_input_delay {*}$core_edge -max 400 $east_inputs
set_input_delay {*}$core_edge -min 0 $east_inputs
set_output_delay {*}$core_edge -max 400 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# Register ring, north edge
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports at a fifth of their clock's period
set core_scan [expr {0.2 * $clk_period}]
set ring_scan [expr {0.2 * $ring_period}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_scan $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$ring_edge -max $ring_scan [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_scan [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and ring_rst_n are asynchronous. With scan_mode at 0 each reaches only
# the first flop of its reset synchronizers (rst_n on clk and on ring_clk,
# ring_rst_n on ring_clk), and the crossing check's reset scheme holds the
# netlist to that. The logic is reset from registered copies, whose paths are
# timed as ordinary register paths. The input delays only give the ports a
# clock for the setup checks.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]

# A first stage samples its reset input at any moment and may go metastable,
# which the second stage absorbs, so it has no setup or hold relation to the
# clock. The wire to it is bounded, so that a change is taken at the edge
# that the interface counts from, or the next, and it has no hold check. The
# input delay places the change at the mean clock arrival (about 320 ps into
# the tree), and the bound counts from the clock's source, so 700 ps leaves
# the wire about 380 ps. With the first stage's setup that is still well
# under the 1,000 ps cycle, so the bound of the 937.5 MHz grade stands. The
# bench's reset_core and reset_ring runs change the inputs between edges and
# check the edge at which the ports fall and rise.
set_max_delay 700 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The two clocks are asynchronous. Every crossing between their registers is
# a two-flop synchronizer or data held stable behind a synchronized request
# and acknowledge, so each is bounded in delay and has no hold check. The
# held fields are taken at the second clk edge after the first stage has
# caught the request at the earliest, so they must arrive within two core
# cycles less setup. The bound of one core cycle (1,000 ps) keeps a cycle of
# margin for a first stage that resolves late, and into ring_clk it is a
# tenth of the ring period.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers
