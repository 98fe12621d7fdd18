source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mgmt_clk
create_clock -name mgmt_clk -period 2000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 60 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# lookup stream
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 400 [get_ports {lk_valid lk_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {lk_valid lk_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports lk_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lk_ready]

# export stream
set mgmt_outside [at_mean_arrival mgmt_clk]
set_output_delay {*}$mgmt_outside -max 1000 [get_ports {ex_valid ex_data[*]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {ex_valid ex_data[*]}]
set_input_delay {*}$mgmt_outside -max 1000 [get_ports ex_ready]
set_input_delay {*}$mgmt_outside -min 0 [get_ports ex_ready]

# scan, chains 0 to 16 on clk and chain 17 on mgmt_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$mgmt_outside -max 3000 [get_ports {scan_in[17]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$mgmt_outside -max 3000 [get_ports {scan_out[17]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[17]}]

# Scan data moves only at the shift clock, so the 3 ns outside the block is
# checked in shift mode. Here only the hold side of the scan ports is timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Both resets assert asynchronously, through the clear of their
# synchronizer, and are released in step with their clock. Their paths are
# bounded to one core period, and have no hold check because the release is
# synchronized inside.
# The bound counts from the pin and not from the mean clock arrival,
# because the reset has no phase relation to the clock, and with the top's
# tree the reference pin alone took 650 ps of the 909.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock mgmt_clk 0 [get_ports mgmt_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# crossing between clk and mgmt_clk
# Gray pointers, the flush handshake and the management reset enter the
# other domain only through a two-flop synchronizer, and a FIFO entry is read
# only after its write pointer has passed one. Each path is bounded to one
# core period, so that no bit arrives more than a period late, and has no
# hold check, because the clocks have no phase relation.
set core_to_mgmt [get_cells {u_crossing.u_read.g_gray*.u_sync.capture_reg u_crossing.u_read.u_halt_sync.capture_reg}]
set mgmt_to_core [get_cells {u_crossing.u_write.g_gray*.u_sync.capture_reg u_crossing.u_write.u_request_sync.capture_reg u_crossing.u_write.u_clear_sync.capture_reg u_crossing.u_write.u_mgmt_sync.capture_reg}]
set fifo_entries [get_cells {u_crossing.g_entry*.entry_flit*_reg}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to $core_to_mgmt
set_max_delay 909 -ignore_clock_latency -from [get_clocks mgmt_clk] -to $mgmt_to_core
set_max_delay 909 -ignore_clock_latency -from $fifo_entries -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to $core_to_mgmt
set_false_path -hold -from [get_clocks mgmt_clk] -to $mgmt_to_core
set_false_path -hold -from $fifo_entries -to [get_clocks mgmt_clk]
